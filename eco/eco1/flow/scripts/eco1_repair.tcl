# ----------------------------------------------------------------------------
# eco1_repair.tcl  Timing repair of the routed ECO
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_3_route.odb eco1_0_start.sdc
source [file join [file dirname [info script]] shift_scenes.tcl]
if { [info exists ::env(ROUTER_SETTINGS)] } {
  source $::env(ROUTER_SETTINGS)
}
if { [info exists ::env(HOLD_REPAIR_SETTINGS)] } {
  source $::env(HOLD_REPAIR_SETTINGS)
}
source [file join [file dirname [info script]] eco1_common.tcl]

set block [ord::get_db_block]
extract_wires $::env(RESULTS_DIR)/eco1_4_before.spef
report_slack "before the repair"

# Repair
# Setup is repaired only where some scene misses, and hold where some scene
# falls below the flow's hold margin, which the released top met. Slew and
# capacitance are repaired only where a new load broke them. A round ends with the
# touched cells legalized, their nets routed again and the wires extracted,
# and a new round starts while a scene still misses, three at most.
proc cell_masters { } {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc changed_cells { before } {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] } {
      lappend changed $name
    }
  }
  return $changed
}

proc worst { side } {
  set slack 0
  foreach scene [get_scenes] {
    set slack [expr { min($slack, [worst_slack -$side -scene [get_name $scene]]) }]
  }
  return $slack
}

# Sign-off times setup with 5% of on-chip variation, which this session
# leaves out, and read a new flop's path 18 ps worse than the repair had left
# it. Setup is therefore repaired to a margin of 25 ps.
set ::env(SETUP_SLACK_MARGIN) 25

set_dont_use $::env(DONT_USE_CELLS)
set start [cell_masters]
set moved {}
set nets {}
for { set round 1 } { $round <= 3 } { incr round } {
  set setup [expr { [worst max] - $::env(SETUP_SLACK_MARGIN) }]
  set hold [expr { [worst min] - $::env(HOLD_SLACK_MARGIN) }]
  set before [cell_masters]
  if { $round == 1 } {
    repair_design
  } elseif { $setup >= 0 && $hold >= 0 } {
    break
  }
  if { $setup < 0 } {
    repair_timing_helper -setup
  }
  if { $hold < 0 } {
    repair_timing_helper -hold
  }
  set changed [changed_cells $before]
  if { [llength $changed] == 0 } {
    break
  }
  set round_moved [legalize_cells $changed]
  global_connect
  set round_nets [cell_nets [concat $changed $round_moved]]
  route_nets $round_nets $::env(REPORTS_DIR)/eco1_4_repair_drc.rpt
  extract_wires $::env(RESULTS_DIR)/eco1_4_round$round.spef
  report_slack "after repair round $round"
  lappend moved {*}$round_moved
  lappend nets {*}$round_nets
}
set moved [lsort -unique $moved]
set nets [lsort -unique $nets]

# Cells that the repair added, resized or removed
# A resized cell of the ECO's own still counts as added, once.
set imported [dict create]
foreach line [read_list $::env(REPORTS_DIR)/eco1_1_import.rpt] {
  if { [lindex $line 0] eq "added" } {
    dict set imported [lindex $line 1] 1
  }
}
set changed [changed_cells $start]
set resized 0
set added 0
foreach name $changed {
  if { ![dict exists $start $name] } {
    incr added
  } elseif { ![dict exists $imported $name] } {
    incr resized
  }
}
set removed 0
dict for {name master} $start {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}
write_list $::env(RESULTS_DIR)/eco1_4_repair.nets $nets

set report [open $::env(REPORTS_DIR)/eco1_4_repair.rpt w]
puts $report "cells added   $added"
puts $report "cells resized $resized"
puts $report "cells removed $removed"
puts $report "cells moved   [llength $moved]"
puts $report "nets routed   [llength $nets]"
foreach name $changed {
  puts $report "changed $name [[[$block findInst $name] getMaster] getName]"
}
close $report
utl::info FLW 1040 "ECO repair: $added cells added, $resized resized,\
 $removed removed, [llength $moved] moved, [llength $nets] nets routed again."

write_db $::env(RESULTS_DIR)/eco1_4_repair.odb
