# ----------------------------------------------------------------------------
# eco1_report.tcl  Figures of the ECO on its final database
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] shift_scenes.tcl]
source [file join [file dirname [info script]] eco1_common.tcl]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Stage figures
proc stage_figure { stage key } {
  set path $::env(REPORTS_DIR)/eco1_$stage.rpt
  foreach line [read_list $path] {
    if { [regexp "^$key +(\\d+)$" $line -> value] } {
      return $value
    }
  }
  return 0
}

proc violations { path } {
  set count 0
  foreach line [read_list $path] {
    if { [string match "violation type*" [string trim $line]] } {
      incr count
    }
  }
  return $count
}

set rerouted [lsort -unique [concat \
  [read_list $::env(RESULTS_DIR)/eco1_3_route.nets] \
  [read_list $::env(RESULTS_DIR)/eco1_4_repair.nets]]]
set figures [list \
  "cells added"    [expr { [stage_figure 1_import "cells added"] + [stage_figure 4_repair "cells added"] }] \
  "cells removed"  [expr { [stage_figure 1_import "cells removed"] + [stage_figure 4_repair "cells removed"] }] \
  "cells resized"  [stage_figure 4_repair "cells resized"] \
  "cells moved"    [expr { [stage_figure 2_place "cells moved"] + [stage_figure 4_repair "cells moved"] }] \
  "nets rerouted"  [llength $rerouted] \
  "route markers"  [violations $::env(REPORTS_DIR)/eco1_3_route_drc.rpt] \
  "repair markers" [violations $::env(REPORTS_DIR)/eco1_4_repair_drc.rpt]]

set report [open $::env(REPORTS_DIR)/eco1_summary.rpt w]
foreach {name value} $figures {
  puts $report [format "%-16s %8d" $name $value]
}
puts $report ""
puts $report [format "%-12s %12s %12s %12s %12s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach scene [get_scenes] {
  set name [get_name $scene]
  puts $report [format "%-12s %12.2f %12.2f %12.2f %12.2f" $name \
    [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
    [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
}
close $report
