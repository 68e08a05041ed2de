# ----------------------------------------------------------------------------
# abstract.tcl  Placed partition LEF and one corner's timing view
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl

# The views are written from an SDC without set_driving_cell, because the
# timing model would count the driving cell into every arc.
set source [open $::env(RESULTS_DIR)/3_place.sdc]
set target [open $::env(RESULTS_DIR)/3_place_abstract.sdc w]
foreach line [split [read $source] \n] {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    puts $target $line
  }
}
close $source
close $target

load_design 3_place.odb 3_place_abstract.sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# One corner a session, so each view keeps its own clock to output
set corner [lindex $::env(CORNERS) 0]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
