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

# SRAM clock pins on the register tree
# Each SRAM set aside before the tree gets a leaf buffer of its own beside
# its clock pins, a copy of the nearest leaf buffer of its region. It hangs
# one level above that leaf, on the net that feeds the leaf's parent. On the
# leaf's own parent net the SRAM was clocked 30 to 50 ps after the registers
# around it at SS, and hold repair put about five buffers on each write pin
# to meet the SRAM's 50 ps of hold.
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

if { [info exists ::sram_clock_pins] } {
  set block [ord::get_db_block]
  set macros [dict create]
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name region_net
    dict lappend macros $inst_name [list $pin_name $region_net]
  }
  dict for {inst_name pins} $macros {
    set macro [$block findInst $inst_name]
    lassign [lindex $pins 0] pin_name region_net
    set pin_box [[$macro findITerm $pin_name] getBBox]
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
      utl::error FLW 951 "no register tree below $region_net for $inst_name"
    }
    set feed [[$best findITerm A] getNet]
    set parent [[$feed getFirstOutput] getInst]
    if { [regexp {^BUF} [[$parent getMaster] getName]] } {
      set feed [[$parent findITerm A] getNet]
    }
    set name [string map {. _ / _} $inst_name]_clock
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr { [$pin_box xMin] < [[$macro getBBox] xMin] + [[$macro getBBox] getDX] / 2 ?
      [[$macro getBBox] xMin] - [[$buffer getMaster] getWidth] - [ord::microns_to_dbu 0.5] :
      [[$macro getBBox] xMax] + [ord::microns_to_dbu 0.5] }] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    foreach pin $pins {
      [$macro findITerm [lindex $pin 0]] connect $output
    }
    puts "$inst_name clocked by $name, a copy of [$best getName] on [$feed getName]"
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
