# ----------------------------------------------------------------------------
# sram_clocks.tcl  SRAM port clock gates hung on the register tree
# ----------------------------------------------------------------------------
# Each SRAM's two port clock gates, set aside before the tree, get a clock
# buffer of their own beside the SRAM, a copy of the nearest leaf buffer of
# its region. The buffer hangs on the net above that leaf, or higher, at the
# level whose SRAM clock arrival at SS lies nearest its target, and not
# before sram_clock_floor. The target leads the earliest register of the
# SRAM's own partition, which launches its write data, by SRAM_CLOCK_LEAD.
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

if { [info exists ::sram_clock_pins] } {
  set block [ord::get_db_block]
  set macros [dict create]
  foreach entry $::sram_clock_pins {
    lassign $entry macro_name gate_name region_net
    dict lappend macros $macro_name [list $gate_name $region_net]
  }
  dict for {macro_name gates} $macros {
    set macro [$block findInst $macro_name]
    lassign [lindex $gates 0] gate_name region_net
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

    # Feed nets from the leaf's parent up to the region's root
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
    set floor [[ord::get_db] findMaster BUFx10_ASAP7_75t_R]
    if { [$master getWidth] < [$floor getWidth] } {
      set master $floor
    }
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach gate $gates {
      [[$block findInst [lindex $gate 0]] findITerm CLK] connect $output
    }

    # Each level is tried with the buffer beside the SRAM's gates and beside
    # the level's driver, which then drives the long wire to the gates.
    set first_gate [$block findInst $gate_name]
    set near_sram [list [[$first_gate getBBox] xMin] \
      [expr { [[$first_gate getBBox] yMin] + [[$first_gate getMaster] getHeight] }]]
    regexp {^u_sram([0-7])\.} $macro_name -> lane
    set sram_target [expr { [get_property [get_pins u_lane$lane/core_clk] arrival_max_rise] \
      + $::lane_earliest_insertion - $::env(SRAM_CLOCK_LEAD) }]

    # The port gates drive the SRAM's clock pins straight, so they take the
    # strength of a leaf buffer
    foreach gate $gates {
      [$block findInst [lindex $gate 0]] swapMaster $::sram_gate_master
    }

    set chosen ""
    foreach feed $feeds {
      set driver [[$feed getFirstOutput] getInst]
      set near_driver [list [[$driver getBBox] xMin] \
        [expr { [[$driver getBBox] yMin] + [[$driver getMaster] getHeight] }]]
      foreach location [list $near_sram $near_driver] {
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        estimate_parasitics -placement
        set arrival [sram_arrival $macro]
        puts [format "%s on %s at (%d %d): %.1f ps" $macro_name [$feed getName] {*}$location $arrival]
        set floor $::sram_clock_floor
        if { $chosen eq "" || ($arrival >= $floor && ($chosen_arrival < $floor ||
             abs($arrival - $sram_target) < abs($chosen_arrival - $sram_target))) ||
             ($arrival < $floor && $chosen_arrival < $floor && $arrival > $chosen_arrival) } {
          set chosen $feed
          set chosen_location $location
          set chosen_arrival $arrival
        }
        [$buffer findITerm A] disconnect
      }
    }
    $buffer setLocation {*}$chosen_location
    [$buffer findITerm A] connect $chosen
    puts [format "%s clocked by %s on %s at %.1f ps, target %.1f ps, floor %.1f ps" $macro_name $name \
      [$chosen getName] $chosen_arrival $sram_target $::sram_clock_floor]
  }
}

