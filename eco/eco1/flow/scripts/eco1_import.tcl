# ----------------------------------------------------------------------------
# eco1_import.tcl  Patched cones into the released routed top
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_0_start.odb eco1_0_start.sdc
source [file join [file dirname [info script]] eco1_common.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set cones [read_cones $::env(ECO1_CONES)]
set added {}
set removed {}
set touched {}

# Leaf nets
# A leaf is named by its driver in the patched netlist. Unchanged registers,
# macros and ports keep their names in the database; a flop that the scan
# swap gave an inverter is read behind that inverter.
proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 1001 "leaf port $name is not in the database"
  }
  set net [$bterm getNet]
  set loads [net_loads $net]
  if { [llength $loads] == 1 && [$bterm getIoType] eq "INPUT" } {
    set buffer [[lindex $loads 0] getInst]
    if { [regexp {^input\d+$|_port_buffer$} [$buffer getName]] } {
      return [[output_iterm $buffer] getNet]
    }
  }
  return $net
}

proc instance_net { name pin } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 1002 "leaf instance $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" && $pin eq "Q" } {
    set inverter [$block findInst "${name}_q"]
    if { $inverter ne "NULL" } {
      set iterm [output_iterm $inverter]
    }
  }
  if { $iterm eq "NULL" } {
    utl::error FLW 1003 "leaf pin $name/$pin has no match in the database"
  }
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "eco1_[string map {/ _} $name]_$pin"]
    $iterm connect $net
    lappend ::touched [$net getName]
  }
  return $net
}

proc tie_net { value } {
  set master [expr { $value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R" }]
  set name "eco1_tie_$value"
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [output_iterm $inst] connect $net
    lappend ::added [list $name $master]
  }
  return [[output_iterm $inst] getNet]
}

# Registers by the state that the cone data gives them
set new_registers {}
set changed_registers {}
set removed_registers {}
dict for {key register} [dict get $cones registers] {
  switch [dict get $register status] {
    new     { lappend new_registers [dict get $register instance] }
    changed { lappend changed_registers $register }
    removed { lappend removed_registers [dict get $register instance] }
  }
}

# Leaves driven by new registers are made with those registers below
set nets [dict create]
dict for {name leaf} [dict get $cones leaves] {
  if { [dict exists $leaf new] && [dict get $leaf new] } {
    continue
  }
  if { [dict exists $leaf port] } {
    dict set nets $name [port_net [dict get $leaf port]]
  } elseif { [dict exists $leaf constant] } {
    dict set nets $name [tie_net [dict get $leaf constant]]
  } else {
    dict set nets $name [instance_net [dict get $leaf instance] [dict get $leaf pin]]
  }
}

# New nets keep the ECO's prefix that the cone data gives them, because the
# patched netlist numbers its nets afresh and may reuse names that the
# database holds.
proc cone_net { name } {
  global nets
  if { ![dict exists $nets $name] } {
    if { [[ord::get_db_block] findNet $name] ne "NULL" } {
      utl::error FLW 1004 "new net $name already exists"
    }
    dict set nets $name [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [dict get $nets $name]
}

# Cone cells and new registers
proc create_cell { name master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 1005 "no master $master_name for $name"
  }
  # Bus brackets in a register's name are escaped as the netlist reader
  # stores them, or the timer reads the name as a bus bit and finds no
  # parasitics for its nets
  set inst [odb::dbInst_create [ord::get_db_block] $master [string map {[ \\[ ] \\]} $name]]
  if { $inst eq "NULL" } {
    utl::error FLW 1006 "instance $name already exists"
  }
  lappend ::added [list $name $master_name]
  return $inst
}

set new_flops {}
foreach cell [dict get $cones cells] {
  set name [dict get $cell name]
  set inst [create_cell $name [dict get $cell master]]
  set clock_name ""
  dict for {pin net_name} [dict get $cell pins] {
    if { $net_name eq "" } {
      continue
    }
    set iterm [$inst findITerm $pin]
    if { $name in $new_registers && $iterm eq [clock_iterm $inst] } {
      set clock_name $net_name
      continue
    }
    $iterm connect [cone_net $net_name]
  }
  if { $name in $new_registers } {
    lappend new_flops [list $inst $clock_name]
  }
}

# Clock pins
# A new register's clock pin joins the leaf net of the nearest register of
# the same module that hangs below the same clock gate or port, so the flop
# lands on a leaf of the built tree instead of at its root.
proc clock_root { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver [net_driver $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set inputs [input_iterms $inst]
    if { [llength $inputs] != 1 } {
      return "instance [$inst getName] [[$driver getMTerm] getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc leaf_root { leaf } {
  if { [dict exists $leaf port] } {
    return "port [dict get $leaf port]"
  }
  return "instance [dict get $leaf instance] [dict get $leaf pin]"
}

proc module_of { name } {
  return [string range $name 0 [string last . [regsub {\[[0-9]+\].*$} $name ""]]]
}

proc neighbour_clock { inst root } {
  set name [$inst getName]
  set prefix [module_of $name]
  set centroid [pin_centroid $inst]
  set best ""
  set best_distance 0
  set counts [dict create]
  foreach other [[ord::get_db_block] getInsts] {
    if { $other eq $inst || ![string match "${prefix}*" [$other getName]] ||
         ![[$other getMaster] isSequential] || ![placed $other] } {
      continue
    }
    set clock [clock_iterm $other]
    if { $clock eq "NULL" || [$clock getNet] eq "NULL" || [clock_root [$clock getNet]] ne $root } {
      continue
    }
    dict incr counts [[$clock getNet] getName]
    if { $centroid eq "" } {
      continue
    }
    lassign [$other getLocation] x y
    set distance [expr { abs($x - [lindex $centroid 0]) + abs($y - [lindex $centroid 1]) }]
    if { $best eq "" || $distance < $best_distance } {
      set best [$clock getNet]
      set best_distance $distance
    }
  }
  if { [dict size $counts] == 0 } {
    utl::error FLW 1008 "no register of module $prefix below $root for $name"
  }
  if { $best eq "" } {
    set best [[ord::get_db_block] findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]]
  }
  return $best
}

proc connect_clock { inst clock_name } {
  global cones
  if { ![dict exists $cones leaves $clock_name] } {
    utl::error FLW 1009 "clock net $clock_name of [$inst getName] is not a leaf"
  }
  set clock [neighbour_clock $inst [leaf_root [dict get $cones leaves $clock_name]]]
  set iterm [clock_iterm $inst]
  $iterm disconnect
  $iterm connect $clock
  lappend ::touched [$clock getName]
}

foreach entry $new_flops {
  lassign $entry inst clock_name
  connect_clock $inst $clock_name

  # Scan pins of a new flop are held in function, off every chain
  foreach pin {SE SI} {
    set iterm [$inst findITerm $pin]
    if { $iterm ne "NULL" && [$iterm getNet] eq "NULL" } {
      $iterm connect [tie_net 0]
    }
  }
}

# Changed ends
# Only the pins that the cone data names as changed are rewired. The old net
# keeps its driver, which the sweep below takes out with the rest of the old
# cone.
set old_nets {}
proc rewire { iterm net_name } {
  set old [$iterm getNet]
  set new [cone_net $net_name]
  if { $old eq $new } {
    return
  }
  $iterm disconnect
  $iterm connect $new
  if { $old ne "NULL" } {
    lappend ::old_nets [$old getName]
    lappend ::touched [$old getName]
  }
}

foreach register $changed_registers {
  set name [dict get $register instance]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 1007 "changed register $name is not in the database"
  }
  foreach pin [dict get $register changed_pins] {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      utl::error FLW 1011 "changed register $name has no pin $pin"
    }
    if { $iterm eq [clock_iterm $inst] } {
      connect_clock $inst [dict get $register pins $pin]
    } else {
      rewire $iterm [dict get $register pins $pin]
    }
  }
}

# Other ends are macro, clock gate and output port pins. An output port
# keeps its port buffer, whose input is rewired.
dict for {end entry} [dict get $cones other_ends] {
  set parts [split $end :]
  if { [lindex $parts 0] eq "port" } {
    set bterm [$block findBTerm [lindex $parts 1]]
    set net [$bterm getNet]
    set driver [net_driver $net]
    if { $driver ne "" && [regexp {^output\d+$|_port_buffer$} [[$driver getInst] getName]] } {
      rewire [lindex [input_iterms [$driver getInst]] 0] [dict get $entry net]
    } else {
      utl::error FLW 1012 "output port [lindex $parts 1] has no port buffer"
    }
  } else {
    set inst [$block findInst [lindex $parts 1]]
    if { $inst eq "NULL" } {
      utl::error FLW 1013 "changed end $end is not in the database"
    }
    rewire [$inst findITerm [lindex $parts 2]] [dict get $entry net]
  }
}

# Removed registers go with their input nets into the sweep
foreach name $removed_registers {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 1014 "removed register $name is not in the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] && [$net getSigType] ne "CLOCK" } {
      lappend old_nets [$net getName]
    }
    lappend touched [$net getName]
  }

  # A removed scan flop leaves its chain, so the flop that shifted from it
  # takes its scan input instead
  set scan_in [$inst findITerm SI]
  set scan_out [$inst findITerm QN]
  if { $scan_in ne "NULL" && [$scan_in getNet] ne "NULL" && [$scan_out getNet] ne "NULL" } {
    set chain_net [$scan_in getNet]
    foreach load [[$scan_out getNet] getITerms] {
      if { [$load getInst] ne $inst && [[$load getMTerm] getName] eq "SI" } {
        $load disconnect
        $load connect $chain_net
        lappend touched [$chain_net getName]
        utl::info FLW 1016 "scan chain: [[$load getInst] getName]/SI now follows [$chain_net getName]"
      }
    }
  }
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

# Dead gates
# Cells whose outputs drive nothing are taken out, starting from the old data
# nets, until none is left. Registers, clock cells, taps, fill, macros and
# port buffers always stay.
proc sweepable { inst } {
  set master [$inst getMaster]
  if { [$master isSequential] || [$master isBlock] ||
       [$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH} ||
       [regexp {^(input|output)\d+$|_port_buffer$|^clkbuf_|^clkload} [$inst getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0 } {
      return 0
    }
  }
  return 1
}

proc unloaded { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net ne "NULL" && ([llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0) } {
      return 0
    }
  }
  return 1
}

set queue $old_nets
while { [llength $queue] > 0 } {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if { $net eq "NULL" || [llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver [net_driver $net]
  if { $driver eq "" } {
    if { [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
    continue
  }
  set inst [$driver getInst]
  if { ![sweepable $inst] || ![unloaded $inst] } {
    continue
  }
  set inputs {}
  foreach iterm [input_iterms $inst] {
    lappend inputs [[$iterm getNet] getName]
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend outputs [$iterm getNet]
    }
  }
  # The tree step marks buffers that it found beside ports as dont_touch,
  # and timing repair may have moved such a buffer into the cone since. A
  # dead one is taken out all the same.
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  lappend queue {*}$inputs
  lappend touched {*}$inputs
}

# Nets left without any pin
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

# Nets to route again
foreach entry $added {
  foreach iterm [[$block findInst [lindex $entry 0]] getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
set names {}
foreach name [lsort -unique $touched] {
  if { [$block findNet $name] ne "NULL" } {
    lappend names $name
  }
}
write_list $::env(RESULTS_DIR)/eco1_1_import.nets $names

# Report
set report [open $::env(REPORTS_DIR)/eco1_1_import.rpt w]
puts $report "cells added   [llength $added]"
puts $report "cells removed [llength $removed]"
puts $report "nets touched  [llength $names]"
foreach entry [lsort -index 0 $added] {
  puts $report "added   [lindex $entry 0] [lindex $entry 1]"
}
foreach entry [lsort -index 0 $removed] {
  puts $report "removed [lindex $entry 0] [lindex $entry 1]"
}
close $report
utl::info FLW 1010 "ECO import: [llength $added] cells added, [llength $removed] removed,\
 [llength $new_flops] new registers, [llength $changed_registers] changed,\
 [llength $names] nets to route again."

write_db $::env(RESULTS_DIR)/eco1_1_import.odb
