# ----------------------------------------------------------------------------
# lane_cts.tcl  Lane clock roots and clock wire estimate
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, while the M4 and M5 wires
# that the tree is routed on have about 20, so the estimate is taken from M5.
set_wire_rc -clock -layer M5

# Settings of the router that are kept in the database
if { [info exists ::env(ROUTER_SETTINGS)] } {
  source $::env(ROUTER_SETTINGS)
}

# Roots on the partition's own ports
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  set sinks [all_registers -clock [get_name $clock] -clock_pins]
  if { [llength $sources] != 1 || [llength $sinks] == 0 } {
    utl::error FLW 940 "clock [get_name $clock] has [llength $sources] sources and [llength $sinks] sinks"
  }
  puts [format "clock %-10s root %-10s %6d sinks" [get_name $clock] [get_full_name $sources] \
    [llength $sinks]]
}
