# ----------------------------------------------------------------------------
# abstract.tcl  Routed partition LEF and one corner's timing view
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl

# The views are timed from the constraints without set_driving_cell, because
# the timing model would count the driving cell into every arc.
set ::env(SDC_WITHOUT_DRIVERS) 1
set ::clock_tree_built 1
set constraints [open $::env(RESULTS_DIR)/6_final_abstract.sdc w]
puts $constraints "source $::env(LAYOUT_SDC)"
close $constraints

load_design 6_final.odb 6_final_abstract.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# One corner a session, so each view keeps its own clock to output
set corner [lindex $::env(CORNERS) 0]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# The timing model hides where the partition's core_clk registers are clocked,
# so the earliest, mean and latest arrival at their clock pins, counted from
# the partition's core_clk pin, go beside the view for the top's tree.
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
if { [llength $arrivals] == 0 } {
  utl::error FLW 965 "no core_clk register clock pin in $::env(DESIGN_NAME)"
}
set total 0.0
foreach arrival $arrivals {
  set total [expr { $total + $arrival }]
}
set insertion [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${corner}_insertion.txt w]
puts $insertion "# core_clk register insertion at corner $corner: sinks earliest mean latest (ps)"
puts $insertion [format "%d %.1f %.1f %.1f" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [expr { $total / [llength $arrivals] }] \
  [tcl::mathfunc::max {*}$arrivals]]
close $insertion
