# ----------------------------------------------------------------------------
# report_place.tcl  Placed slack per clock, area and congestion
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Slack of one clock's endpoints: worst, total negative and failing count
proc clock_slack { clock corner delay endpoints } {
  set paths [find_timing_paths -path_group $clock -corner $corner -path_delay $delay \
    -to $endpoints -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return [format "%12s %12s %8s" - - -]
  }
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  set scale [expr { [sta::unit_scale time] / 1e-9 }]
  return [format "%12.3f %12.3f %8d" [expr { $worst * $scale }] [expr { $total * $scale }] $failing]
}

# Setup at the slow corner and hold at the fast one, 5% on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

# Every endpoint, then the functional ones alone, because the shift paths
# through scan_in, SI and scan_out are timed at the functional period too
set all_endpoints [concat [all_registers -data_pins] [all_outputs]]
set functional {}
foreach endpoint $all_endpoints {
  if { ![regexp {(/SI|scan_in\[[0-9]+\]|^scan_out\[[0-9]+\])$} [get_full_name $endpoint]] } {
    lappend functional $endpoint
  }
}

set report [open $::env(REPORTS_DIR)/3_place_summary.rpt w]
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
foreach {title endpoints} [list "all endpoints" $all_endpoints "functional endpoints" $functional] {
  puts $report $title
  puts $report [format "%-12s %12s %12s %8s %12s %12s %8s" clock "setup (ns)" "TNS (ns)" failing \
    "hold (ns)" "THS (ns)" failing]
  foreach clock [lsort $clock_names] {
    puts $report [format "%-12s %s %s" $clock [clock_slack $clock slow max $endpoints] \
      [clock_slack $clock fast min $endpoints]]
  }
}

# Area
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set die [$block getDieArea]
puts $report [format "die            %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $report [format "cell area      %.1f um2" $cell_area]
puts $report [format "utilization    %.1f %% of the core less macros" [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]]

close $report

# Congestion from a global route, read from the log
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
