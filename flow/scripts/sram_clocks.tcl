# ----------------------------------------------------------------------------
# sram_clocks.tcl  SRAM port clock gates hung on the register tree
# ----------------------------------------------------------------------------
# Each SRAM's two port clock gates, set aside before the tree, get a clock
# buffer of their own, a copy of the nearest leaf buffer of its region. The
# buffer stands beside the driver of the net it hangs on, which is the net
# above that leaf or one higher, up to the region's gate, alone or behind a
# second buffer. The level chosen is the latest whose SRAM clock arrival at
# SS lies at or before the SRAM's target and not before its floor. The
# target leads the earliest register of the SRAM's own partition, which
# launches its write data, by SRAM_CLOCK_LEAD. The floor lies
# SRAM_CLOCK_SKEW_ROOM before the region's latest register.
proc leaf_buffers { net } {
  set leaves {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set drives_registers 0
      foreach load [$output getITerms] {
        if { [$load isInputSignal] && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]] } {
          set drives_registers 1
        }
      }
      if { $drives_registers } {
        lappend leaves $inst
      } else {
        lappend queue $output
      }
    }
  }
  return $leaves
}

# Latest clock arrival at an SRAM's two clock pins
proc sram_arrival { macro } {
  set arrivals {}
  foreach pin {rclk wclk} {
    lappend arrivals [get_property [get_pins [$macro getName]/$pin] arrival_max_rise]
  }
  return [tcl::mathfunc::max {*}$arrivals]
}

# The buffer on one feed net, beside that net's driver, alone or behind a
# second buffer of the given master
proc hang_on { buffer series feed through } {
  set driver [[$feed getFirstOutput] getInst]
  set x [[$driver getBBox] xMin]
  set y [expr { [[$driver getBBox] yMin] + [[$driver getMaster] getHeight] }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if { $through ne "" } {
    $series swapMaster $through
    $series setLocation [expr { $x + [[$buffer getMaster] getWidth] }] $y
    $series setPlacementStatus PLACED
    [$series findITerm A] connect $feed
    [$buffer findITerm A] connect [[$series findITerm Y] getNet]
  } else {
    [$buffer findITerm A] connect $feed
  }
}

proc unhang { buffer series } {
  foreach inst [list $buffer $series] {
    if { [[$inst findITerm A] getNet] ne "NULL" } {
      [$inst findITerm A] disconnect
    }
  }
}

# Rank of an arrival, lower is better: at or before the target and not
# before the floor, the latest first; then after the target, the earliest
# first; then before the floor, the latest first
proc sram_rank { arrival target floor } {
  if { $arrival >= $floor && $arrival <= $target } {
    return [expr { $target - $arrival }]
  }
  if { $arrival > $target } {
    return [expr { 1e4 + $arrival - $target }]
  }
  return [expr { 2e4 + $floor - $arrival }]
}

set block [ord::get_db_block]
set buffer_floor [[ord::get_db] findMaster BUFx10_ASAP7_75t_R]

# Buffer, feeds, target and floor of each SRAM
set hangs [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry macro_name gate_name region_net
  if { [dict exists $hangs $macro_name] } {
    continue
  }
  set macro [$block findInst $macro_name]
  set gate_names {}
  foreach other $::sram_clock_pins {
    if { [lindex $other 0] eq $macro_name } {
      lappend gate_names [lindex $other 1]
    }
  }

  set pin_box [[$macro findITerm rclk] getBBox]
  set best ""
  foreach leaf [leaf_buffers [$block findNet $region_net]] {
    set box [$leaf getBBox]
    set distance [expr { abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin]) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 951 "no register tree below $region_net for $macro_name"
  }

  # Feed nets from the leaf's parent up to the region's gate
  set feeds {}
  set feed [[$best findITerm A] getNet]
  while { 1 } {
    lappend feeds $feed
    set driver [[$feed getFirstOutput] getInst]
    if { [$feed getName] eq $region_net || ![regexp {^BUF} [[$driver getMaster] getName]] } {
      break
    }
    set feed [[$driver findITerm A] getNet]
  }

  set name [string map {. _ / _} $macro_name]_clock
  set master [$best getMaster]
  if { [$master getWidth] < [$buffer_floor getWidth] } {
    set master $buffer_floor
  }
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  set series [odb::dbInst_create $block $master ${name}_delay_buffer]
  set series_output [odb::dbNet_create $block ${name}_delay]
  $series_output setSigType CLOCK
  [$series findITerm Y] connect $series_output
  foreach gate_name $gate_names {
    set gate [$block findInst $gate_name]
    [$gate findITerm CLK] connect $output
    # The port gates drive the SRAM's clock pins straight, so they take the
    # strength of a leaf buffer
    $gate swapMaster $::sram_gate_master
  }

  regexp {^u_sram([0-7])\.} $macro_name -> lane
  set sram_target [expr { [partition_pin $lane] + $::lane_earliest_insertion - $::env(SRAM_CLOCK_LEAD) }]
  dict set hangs $macro_name [list $buffer $series $feeds $sram_target $region_net $master]
}

# Levels
# The levels of a tree lie up to 50 ps apart at SS, so each level is tried
# with the SRAM's buffer alone and behind a copy of it, which adds about
# 20 ps. Each SRAM is judged with the others hung where the last pass left
# them, until a pass changes no choice.
set chosen [dict create]
for { set pass 1 } { $pass <= 4 } { incr pass } {
  set changed 0
  dict for {macro_name hang} $hangs {
    lassign $hang buffer series feeds sram_target region_net master
    set macro [$block findInst $macro_name]
    unhang $buffer $series
    # The SRAM buffers load the region's tree, so its latest register is
    # read again with the others hung
    estimate_parasitics -placement
    set sram_floor [expr { [branch_arrival [$block findNet $region_net]] - $::env(SRAM_CLOCK_SKEW_ROOM) }]
    set choice ""
    foreach feed $feeds {
      foreach through [list "" $master] {
        hang_on $buffer $series $feed $through
        estimate_parasitics -placement
        set arrival [sram_arrival $macro]
        unhang $buffer $series
        if { $choice eq "" || [sram_rank $arrival $sram_target $sram_floor] < \
             [sram_rank $choice_arrival $sram_target $sram_floor] } {
          set choice [list $feed $through]
          set choice_arrival $arrival
        }
      }
    }
    lassign $choice feed through
    hang_on $buffer $series $feed $through
    set label [expr { $through ne "" ? "[$feed getName] through a second buffer" : [$feed getName] }]
    if { ![dict exists $chosen $macro_name] || [dict get $chosen $macro_name] ne $label } {
      set changed 1
    }
    dict set chosen $macro_name $label
    puts [format "pass %d: %s on %s at %.1f ps, target %.1f ps, floor %.1f ps" $pass $macro_name \
      $label $choice_arrival $sram_target $sram_floor]
  }
  if { !$changed } {
    break
  }
}

# A second buffer that no SRAM uses goes again
dict for {macro_name hang} $hangs {
  set series [lindex $hang 1]
  if { [[$series findITerm A] getNet] eq "NULL" } {
    set series_output [[$series findITerm Y] getNet]
    odb::dbInst_destroy $series
    odb::dbNet_destroy $series_output
  }
}
