# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by clock domain and location
# ----------------------------------------------------------------------------
source $::env(FLOORPLAN_DATA)

set block [ord::get_db_block]
set max_length 600
set band [ord::microns_to_dbu 2.0]

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 920 "no port $name"
  }
  return [$bterm getNet]
}

# Remove a net that drives nothing, with the tie, buffer or inverter cone
# that held it
proc drop_unloaded { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    set driver [$iterm getInst]
  }
  if { $driver ne "" && [regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]] } {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      drop_unloaded $input
    }
  }
  if { [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

# Drive a scan output port from a net
proc drive_port { name net } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if { $old eq $net } {
    return
  }
  $bterm connect $net
  if { $old ne "NULL" } {
    drop_unloaded $old
  }
}

proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Scan flops by clock domain
set by_domain [dict create]
set domain_of [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach register [all_registers -clock $clock_name -edge_triggered] {
    dict lappend domain_of [[sta::sta_to_db_inst $register] getName] $clock_name
  }
}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  if { ![dict exists $domain_of $name] } {
    utl::error FLW 921 "scan flop $name has no clock"
  }
  set clocks [lsort -unique [dict get $domain_of $name]]
  if { [llength $clocks] != 1 } {
    utl::error FLW 922 "scan flop $name is on clocks $clocks"
  }
  dict lappend by_domain [lindex $clocks 0] $inst
}

# Chains per domain as the scan plan gives them, in the plan's order, since
# the constraints time each scan pin against its own chain's clock
set chains $::floorplan_scan_chains
set plan $::env(SCAN_CHAIN_CLOCKS)
if { [llength $plan] != $chains } {
  utl::error FLW 923 "scan plan has [llength $plan] chains, the block has $chains ports"
}
set share [dict create]
foreach domain $plan {
  dict incr share $domain
}
dict for {domain flops} $by_domain {
  if { ![dict exists $share $domain] } {
    utl::error FLW 924 "scan plan has no chain for the [llength $flops] flops of $domain"
  }
  set length [expr { ([llength $flops] + [dict get $share $domain] - 1) / [dict get $share $domain] }]
  if { $length > $max_length } {
    utl::error FLW 925 "$domain chains would hold $length flops, over $max_length"
  }
}
dict for {domain count} $share {
  if { ![dict exists $by_domain $domain] } {
    utl::error FLW 926 "scan plan names $domain, which clocks no scan flop"
  }
}

# Order each domain in strips along x, serpentine in bands along y
set strips [dict create]
dict for {domain flops} $by_domain {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set count [dict get $share $domain]
  set total [llength $located]
  for { set strip 0 } { $strip < $count } { incr strip } {
    set first [expr { $strip * $total / $count }]
    set last [expr { ($strip + 1) * $total / $count - 1 }]
    set rows [dict create]
    foreach item [lrange $located $first $last] {
      dict lappend rows [expr { [lindex $item 2] / $band }] $item
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set items [lsort -integer -index 1 [dict get $rows $row]]
      if { !$forward } {
        set items [lreverse $items]
      }
      foreach item $items {
        lappend order [lindex $item 0]
      }
      set forward [expr { !$forward }]
    }
    dict lappend strips $domain $order
  }
}
set chain_lists {}
set taken [dict create]
foreach domain $plan {
  set strip [expr { [dict exists $taken $domain] ? [dict get $taken $domain] : 0 }]
  dict set taken $domain [expr { $strip + 1 }]
  lappend chain_lists [list $domain [lindex [dict get $strips $domain] $strip]]
}

# Stitch: scan_in, SI through QN, scan_out
set offset $::floorplan_scan_port_offset
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-5s %-14s %6s  %s" chain port domain flops "first / last"]
set index 0
foreach chain $chain_lists {
  lassign $chain domain order
  set bit [expr { $offset + $index }]
  set net [port_net "scan_in\[$bit\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  drive_port "scan_out\[$bit\]" $net
  puts $report [format "%-6d %-5d %-14s %6d  %s / %s" $index $bit $domain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}

# Partition chains go straight to their own port bits
if { [info exists ::floorplan_lanes] } {
  foreach entry $::floorplan_lanes {
    set inst [$block findInst [dict get $entry name]]
    set lane [dict get $entry index]
    for { set k 0 } { $k < $::floorplan_lane_scan_chains } { incr k } {
      set bit [expr { $lane * $::floorplan_lane_scan_chains + $k }]
      set scan_in [$inst findITerm "scan_in\[$k\]"]
      set in_net [port_net "scan_in\[$bit\]"]
      if { [$scan_in getNet] ne $in_net } {
        $scan_in connect $in_net
      }
      set scan_out [$inst findITerm "scan_out\[$k\]"]
      if { [$scan_out getNet] eq "NULL" } {
        $scan_out connect [odb::dbNet_create $block "[dict get $entry name]_scan_out_$k"]
      }
      drive_port "scan_out\[$bit\]" [$scan_out getNet]
      puts $report [format "%-6s %-5d %-14s %6s  %s" - $bit [dict get $entry name] - "scan_in\[$k\] / scan_out\[$k\]"]
    }
  }
}
close $report
utl::info FLW 911 "Scan stitch: $index chains over [dict size $by_domain] clock domains."
