# ----------------------------------------------------------------------------
# route_wires.tcl  Constraints and clock wires ahead of global routing
# ----------------------------------------------------------------------------
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] shift_scenes.tcl]
