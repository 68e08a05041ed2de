# ----------------------------------------------------------------------------
# view_sdc.tcl  Hand-off constraints of one mode
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl

set design $::env(DESIGN_NAME)
set mode   $::env(VIEW_MODE)
set output [file join $::env(VIEW_DIR) ${design}_$mode.sdc]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The port budgets that count from the mean clock arrival are resolved on
# the routed tree at the session's corner and written with their reference
# pins in place.
set ::env(SDC_WITHOUT_DRIVERS) 1
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $::env(VIEW_CORNER)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $output.full

# Drivers and loads at the ports are the chip's to set
set handle [open $output.full]
set lines [split [read $handle] \n]
close $handle
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^\s*(set_driving_cell|set_input_transition|set_load|set_fanout_load|set_port_fanout_number)\M} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set handle [open $output w]
puts $handle "# $design constraints, $mode mode, written from [file tail $::env(VIEW_SDC)] on the routed layout at $::env(VIEW_CORNER)"
puts $handle "# Port drivers and loads are left to the chip's own constraints."
puts -nonewline $handle [join $kept \n]
close $handle
file delete $output.full
puts "VIEW $design $mode: [file tail $output], $dropped driver and load lines left out"
