# ----------------------------------------------------------------------------
# macro_place.tcl  Partitions and SRAMs from the floorplan data
# ----------------------------------------------------------------------------
source $::env(FLOORPLAN_DATA)

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_fixed { name x y orient } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Partitions
set lanes [instances_of lane]
if { [llength $lanes] != [llength $::floorplan_lanes] } {
  utl::error FLW 901 "[llength $lanes] partitions in the netlist, [llength $::floorplan_lanes] in the floorplan"
}
foreach entry $::floorplan_lanes {
  set name [dict get $entry name]
  if { [lsearch -exact $lanes $name] < 0 } {
    utl::error FLW 902 "partition $name is not in the netlist"
  }
  place_fixed $name [dict get $entry x] [dict get $entry y] [dict get $entry orient]
}

# SRAMs, one per lane in lane order
set srams [instances_of fakeregfile_128x64]
if { [llength $srams] != [llength $::floorplan_srams] } {
  utl::error FLW 903 "[llength $srams] SRAMs in the netlist, [llength $::floorplan_srams] in the floorplan"
}
foreach name $srams entry $::floorplan_srams {
  place_fixed $name [dict get $entry x] [dict get $entry y] [dict get $entry orient]
  puts "SRAM $name lane [dict get $entry index] [dict get $entry orient]"
}

# Hold buffer room at the SRAM pins
foreach entry $::floorplan_blockages {
  create_blockage -region [dict get $entry region] -max_density [dict get $entry max_density]
}
