# ----------------------------------------------------------------------------
# strips.tcl  PHY strip keep-out around port buffers
# ----------------------------------------------------------------------------
# Every strip row is covered by hard placement blockages except under its
# taps and the port buffers beside the pins. Port buffers that are not yet
# in a strip row, or that overlap after resizing, are moved to the free sites
# nearest their pin and made FIRM. Buffers already in place stay, so the
# script can run again after routing.
global strips strip_rows rows_at
set block [ord::get_db_block]
set core [$block getCoreArea]
set die_box [$block getDieArea]
set centre [expr { ([$die_box xMin] + [$die_box xMax]) / 2 }]

# Strips beside the partitions
set strips {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "lane" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] < $centre } {
    lappend strips [list west [$core xMin] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    lappend strips [list east [$box xMax] [$box yMin] [$core xMax] [$box yMax]]
  }
}

proc strip_of { x y } {
  foreach strip $::strips {
    lassign $strip side x1 y1 x2 y2
    if { $x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2 } {
      return $strip
    }
  }
  return ""
}

# Strip rows, each with its span and occupied pieces
set strip_rows [dict create]
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set strip [strip_of [$box xMin] [$box yMin]]
  if { $strip ne "" && [$box xMax] <= [lindex $strip 3] } {
    set name [$row getName]
    dict set strip_rows $name [dict create row $row side [lindex $strip 0] x1 [$box xMin] \
      x2 [$box xMax] y [$box yMin] middle [expr { ([$box yMin] + [$box yMax]) / 2 }] used {}]
    dict lappend rows_at [$box yMin] $name
  }
}

proc row_at { x y } {
  if { ![dict exists $::rows_at $y] } {
    return ""
  }
  foreach name [dict get $::rows_at $y] {
    if { $x >= [dict get $::strip_rows $name x1] && $x < [dict get $::strip_rows $name x2] } {
      return $name
    }
  }
  return ""
}

proc overlaps { spans x1 x2 } {
  foreach span $spans {
    if { $x1 < [lindex $span 1] && $x2 > [lindex $span 0] } {
      return 1
    }
  }
  return 0
}

proc occupy { name x1 x2 } {
  set used [dict get $::strip_rows $name used]
  lappend used [list $x1 $x2]
  dict set ::strip_rows $name used $used
}

# Old strip blockages
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [strip_of [$box xMin] [$box yMin]] ne "" } {
    odb::dbBlockage_destroy $blockage
  }
}

# Taps
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_WELLTAP" } {
    continue
  }
  set box [$inst getBBox]
  set name [row_at [$box xMin] [$box yMin]]
  if { $name ne "" } {
    occupy $name [$box xMin] [$box xMax]
  }
}

# Port buffers of the west and east pins beside the partitions. Hold
# repair may later put a buffer between the pin and its port buffer, so a
# port buffer that already stands in a strip row counts as well.
set buffers {}
foreach inst [$block getInsts] {
  if { ![regexp {^(input|output)\d+$|_port_buffer$} [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set name [row_at [$box xMin] [$box yMin]]
  if { $name ne "" && [$inst getPlacementStatus] eq "FIRM" } {
    lappend buffers [list $inst [dict get $strip_rows $name middle] [dict get $strip_rows $name side]]
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      set pin [$bterm getBBox]
      set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
      if { [$pin xMin] <= [$die_box xMin] } {
        set strip [strip_of [$core xMin] $pin_y]
      } elseif { [$pin xMax] >= [$die_box xMax] } {
        set strip [strip_of [expr { [$core xMax] - 1 }] $pin_y]
      } else {
        continue
      }
      if { $strip ne "" } {
        lappend buffers [list $inst $pin_y [lindex $strip 0]]
      }
    }
  }
}
set buffers [lsort -integer -index 1 $buffers]

# Buffers that already stand alone in a strip row, on its sites. Global
# placement can leave a buffer there off the site grid, and once FIRM the
# detailed placer cannot mend it (DPL-0033), so such a buffer is moved.
set moving {}
foreach entry $buffers {
  set inst [lindex $entry 0]
  set box [$inst getBBox]
  set name [row_at [$box xMin] [$box yMin]]
  if { $name ne "" && [$box xMax] <= [dict get $strip_rows $name x2] &&
       ([$box xMin] - [dict get $strip_rows $name x1]) % [[[dict get $strip_rows $name row] getSite] getWidth] == 0 &&
       [$inst getOrient] eq [[dict get $strip_rows $name row] getOrient] &&
       ![overlaps [dict get $strip_rows $name used] [$box xMin] [$box xMax]] } {
    occupy $name [$box xMin] [$box xMax]
    $inst setPlacementStatus FIRM
  } else {
    lappend moving $entry
  }
}

# Others to the row nearest the pin, at the die edge end of that row
set moved 0
foreach entry $moving {
  lassign $entry inst pin_y side
  set width [[$inst getMaster] getWidth]
  set candidates {}
  dict for {name row_entry} $strip_rows {
    if { [dict get $row_entry side] eq $side } {
      lappend candidates [list $name [expr { abs([dict get $row_entry middle] - $pin_y) }]]
    }
  }
  set placed 0
  foreach candidate [lsort -integer -index 1 $candidates] {
    set name [lindex $candidate 0]
    set row [dict get $strip_rows $name row]
    set x1 [dict get $strip_rows $name x1]
    set x2 [dict get $strip_rows $name x2]
    set site [[$row getSite] getWidth]
    for { set step 0 } { $step <= ($x2 - $x1 - $width) / $site } { incr step } {
      set x [expr { $side eq "west" ? $x1 + $step * $site : $x2 - $width - $step * $site }]
      if { ![overlaps [dict get $strip_rows $name used] $x [expr { $x + $width }]] } {
        $inst setOrient [$row getOrient]
        $inst setLocation $x [dict get $strip_rows $name y]
        $inst setPlacementStatus FIRM
        occupy $name $x [expr { $x + $width }]
        set placed 1
        incr moved
        break
      }
    }
    if { $placed } {
      break
    }
  }
  if { !$placed } {
    utl::error FLW 960 "no room in the PHY strip for [$inst getName]"
  }
}

# Blockages over the free pieces of each strip row
set count 0
dict for {name entry} $strip_rows {
  set x [dict get $entry x1]
  set y1 [dict get $entry y]
  set y2 [expr { $y1 + [[[dict get $entry row] getSite] getHeight] }]
  foreach span [lsort -integer -index 0 [dict get $entry used]] {
    if { [lindex $span 0] > $x } {
      odb::dbBlockage_create $block $x $y1 [lindex $span 0] $y2
      incr count
    }
    set x [expr { max($x, [lindex $span 1]) }]
  }
  if { $x < [dict get $entry x2] } {
    odb::dbBlockage_create $block $x $y1 [dict get $entry x2] $y2
    incr count
  }
}
utl::info FLW 961 "PHY strips: [llength $buffers] port buffers, $moved moved, $count blockages over [dict size $strip_rows] rows."
