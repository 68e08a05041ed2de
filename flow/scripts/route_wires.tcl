# ----------------------------------------------------------------------------
# route_wires.tcl  Constraints and clock wires ahead of global routing
# ----------------------------------------------------------------------------
set_wire_rc -clock -layer M5

# Settings of the router that are kept in the database
if { [info exists ::env(ROUTER_SETTINGS)] } {
  source $::env(ROUTER_SETTINGS)
}
source [file join [file dirname [info script]] shift_scenes.tcl]
