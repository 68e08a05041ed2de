# ----------------------------------------------------------------------------
# retimer_cts_done.tcl  Branch balance, top repair and SRAM buffer names
# ----------------------------------------------------------------------------
# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# The tree of the ungated registers on the free tap is two levels deep below
# one buffer, while each buffer half's tree is three levels deep below its
# gate, and the trees are built one at a time. The ungated registers came out
# about 70 ps (SS) ahead of the halves, and the two halves up to 45 ps apart,
# while the partitions' registers sit about 165 ps behind their core_clk pins.
# Each half therefore gets buffers in series at its root, as long as a stage
# brings the latest register of the half at SS nearer the earliest of the
# partitions' registers. Those are the partition pins' arrivals plus the
# register insertion that the lane's slow view reports beside it
# (LANE_INSERTION), grown by the slew at each pin. No top register is then
# clocked after the partitions', which keeps hold buffers off the partition
# outputs, and each half leaves its SRAMs room for their lead within the
# region's skew limit. The SRAMs are hung next, and the free branch then gets
# its stages against the two halves.
set block [ord::get_db_block]
set ::stage_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::stage_masters {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc branch_registers { net } {
  set pins {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^BUF} [[$inst getMaster] getName]] } {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Latest register of a branch
proc branch_arrival { net } {
  set arrivals {}
  foreach pin [branch_registers $net] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [tcl::mathfunc::max {*}$arrivals]
}

# Growth of a partition's register insertion with the slew at its core_clk
# pin, since the record beside the view was taken with an ideal driver
source [file join $::env(PROJECT_ROOT) scripts view_insertion.tcl]
set ::lane_tree_table [view_tree_table [file join [file dirname $::env(LANE_INSERTION)] lane_slow.lib] core_clk]

proc partition_pin { lane } {
  set pin [get_pins u_lane$lane/core_clk]
  return [expr { [get_property $pin arrival_max_rise] \
    + [view_slew_growth $::lane_tree_table [get_property $pin slew_max_rise]] }]
}

# Last insertion line of a partition insertion record: sinks, earliest, mean
# and latest register insertion
proc insertion_record { file } {
  set source [open $file]
  set insertion {}
  while { [gets $source line] >= 0 } {
    if { ![string match "#*" $line] } {
      set insertion $line
    }
  }
  close $source
  if { [llength $insertion] != 4 } {
    utl::error FLW 966 "no insertion line in $file"
  }
  return $insertion
}

# Earliest core_clk register of the partitions
proc partition_earliest { } {
  lassign [insertion_record $::env(LANE_INSERTION)] sinks earliest mean latest
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "lane" && [regexp {^u_lane([0-7])$} [$inst getName] -> lane] } {
      lappend pins [partition_pin $lane]
    }
  }
  if { [llength $pins] != 8 } {
    utl::error FLW 967 "[llength $pins] partitions found, not 8"
  }
  set first [expr { [tcl::mathfunc::min {*}$pins] + $earliest }]
  set last [expr { [tcl::mathfunc::max {*}$pins] + $latest }]
  puts [format "partitions' core_clk registers %.1f to %.1f ps" $first $last]
  return $first
}

# A buffer between the root driver and every load of its net
proc delay_stage { root_net name } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::stage_master ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $output
  set driver [[$root_net getFirstOutput] getInst]
  set box [$driver getBBox]
  $buffer setLocation [$box xMin] [expr { [$box yMin] + [[$driver getMaster] getHeight] }]
  $buffer setPlacementStatus PLACED
  return $output
}

# The last stage out again, its loads back on its input
proc remove_stage { output } {
  set buffer [[$output getFirstOutput] getInst]
  set input [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set branches [dict create free [$block findNet core_clk_free]]
foreach region {down up} {
  dict set branches $region [[[$block findInst u_cg_$region.u_icg] findITerm GCLK] getNet]
}

# Mean register arrival of a branch, latest at SS (max) or earliest at FF (min)
proc branch_mean { net side } {
  set total 0.0
  set pins [branch_registers $net]
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_${side}_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# Stages at a branch root, added one at a time as long as one lowers the
# cost, each of the buffer that lowers it most. A BUFx16f stage moves a
# branch by about 20 ps at SS and a weaker one by more, and the weaker ones
# slow down more from FF to SS, which lets a branch follow another across
# the corners.
proc balance { region root cost } {
  set tail $root
  set best [{*}$cost]
  set used {}
  while { [llength $used] < 10 } {
    set name core_clk_${region}_delay_[expr { [llength $used] + 1 }]
    set pick ""
    foreach master_name $::stage_masters {
      set stage [delay_stage $tail $name]
      [[$stage getFirstOutput] getInst] swapMaster [[ord::get_db] findMaster $master_name]
      estimate_parasitics -placement
      set next [{*}$cost]
      remove_stage $stage
      if { $next < $best } {
        set pick $master_name
        set best $next
      }
    }
    if { $pick eq "" } {
      break
    }
    set tail [delay_stage $tail $name]
    [[$tail getFirstOutput] getInst] swapMaster [[ord::get_db] findMaster $pick]
    lappend used [regsub {_ASAP7_75t_\w+$} $pick {}]
  }
  estimate_parasitics -placement
  return "[llength $used] delay stages ([join $used {, }])"
}

# Each half aims its latest register at the partitions' earliest
set target [partition_earliest]
proc half_cost { root target } {
  return [expr { abs($target - [branch_arrival $root]) }]
}
foreach region {down up} {
  set root [dict get $branches $region]
  set stages [balance $region $root [list half_cost $root $target]]
  puts [format "branch %-5s %s, latest register %.1f ps against %.1f ps" $region $stages \
    [branch_arrival $root] $target]
}

# SRAM clocks
# The SRAMs are hung on the balanced tree, each through a buffer beside the
# driver of the net it hangs on, so that no tree net carries the long wire to
# an SRAM. A buffer hung beside its SRAM on a half's root loaded the ICGx2
# there with that wire and took every register of the half and every SRAM
# hung lower about 55 ps later than the choice had read. Each SRAM's lead
# over its own partition's earliest register is judged at SS and FF against
# the specification's ranges (SRAM_CLOCK_LEAD_SLOW, SRAM_CLOCK_LEAD_FAST),
# and none is clocked more than SRAM_CLOCK_SKEW_ROOM ahead of its region's
# latest register, which keeps each region within its skew limit.
set ::sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
source [file join [file dirname [info script]] sram_clocks.tcl]
estimate_parasitics -placement
foreach region {down up} {
  puts [format "branch %-5s latest register %.1f ps with the SRAMs hung" $region \
    [branch_arrival [dict get $branches $region]]]
}

# The free branch aims its mean register at the mean of the two halves' at
# FF, where the scan hops between them need hold. Its tree has more wire and
# fewer cells than the halves', so it scales apart from them between the
# corners, and a branch balanced at SS came out 13 ps after the halves at FF.
# The session's earliest arrivals are those of FF.
proc free_cost { free down up } {
  set halves [expr { ([branch_mean $down min] + [branch_mean $up min]) / 2 }]
  return [expr { abs([branch_mean $free min] - $halves) }]
}
set free [dict get $branches free]
set cost [list free_cost $free [dict get $branches down] [dict get $branches up]]
set stages [balance free $free $cost]
puts [format "branch free  %s, mean register %.1f ps at SS and %.1f at FF early, %.1f ps off the halves at FF" \
  $stages [branch_mean $free max] [branch_mean $free min] [{*}$cost]]


# Repair mends the hold ends that miss and pads no other
if { [info exists ::env(HOLD_REPAIR_SETTINGS)] } {
  source $::env(HOLD_REPAIR_SETTINGS)
}
source [file join [file dirname [info script]] cts_done.tcl]

# Each SRAM's own clock buffer takes a name apart from its net, because a
# netlist reader refuses an instance and a net of one name.
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  set name [string map {. _ / _} [lindex $entry 0]]_clock
  set buffer [$block findInst $name]
  if { $buffer ne "NULL" } {
    $buffer rename ${name}_buffer
  }
}

# ----------------------------------------------------------------------------
# Test control slew
# ----------------------------------------------------------------------------
# Timing repair resized cells on the scan enable tree after its one repair
# with the test controls free, and signoff then read 11 scan enable pins
# over the slew limit, so the tree is repaired again once timing is done.
set_mode func
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_def $::env(RESULTS_DIR)/4_cts.def
