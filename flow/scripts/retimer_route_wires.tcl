# ----------------------------------------------------------------------------
# retimer_route_wires.tcl  Top constraints and hold repair before global route
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] route_wires.tcl]

# Repair after global routing mends the hold ends that miss and pads no other
if { [info exists ::env(HOLD_REPAIR_SETTINGS)] } {
  source $::env(HOLD_REPAIR_SETTINGS)
}
