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
# Setup and hold are each repaired only where some scene misses, and slew
# and capacitance only where a new load broke them.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set setup 0
set hold 0
foreach scene [get_scenes] {
  set setup [expr { min($setup, [worst_slack -max -scene [get_name $scene]]) }]
  set hold [expr { min($hold, [worst_slack -min -scene [get_name $scene]]) }]
}

set_dont_use $::env(DONT_USE_CELLS)
repair_design
if { $setup < 0 } {
  repair_timing_helper -setup
}
if { $hold < 0 } {
  repair_timing_helper -hold
}

# Cells that the repair added or resized
set changed {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    lappend changed $name
  } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend changed $name
    incr resized
  }
}
set removed 0
dict for {name master} $masters {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}

# Legalization and routing of what the repair touched
set moved {}
set nets {}
if { [llength $changed] > 0 } {
  set moved [legalize_cells $changed]
  global_connect
  set nets [cell_nets [concat $changed $moved]]
  route_nets $nets $::env(REPORTS_DIR)/eco1_4_repair_drc.rpt
  extract_wires $::env(RESULTS_DIR)/eco1_4_after.spef
  report_slack "after the repair"
}
write_list $::env(RESULTS_DIR)/eco1_4_repair.nets $nets

set report [open $::env(REPORTS_DIR)/eco1_4_repair.rpt w]
puts $report "cells added   [expr { [llength $changed] - $resized }]"
puts $report "cells resized $resized"
puts $report "cells removed $removed"
puts $report "cells moved   [llength $moved]"
puts $report "nets routed   [llength $nets]"
foreach name $changed {
  puts $report "changed [$block findInst $name] $name [[[$block findInst $name] getMaster] getName]"
}
close $report
utl::info FLW 1040 "ECO repair: [expr { [llength $changed] - $resized }] cells added, $resized resized,\
 $removed removed, [llength $moved] moved, [llength $nets] nets routed again."

write_db $::env(RESULTS_DIR)/eco1_4_repair.odb
