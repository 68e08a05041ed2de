# ----------------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of one level at the slow corner
# ----------------------------------------------------------------------------
# gatesyn tools/synth.tcl TOP OUT_DIR SDC RTL_FILES..
set files [lassign $argv top out sdc]
file mkdir $out

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT is read first, so flops and clock buffers come from it. SLVT is added
# only when timing needs it (SYNTH_VTS), because it is held to a quarter of
# the cells.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vts LVT
if {[info exists ::env(SYNTH_VTS)]} { set vts $::env(SYNTH_VTS) }
foreach vt $vts {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Flops without a scan twin, latches and the scan flops themselves, which
# replace the plain ones after the floorplan. The fractional sizes are barred
# by the platform for routing.
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Registers keep their names and are neither joined nor dropped when equal or
# constant, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$top eq "retimer"} {
  read_rtl -top $top -blackbox lane {*}$files
} else {
  read_rtl -top $top {*}$files
}
link_design

# Regional gates and synchronizer flops stay exactly as instantiated. The
# wrappers name their flops stage1 and stage2, which is how they are found once
# the design is flat.
set kept [concat [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] \
                 [get_cells -hierarchical -quiet {*.stage1* *.stage2*}]]
if {[llength $kept]} { set_dont_touch $kept }

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out/stages

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
write_netlist $out/$top.v

report_results           > $out/results.rpt
report_estimate -path_count 20 > $out/estimate.rpt
report_cell_usage -flat  > $out/cells.rpt
report_worst_slack -max  > $out/slack.rpt
report_worst_slack -min >> $out/slack.rpt
foreach clock [get_clocks *] {
  set name [get_name $clock]
  report_checks -path_delay max -to $clock -group_path_count 10 > $out/paths_$name.rpt
}
report_checks -path_delay min -group_path_count 10 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
