# ----------------------------------------------------------------------------
# eco1_place.tcl  Placement of the ECO's new cells
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_1_import.odb eco1_0_start.sdc
source [file join [file dirname [info script]] eco1_common.tcl]

set block [ord::get_db_block]
remove_fillers

# Start locations
# Each new cell starts at the centroid of the pins it shares nets with, so
# the legalizer only has to find the nearest free sites.
set new_cells {}
foreach inst [$block getInsts] {
  if { ![placed $inst] } {
    lappend new_cells $inst
  }
}
set core [$block getCoreArea]
set pending $new_cells
for { set pass 0 } { $pass < 4 && [llength $pending] > 0 } { incr pass } {
  set left {}
  foreach inst $pending {
    set centroid [pin_centroid $inst]
    if { $centroid eq "" } {
      lappend left $inst
      continue
    }
    lassign $centroid x y
    set x [expr { max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth])) }]
    set y [expr { max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight])) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set pending $left
}
if { [llength $pending] > 0 } {
  utl::error FLW 1020 "[llength $pending] new cells have no placed neighbour"
}

# Legalization
# The PHY strip blockages are laid again for the placer and taken away
# before the fill, as on the released top.
source [file join [file dirname [info script]] strips.tcl]
set names {}
foreach inst $new_cells {
  lappend names [$inst getName]
}
set moved [legalize_cells $names]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
global_connect

# Nets to route again: the new cells' and those of any other cell that moved
write_list $::env(RESULTS_DIR)/eco1_2_place.nets [cell_nets $moved]

set report [open $::env(REPORTS_DIR)/eco1_2_place.rpt w]
puts $report "cells placed  [llength $new_cells]"
puts $report "cells moved   [llength $moved]"
foreach name $moved {
  puts $report "moved   $name"
}
close $report
utl::info FLW 1021 "ECO placement: [llength $new_cells] new cells placed, [llength $moved] other cells moved."

write_db $::env(RESULTS_DIR)/eco1_2_place.odb
