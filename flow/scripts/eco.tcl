# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source [file join [file dirname [info script]] shift_scenes.tcl]
if { [info exists ::env(ROUTER_SETTINGS)] } {
  source $::env(ROUTER_SETTINGS)
}

# Extracted wires, as sign-off reads them. The extraction is written out and
# read back, so that timing and the repair see the extracted wires and not
# wires estimated from the placement: until run 38 the repair here worked on
# estimates, which read every end at +12.0 ps or more where the extracted
# wires gave a lane input +7.4 ps and sign-off +5.9 ps.
proc extract_wires { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) 5_4_eco_extracted.spef]
  write_spef $spef
  read_spef $spef
}
extract_wires
puts "before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
# Fill is taken out so that new and resized cells find room, and every wire
# is routed again, which the router does in seconds at this size. Only hold
# is repaired here: a setup pass on the routed top took out 1,892 buffers
# and left 57 pins over the slew limit.
remove_fillers

# The platform's list is barred as in the stage scripts, but for the
# HB*xp67 delay cells, which stand for a chain of buffers on a hold end.
# The repair is the flow's own, with the tool settings of the other stages,
# which mend only the ends that miss the margin. Without them it put 239
# cells on 25 ends. Sign-off times one corner a session and read a lane
# input's hold 1.5 ps below this two-corner session on the same extraction
# (run 38), and flat timing reads hold inside a partition a few ps worse
# than its view, so the routed repair keeps a margin of its own.
set ::env(HOLD_SLACK_MARGIN) $::env(ROUTED_HOLD_SLACK_MARGIN)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
if { [info exists ::env(HOLD_REPAIR_SETTINGS)] } {
  source $::env(HOLD_REPAIR_SETTINGS)
}
repair_timing_helper -hold
set_dont_use $::env(DONT_USE_CELLS)
repair_design
detailed_placement
check_placement -verbose

# Routing
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Fill
# The PHY strip blockages, which kept every repair out of the strips, are
# taken away only now, so that fill joins the wells of the port buffers to
# the taps at the row ends.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_wires
puts "after the repair"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
