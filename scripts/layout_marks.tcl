# ----------------------------------------------------------------------------
# layout_marks.tcl  Large top picture with SRAMs, gates and spares marked
# ----------------------------------------------------------------------------
# PICTURE_DEF, PICTURE_LEFS (technology LEF first), PICTURE_PNG,
# PICTURE_MARKS, PICTURE_RESOLUTION (um a pixel) and PICTURE_LEGEND (pixels
# below the die) come from the environment.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set resolution $::env(PICTURE_RESOLUTION)
set legend_height $::env(PICTURE_LEGEND)
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]

# Layout
# Signal wires are left out, since on the spine they cover every cell and
# macro. Clock wires stay, to show the trunk that the gates sit on.
set options {}
foreach {control value} {
  "Nets/Signal" false "Nets/Clock" true "Nets/Power" false "Nets/Ground" false
  "Layers/M1" false "Layers/M2" false "Misc/Instances/Names" false} {
  lappend options -display_option [list $control $value]
}
save_image -resolution $resolution -area [list 0 0 $die_x $die_y] {*}$options $::env(PICTURE_PNG)
set width [expr { int($die_x / $resolution) }]
set height [expr { int($die_y / $resolution) }]

# Die units to image pixels, y downwards
proc pixel_x { dbu } {
  return [expr { round([ord::dbu_to_microns $dbu] / $::resolution) }]
}
proc pixel_y { dbu } {
  return [expr { round(($::die_y - [ord::dbu_to_microns $dbu]) / $::resolution) }]
}

# Objects by master and name
set lanes {}
set srams {}
set regional_gates {}
set port_gates {}
array set spare_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { $master eq "lane" } {
    lappend lanes $inst
  } elseif { $master eq "fakeregfile_128x64" } {
    lappend srams $inst
  } elseif { [string match ICG* $master] && [regexp {^u_cg_(lane[0-7]|down|up)\.} $name] } {
    lappend regional_gates $inst
  } elseif { [string match ICG* $master] && [regexp {^u_sram[0-7]\.u_cg_(read|write)\.} $name] } {
    lappend port_gates $inst
  } elseif { [regexp {^spare_(\d+)_(\d+)_\w+$} $name -> row column] } {
    set box [$inst getBBox]
    set group ${row}_$column
    if { [info exists spare_boxes($group)] } {
      lassign $spare_boxes($group) x0 y0 x1 y1
      set spare_boxes($group) [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
        [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
    } else {
      set spare_boxes($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach {kind found} [list lanes $lanes SRAMs $srams "regional gates" $regional_gates \
    "SRAM port gates" $port_gates "spare groups" [array names spare_boxes]] {
  if { [llength $found] == 0 } {
    utl::error FLW 980 "no $kind found in $::env(PICTURE_DEF)"
  }
}

# Drawing
set colour_sram    "#ffd400"
set colour_gate    "#00e5ff"
set colour_port    "#ff40ff"
set colour_spare   "#ffffff"
set label_back     "#000000c8"
set mvg [list "viewbox 0 0 $width [expr { $height + $legend_height }]" "font DejaVu-Sans-Bold"]

# Lanes, named at their centre
lappend mvg "font-size 44" "text-anchor middle" "stroke none" "fill #000000" "text-undercolor none"
set spine_west 0
set spine_east [$die xMax]
foreach inst $lanes {
  set box [$inst getBBox]
  set x [pixel_x [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [pixel_y [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  lappend mvg "text $x,[expr { $y + 16 }] '[$inst getName]'"
  if { [$box xMax] < [$die xMax] / 2 } {
    set spine_west [expr { max($spine_west, [$box xMax]) }]
  } else {
    set spine_east [expr { min($spine_east, [$box xMin]) }]
  }
}

# SRAMs: outline and name across the middle
lappend mvg "font-size 30" "text-undercolor $label_back"
foreach inst $srams {
  set box [$inst getBBox]
  lappend mvg "fill none" "stroke $colour_sram" "stroke-width 6" \
    "rectangle [pixel_x [$box xMin]],[pixel_y [$box yMax]] [pixel_x [$box xMax]],[pixel_y [$box yMin]]"
  set x [pixel_x [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [pixel_y [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  lappend mvg "stroke none" "fill $colour_sram" "text $x,[expr { $y + 11 }] '[lindex [split [$inst getName] .] 0]'"
}

# SRAM port gates: small squares, named in the legend only
lappend mvg "fill none" "stroke $colour_port" "stroke-width 4"
foreach inst $port_gates {
  set box [$inst getBBox]
  set x [pixel_x [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [pixel_y [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  lappend mvg "rectangle [expr { $x - 8 }],[expr { $y - 8 }] [expr { $x + 8 }],[expr { $y + 8 }]"
}

# Spare groups: outline and grid position, named above the group or below
# it at the die's north edge
lappend mvg "font-size 20" "text-anchor middle"
foreach group [lsort [array names spare_boxes]] {
  lassign $spare_boxes($group) x0 y0 x1 y1
  set top [expr { [pixel_y $y1] - 5 }]
  set bottom [expr { [pixel_y $y0] + 5 }]
  lappend mvg "fill none" "stroke $colour_spare" "stroke-width 3" \
    "rectangle [expr { [pixel_x $x0] - 5 }],$top [expr { [pixel_x $x1] + 5 }],$bottom"
  set text_y [expr { $top > 30 ? $top - 6 : $bottom + 22 }]
  lappend mvg "stroke none" "fill $colour_spare" \
    "text [pixel_x [expr { ($x0 + $x1) / 2 }]],$text_y 'spare_$group'"
}

# Regional gates: ring on the gate, name in the partition beside the spine.
# A name that would land in a channel between partitions is moved into the
# nearest partition, where it covers no spare group.
set margin [ord::microns_to_dbu 2.0]
set half_label [ord::microns_to_dbu 2.0]
lappend mvg "font-size 30"
foreach inst $regional_gates {
  set box [$inst getBBox]
  set gate_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set gate_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $gate_x < ($spine_west + $spine_east) / 2 } {
    set label_x [expr { $spine_west - $margin }]
    set anchor end
  } else {
    set label_x [expr { $spine_east + $margin }]
    set anchor start
  }
  set label_y {}
  foreach lane $lanes {
    set lane_box [$lane getBBox]
    set low [expr { [$lane_box yMin] + $half_label }]
    set high [expr { [$lane_box yMax] - $half_label }]
    set inside [expr { min(max($gate_y, $low), $high) }]
    if { $label_y eq "" || abs($inside - $gate_y) < abs($label_y - $gate_y) } {
      set label_y $inside
    }
  }
  set x [pixel_x $gate_x]
  set y [pixel_y $gate_y]
  set end_x [pixel_x $label_x]
  set end_y [pixel_y $label_y]
  lappend mvg "fill none" "stroke $colour_gate" "stroke-width 4" \
    "circle $x,$y [expr { $x + 9 }],$y" \
    "line [expr { $anchor eq "end" ? $x - 9 : $x + 9 }],$y $end_x,$end_y"
  set text_x [expr { $anchor eq "end" ? $end_x - 6 : $end_x + 6 }]
  lappend mvg "stroke none" "fill $colour_gate" "text-anchor $anchor" \
    "text $text_x,[expr { $end_y + 11 }] '[lindex [split [$inst getName] .] 0]'"
}

# Legend below the die
set row_height 44
set top [expr { $height + 30 }]
set title "[$block getName]: routed top, [format %.1f $die_x] x [format %.1f $die_y] um, clock wires shown, signal wires left out"
lappend mvg "text-undercolor none" "text-anchor start" "stroke none" "fill #ffffff" "font-size 34" \
  "text 30,[expr { $top + 28 }] '$title'"
set entries [list \
  sram "SRAM (fakeregfile_128x64), [llength $srams]" \
  gate "regional clock gate (u_cg_lane0 to 7, u_cg_down, u_cg_up), [llength $regional_gates]" \
  port "SRAM port clock gate (read and write), [llength $port_gates]" \
  spare "spare cell group (spare_row_column), [array size spare_boxes]"]
lappend mvg "font-size 30"
set y [expr { $top + 50 }]
foreach {kind text} $entries {
  set centre_y [expr { $y + $row_height / 2 }]
  switch $kind {
    sram {
      lappend mvg "fill none" "stroke $colour_sram" "stroke-width 6" \
        "rectangle 40,[expr { $centre_y - 12 }] 80,[expr { $centre_y + 12 }]"
    }
    gate {
      lappend mvg "fill none" "stroke $colour_gate" "stroke-width 4" \
        "circle 60,$centre_y 69,$centre_y"
    }
    port {
      lappend mvg "fill none" "stroke $colour_port" "stroke-width 3" \
        "rectangle 53,[expr { $centre_y - 7 }] 67,[expr { $centre_y + 7 }]"
    }
    spare {
      lappend mvg "fill none" "stroke $colour_spare" "stroke-width 3" \
        "rectangle 42,[expr { $centre_y - 10 }] 78,[expr { $centre_y + 10 }]"
    }
  }
  lappend mvg "stroke none" "fill #ffffff" "text 100,[expr { $centre_y + 11 }] '$text'"
  incr y $row_height
}

# Scale bar of 20 um
set bar [expr { round(20.0 / $resolution) }]
set bar_x [expr { $width - 60 - $bar }]
set bar_y [expr { $top + 50 + $row_height }]
lappend mvg "fill #ffffff" "stroke none" \
  "rectangle $bar_x,$bar_y [expr { $bar_x + $bar }],[expr { $bar_y + 10 }]" \
  "text-anchor middle" "text [expr { $bar_x + $bar / 2 }],[expr { $bar_y + 44 }] '20 um'"

set stream [open $::env(PICTURE_MARKS) w]
puts $stream [join $mvg "\n"]
close $stream
puts "LAYOUT MARKS: [llength $srams] SRAMs, [llength $regional_gates] regional gates,\
  [llength $port_gates] SRAM port gates, [array size spare_boxes] spare groups, ${width} x $height px"
