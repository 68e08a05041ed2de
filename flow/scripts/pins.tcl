# ----------------------------------------------------------------------------
# pins.tcl  Fixed pins and edge regions from the floorplan data
# ----------------------------------------------------------------------------
source $::env(FLOORPLAN_DATA)

# Fixed pins
foreach pin $::floorplan_pins {
  place_pin -pin_name [dict get $pin name] -layer [dict get $pin layer] \
    -location [list [dict get $pin x] [dict get $pin y]] -force_to_die_boundary
}

# Edge regions for the rest
foreach region $::floorplan_regions {
  set ports {}
  foreach name [dict get $region names] {
    lappend ports [get_ports [string map {[ \\[ ] \\]} $name]]
  }
  set_io_pin_constraint -pin_names $ports \
    -region [dict get $region edge]:[dict get $region begin]-[dict get $region end]
}
