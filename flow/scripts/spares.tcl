# ----------------------------------------------------------------------------
# spares.tcl  Spare cell grid for metal-only changes
# ----------------------------------------------------------------------------
# Runs on the globally placed top, before repair, since a group placed after
# legalisation would overlap the logic instead of being spread among it. The
# spare flop is a scan flop on the ungated core_clk net and on the chain of
# its nearest ungated scan flop, with D tied low, so that a metal-only change
# that uses it keeps every flop on a chain.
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

# Ungated core_clk scan flops already on a chain, where spare flops join
set core_net [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set chained {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if { [string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL" } {
    lappend chained $inst
  }
}
if { [llength $chained] == 0 } {
  utl::error FLW 977 "no ungated core_clk scan flop on a chain for the spare flops"
}

# Scan chain port bit of a chained flop, found back along SI and through
# the port buffer
proc chain_bit { inst } {
  set net [[$inst findITerm SI] getNet]
  for { set step 0 } { $step < 1000 } { incr step } {
    foreach bterm [$net getBTerms] {
      if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit] } {
        return $bit
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    if { [regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif { [[$driver getMTerm] getName] eq "QN" } {
      set net [[[$driver getInst] findITerm SI] getNet]
    } else {
      break
    }
  }
  utl::error FLW 978 "[$inst getName] reaches no scan_in port along its chain"
}

# Groups: a shared tie low, then one cell of each kind in a row
set count 0
set stitched {}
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
    set scan_spares {}
    foreach {kind master} $cells {
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      if { [string match SDF* [$master getName]] } {
        [$inst findITerm D] connect $low
        [$inst findITerm CLK] connect $core_net
        [$inst findITerm SE] connect $scan_enable
        lappend scan_spares $inst
      } else {
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } {
            $iterm connect $low
          }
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

    # Into the chain just ahead of the nearest ungated scan flop
    foreach spare $scan_spares {
      lassign [$spare getLocation] spare_x spare_y
      set nearest ""
      foreach inst $chained {
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr { abs($inst_x - $spare_x) + abs($inst_y - $spare_y) }]
        if { $nearest eq "" || $distance < $nearest_distance } {
          set nearest $inst
          set nearest_distance $distance
        }
      }
      set scan_net [odb::dbNet_create $block [$spare getName]_scan]
      set chain_net [[$nearest findITerm SI] getNet]
      [$nearest findITerm SI] disconnect
      [$spare findITerm SI] connect $chain_net
      [$spare findITerm QN] connect $scan_net
      [$nearest findITerm SI] connect $scan_net
      lappend stitched [list $spare $nearest [ord::dbu_to_microns $nearest_distance]]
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

# Each spare flop's chain, beside the stitch report
set report [open $::env(REPORTS_DIR)/scan_chains.rpt a]
foreach entry $stitched {
  lassign $entry spare nearest distance
  set bit [chain_bit $spare]
  puts $report [format "spare  %-5d %-14s %6s  %s ahead of %s, %.1f um" $bit core_clk - \
    [$spare getName] [$nearest getName] $distance]
}
close $report
utl::info FLW 974 "Spare cells: $count in [llength $grid_y] x [llength $grid_x] groups,\
 [llength $stitched] spare flops on the core_clk chains."
