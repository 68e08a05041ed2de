# ----------------------------------------------------------------------------
# cts_done.tcl  Timing repair against the built clock trees
# ----------------------------------------------------------------------------

# Port buffers and held nets
# buffer_ports passes over inputs that case analysis holds, and repair over
# the nets behind them, so each such input gets a buffer beside its pin and
# repair_design runs once with the test controls free.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 0 ||
       ([llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]) } {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_master ${name}_port_buffer]
  set output [odb::dbNet_create $block ${name}_port]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [$bterm getBBox]
  $buffer setLocation [expr { max([[$block getCoreArea] xMin], min([[$block getCoreArea] xMax] - [$port_master getWidth], [$box xMin])) }] \
    [expr { max([[$block getCoreArea] yMin], min([[$block getCoreArea] yMax] - [$port_master getHeight], [$box yMin])) }]
  $buffer setPlacementStatus PLACED
  puts "port buffer on [$bterm getName]"
}

# Timing repair removes buffers that it finds idle, port buffers among them,
# so every buffer next to a port is kept as it stands.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getName] in $clock_ports } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
    }
  }
}

set test_controls [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_controls
estimate_parasitics -placement
repair_design

# The constraints are read again with the tree in place, so that the port
# budgets counted from the mean clock arrival follow the tree. This also
# holds the test controls again.
source [file join [file dirname [info script]] shift_scenes.tcl]
set_wire_rc -clock -layer M5

# SRAM clock gates on the register tree
# Each SRAM's two port clock gates, set aside before the tree, get a clock
# buffer of their own beside the SRAM, a copy of the nearest leaf buffer of
# its region. The buffer hangs on the net above that leaf, or higher, at the
# level whose SRAM clock arrival at SS lies nearest sram_clock_target. On the
# leaf's own parent net the SRAM was clocked 30 to 50 ps after the registers
# around it, and hold repair put two or more buffers on every write pin to
# meet the SRAM's 50 ps of hold.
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
        if { $chosen eq "" || abs($arrival - $::sram_clock_target) < abs($chosen_arrival - $::sram_clock_target) } {
          set chosen $feed
          set chosen_location $location
          set chosen_arrival $arrival
        }
        [$buffer findITerm A] disconnect
      }
    }
    $buffer setLocation {*}$chosen_location
    [$buffer findITerm A] connect $chosen
    puts [format "%s clocked by %s on %s at %.1f ps, target %.1f ps" $macro_name $name \
      [$chosen getName] $chosen_arrival $::sram_clock_target]
  }
}

estimate_parasitics -placement

# Tree before repair
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# Setup, then hold at every corner with the flow's margin
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_def $::env(RESULTS_DIR)/4_cts.def
