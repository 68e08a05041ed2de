# ----------------------------------------------------------------------------
# spares.tcl  Spare cell grid for metal-only changes
# ----------------------------------------------------------------------------
# Runs on the globally placed top, before repair. A spare flop made before
# the scan swap and stitch would join a chain, and a group placed after
# legalisation would overlap the logic instead of being spread among it.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set die_box [$block getDieArea]
set centre_x [expr { ([$die_box xMin] + [$die_box xMax]) / 2 }]

# Plan
set tie_master [$db findMaster $::env(SPARE_TIE)]
if { $tie_master eq "NULL" } {
  utl::error FLW 970 "no tie cell $::env(SPARE_TIE)"
}
set cells {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] kind master_name
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 971 "no spare cell $master_name"
  }
  lappend cells $kind $master
}
set group_width [$tie_master getWidth]
foreach {kind master} $cells {
  incr group_width [$master getWidth]
}

# Grid rows: the bands south of, between and north of the port A partitions
set stack {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "lane" && [[$inst getBBox] xMax] < $centre_x } {
    lappend stack [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set stack [lsort -integer -index 0 $stack]
set floor [$core yMin]
set grid_y {}
foreach partition $stack {
  lappend grid_y [expr { ($floor + [lindex $partition 0]) / 2 }]
  set floor [lindex $partition 1]
}
lappend grid_y [expr { ($floor + [$core yMax]) / 2 }]
if { [llength $grid_y] != $::env(SPARE_ROWS) } {
  utl::error FLW 972 "[llength $grid_y] bands for $::env(SPARE_ROWS) spare rows"
}

# Grid columns about the spine centre, which the core_clk pin marks
set pin_box [[$block findBTerm core_clk] getBBox]
set spine_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set grid_x {}
foreach offset $::env(SPARE_COLUMNS) {
  lappend grid_x [expr { $spine_x + [ord::microns_to_dbu $offset] }]
}

# Areas a group must not touch: blockages and macros. The floorplan cut the
# rows within the macros' halos, so a slot in a row is clear of those.
set keep_out {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc clear_of { keep_out x1 y1 x2 y2 } {
  foreach box $keep_out {
    lassign $box bx1 by1 bx2 by2
    if { $x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1 } {
      return 0
    }
  }
  return 1
}

# Row and x of the free slot nearest a grid point, centred on it
proc slot_near { block keep_out x y width } {
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend candidates [list $row [expr { abs(([$box yMin] + [$box yMax]) / 2 - $y) }]]
  }
  foreach candidate [lsort -integer -index 1 $candidates] {
    lassign $candidate row distance
    if { $distance > [ord::microns_to_dbu 4.0] } {
      break
    }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set left [expr { [$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site }]
    if { $left < [$box xMin] || $left + $width > [$box xMax] } {
      continue
    }
    if { [clear_of $keep_out $left [$box yMin] [expr { $left + $width }] [$box yMax]] } {
      return [list $row $left]
    }
  }
  return ""
}

# Groups: a shared tie low, then one cell of each kind in a row
set count 0
for { set row_index 0 } { $row_index < [llength $grid_y] } { incr row_index } {
  for { set column 0 } { $column < [llength $grid_x] } { incr column } {
    set x [lindex $grid_x $column]
    set y [lindex $grid_y $row_index]
    set slot [slot_near $block $keep_out $x $y $group_width]
    if { $slot eq "" } {
      utl::error FLW 973 "no free row for spare group $row_index $column at\
 [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    }
    lassign $slot row left
    set prefix spare_${row_index}_${column}

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    foreach iterm [$tie getITerms] {
      if { [$iterm isOutputSignal] } {
        $iterm connect $low
      }
    }
    set placed [list $tie]
    foreach {kind master} $cells {
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $low
        }
      }
      lappend placed $inst
    }

    foreach inst $placed {
      $inst setOrient [$row getOrient]
      $inst setLocation $left [[$row getBBox] yMin]
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
      incr count
    }

    # A dont_touch flop stops the tree builder, so the flops stay free
    foreach inst $placed {
      if { ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
        $inst setDoNotTouch 1
      }
    }
  }
}
global_connect
utl::info FLW 974 "Spare cells: $count in [llength $grid_y] x [llength $grid_x] groups."
