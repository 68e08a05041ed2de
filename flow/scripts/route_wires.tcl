# ----------------------------------------------------------------------------
# route_wires.tcl  Clock wire estimate ahead of global routing
# ----------------------------------------------------------------------------
set_wire_rc -clock -layer M5
