# ----------------------------------------------------------------------------
# eco1_common.tcl  Shared procedures of the ECO layout stages
# ----------------------------------------------------------------------------
proc read_cones { path } {
  if { [catch { package require json }] } {
    lappend ::auto_path $::env(TCLLIB_DIR)
    package require json
  }
  set file [open $path]
  set cones [json::json2dict [read $file]]
  close $file
  return $cones
}

# Net lists between stages
proc write_list { path items } {
  set file [open $path w]
  foreach item $items {
    puts $file $item
  }
  close $file
}

proc read_list { path } {
  if { ![file exists $path] } {
    return {}
  }
  set file [open $path]
  set items [split [string trim [read $file]] "\n"]
  close $file
  return $items
}

# Pins and drivers
proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc input_iterms { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc clock_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      return $iterm
    }
  }
  return [$inst findITerm CLK]
}

proc placed { inst } {
  return [expr { [$inst getPlacementStatus] ni {NONE UNPLACED} }]
}

# Centroid of the placed pins that share a net with the cell, reached over
# at most three unplaced cells; empty when none is found
proc pin_centroid { inst } {
  set seen [dict create [$inst getName] 1]
  set front [list $inst]
  for { set hop 0 } { $hop < 3 } { incr hop } {
    set sum_x 0
    set sum_y 0
    set count 0
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if { [dict exists $seen [$other_inst getName]] } {
            continue
          }
          if { [placed $other_inst] } {
            lassign [$other getAvgXY] found x y
            if { $found } {
              set sum_x [expr { $sum_x + $x }]
              set sum_y [expr { $sum_y + $y }]
              incr count
            }
          } else {
            dict set seen [$other_inst getName] 1
            lappend next $other_inst
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2 }]
          set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2 }]
          incr count
        }
      }
    }
    if { $count > 0 } {
      return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
    set front $next
  }
  return ""
}

# Legalization of new and resized cells
# Every other cell is LOCKED while the placer runs and gets its own status
# back afterwards, so only the cells in the list can move. Returns the cells
# outside the list that moved all the same.
proc legalize_cells { names } {
  set block [ord::get_db_block]
  set free [dict create]
  foreach name $names {
    dict set free $name 1
  }
  set kept {}
  foreach inst [$block getInsts] {
    if { [dict exists $free [$inst getName]] } {
      continue
    }
    lappend kept [list $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
    if { [placed $inst] } {
      $inst setPlacementStatus LOCKED
    }
  }

  detailed_placement

  set moved {}
  foreach entry $kept {
    lassign $entry inst status location orient
    $inst setPlacementStatus $status
    if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
      lappend moved [$inst getName]
    }
  }
  check_placement -verbose
  return $moved
}

# Nets on the pins of the named cells
proc cell_nets { names } {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend nets [$net getName]
      }
    }
  }
  return [lsort -unique $nets]
}

# Incremental routing of the named nets
# Their wires are destroyed inside an incremental global route, so the router
# takes new guides for them and keeps every other wire.
proc route_nets { names drc_report } {
  set block [ord::get_db_block]
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  global_route -end_incremental
  set arguments [list -output_drc $drc_report -verbose 1]
  if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$arguments
  return $count
}

# Extracted wires, as sign-off reads them
proc extract_wires { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Worst slack and total negative slack of each scene
proc report_slack { title } {
  puts "slack $title"
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts [format "  %-12s setup WNS %8.2f TNS %10.2f  hold WNS %8.2f TNS %10.2f" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
}
