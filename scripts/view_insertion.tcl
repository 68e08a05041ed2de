# ----------------------------------------------------------------------------
# view_insertion.tcl  Partition register insertion at a clock pin's slew
# ----------------------------------------------------------------------------
# A partition's insertion record is taken with an ideal driver at its
# core_clk pin. Its view's latest clock tree path arc gives how the insertion
# grows with the slew at that pin, and the growth is added to the record.

# Delay table of the view's max_clock_tree_path arc on one pin: a list of
# slews and a list of delays, both in the view's time unit
proc view_tree_table { view pin } {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  if { $start < 0 } {
    error "$view has no pin $pin"
  }
  set arc [string first "max_clock_tree_path" $text $start]
  if { $arc < 0 || ![regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values] } {
    error "$view has no max_clock_tree_path arc on $pin"
  }
  set header [string first "lu_table_template($template)" $text]
  if { $header < 0 || ![regexp -start $header {index_1\("([^"]+)"\)} $text -> slews] } {
    error "$view has no index of $template"
  }
  set slews [split [string map {" " ""} $slews] ,]
  set values [split [string map {" " ""} $values] ,]
  if { [llength $slews] != [llength $values] || [llength $slews] < 2 } {
    error "$view: the $template index and the arc's values differ in length"
  }
  return [list $slews $values]
}

# Delay of a table at one slew, by linear interpolation, held at the ends
proc view_tree_delay { table slew } {
  lassign $table slews values
  if { $slew <= [lindex $slews 0] } {
    return [lindex $values 0]
  }
  for { set i 1 } { $i < [llength $slews] } { incr i } {
    set upper [lindex $slews $i]
    if { $slew <= $upper || $i == [llength $slews] - 1 } {
      set lower [lindex $slews [expr { $i - 1 }]]
      set low [lindex $values [expr { $i - 1 }]]
      set high [lindex $values $i]
      set share [expr { min(1.0, double($slew - $lower) / ($upper - $lower)) }]
      return [expr { $low + $share * ($high - $low) }]
    }
  }
}

# Growth of the insertion at one slew over the record's ideal driver
proc view_slew_growth { table slew } {
  return [expr { [view_tree_delay $table $slew] - [view_tree_delay $table 0.0] }]
}
