# ----------------------------------------------------------------------------
# sram_clocks.tcl  SRAM port clock gates hung on the register tree
# ----------------------------------------------------------------------------
# Each SRAM's two port clock gates, set aside before the tree, get a clock
# buffer of their own beside the driver of the net it hangs on, which is the
# net above the nearest leaf buffer of its region or one higher, up to the
# region's gate, alone or behind a second buffer. Each level is tried with
# several sizes of both buffers. The SRAM's lead over the earliest register
# of its own partition, which launches its write data, is read at SS and at
# FF for every try, and the try kept is the one that lies deepest inside
# the specification's lead ranges narrowed by SRAM_CLOCK_ALLOWANCE at each
# corner. No SRAM is clocked more than SRAM_CLOCK_SKEW_ROOM ahead of its
# region's latest register.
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

# Late arrival of the rising core_clk edge at a pin, and its late slew, in
# one corner. The pin properties give the worst over both corners only.
proc corner_arrival { pin corner } {
  sta::redirect_string_begin
  report_arrival -scene $corner $pin
  set text [sta::redirect_string_end]
  if { ![regexp {\(core_clk \^\) r [^:\s]+:([-0-9.e]+)} $text -> late] } {
    utl::error FLW 954 "no rising core_clk arrival at [get_full_name $pin] in corner $corner: $text"
  }
  return $late
}

proc corner_slew { pin corner } {
  sta::redirect_string_begin
  report_slews -scenes $corner $pin
  set text [sta::redirect_string_end]
  if { ![regexp {\^ [^:\s]+:([-0-9.e]+)} $text -> late] } {
    utl::error FLW 955 "no rising slew at [get_full_name $pin] in corner $corner: $text"
  }
  return $late
}

# Latest clock arrival at an SRAM's two clock pins
proc sram_arrival { macro corner } {
  set arrivals {}
  foreach pin {rclk wclk} {
    lappend arrivals [corner_arrival [get_pins [$macro getName]/$pin] $corner]
  }
  return [tcl::mathfunc::max {*}$arrivals]
}

# Earliest core_clk register of one partition in one corner: its pin's
# arrival, grown by the pin's slew as the corner's view gives it
proc partition_first { lane corner } {
  set pin [get_pins u_lane$lane/core_clk]
  set growth [view_slew_growth [dict get $::sram_view_tables $corner] [corner_slew $pin $corner]]
  return [expr { [corner_arrival $pin $corner] + $growth + [dict get $::sram_view_earliest $corner] }]
}

# The buffer on one feed net, beside that net's driver, alone or behind a
# second buffer of the given master
proc hang_on { buffer series feed through } {
  set driver [[$feed getFirstOutput] getInst]
  set x [[$driver getBBox] xMin]
  set y [expr { [[$driver getBBox] yMin] + [[$driver getMaster] getHeight] }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if { $through ne "" } {
    $series swapMaster $through
    $series setLocation [expr { $x + [[$buffer getMaster] getWidth] }] $y
    $series setPlacementStatus PLACED
    [$series findITerm A] connect $feed
    [$buffer findITerm A] connect [[$series findITerm Y] getNet]
  } else {
    [$buffer findITerm A] connect $feed
  }
}

proc unhang { buffer series } {
  foreach inst [list $buffer $series] {
    if { [[$inst findITerm A] getNet] ne "NULL" } {
      [$inst findITerm A] disconnect
    }
  }
}

# Score of a lead pair: the smaller of its two margins inside the lead
# ranges, each in units of its corner's allowance, so that 1 or more lies
# inside the narrowed ranges. A try that clocks the SRAM before its floor
# scores below every other.
proc sram_score { leads arrival floor } {
  set score 1e9
  foreach corner {slow fast} lead $leads {
    lassign [dict get $::sram_lead_ranges $corner] low high
    set margin [expr { min($lead - $low, $high - $lead) / [dict get $::sram_allowance $corner] }]
    set score [expr { min($score, $margin) }]
  }
  if { $arrival < $floor } {
    set score [expr { $score - 1e3 - ($floor - $arrival) }]
  }
  return $score
}

set block [ord::get_db_block]
set db [ord::get_db]

# Lead ranges and allowances, slow corner first
foreach corner {slow fast} range [list $::env(SRAM_CLOCK_LEAD_SLOW) $::env(SRAM_CLOCK_LEAD_FAST)] \
    allowance $::env(SRAM_CLOCK_ALLOWANCE) {
  dict set ::sram_lead_ranges $corner $range
  dict set ::sram_allowance $corner $allowance
}
set views [file dirname $::env(LANE_INSERTION)]
set ::sram_view_tables [dict create \
  slow [view_tree_table [file join $views lane_slow.lib] core_clk] \
  fast [view_tree_table [file join $views lane_fast.lib] core_clk]]
set ::sram_view_earliest [dict create \
  slow [lindex [insertion_record $::env(LANE_INSERTION)] 1] \
  fast [lindex [insertion_record $::env(LANE_FAST_INSERTION)] 1]]

# Sizes tried for the SRAM's own buffer, which drives the wire to its port
# gates, and for the second buffer. A BUFx4f on that wire left the gates
# 55 ps of clock slew at SS, so the SRAM buffer is a BUFx6f at least.
set buffer_masters {}
foreach name {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f} {
  lappend buffer_masters [$db findMaster ${name}_ASAP7_75t_R]
}
set series_masters [list "" [$db findMaster BUFx4f_ASAP7_75t_R] [$db findMaster BUFx10_ASAP7_75t_R]]

# Buffer, feeds and partition of each SRAM
set hangs [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry macro_name gate_name region_net
  if { [dict exists $hangs $macro_name] } {
    continue
  }
  set macro [$block findInst $macro_name]
  set gate_names {}
  foreach other $::sram_clock_pins {
    if { [lindex $other 0] eq $macro_name } {
      lappend gate_names [lindex $other 1]
    }
  }

  set pin_box [[$macro findITerm rclk] getBBox]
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
    utl::error FLW 951 "no register tree below $region_net for $macro_name"
  }

  # Feed nets from the leaf's parent up to the region's gate
  set feeds {}
  set feed [[$best findITerm A] getNet]
  while { 1 } {
    lappend feeds $feed
    set driver [[$feed getFirstOutput] getInst]
    if { [$feed getName] eq $region_net || ![regexp {^BUF} [[$driver getMaster] getName]] } {
      break
    }
    set feed [[$driver findITerm A] getNet]
  }

  set name [string map {. _ / _} $macro_name]_clock
  set buffer [odb::dbInst_create $block [lindex $buffer_masters 0] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  set series [odb::dbInst_create $block [lindex $series_masters 1] ${name}_delay_buffer]
  set series_output [odb::dbNet_create $block ${name}_delay]
  $series_output setSigType CLOCK
  [$series findITerm Y] connect $series_output
  foreach gate_name $gate_names {
    set gate [$block findInst $gate_name]
    [$gate findITerm CLK] connect $output
    # The port gates drive the SRAM's clock pins straight, so they take the
    # strength of a leaf buffer
    $gate swapMaster $::sram_gate_master
  }

  regexp {^u_sram([0-7])\.} $macro_name -> lane
  dict set hangs $macro_name [list $buffer $series $feeds $lane $region_net]
}

# Levels
# The levels of a tree lie 10 to 25 ps apart at SS, and the sizes of the two
# buffers fill the steps between them. The fastest try of each feed comes
# first, and a feed where even that leaves the lead below its SS range is
# passed over. Each SRAM is judged with the others hung where the last pass
# left them, until a pass changes no choice. The others move it by a few ps
# only, so a later pass tries the chosen feed and the feeds beside it.
proc try_hang { buffer series feed master through macro } {
  $buffer swapMaster $master
  hang_on $buffer $series $feed $through
  estimate_parasitics -placement
  set arrivals [list [sram_arrival $macro slow] [sram_arrival $macro fast]]
  unhang $buffer $series
  return $arrivals
}

set chosen [dict create]
set slow_low [lindex [dict get $::sram_lead_ranges slow] 0]
for { set pass 1 } { $pass <= 4 } { incr pass } {
  set changed 0
  dict for {macro_name hang} $hangs {
    lassign $hang buffer series feeds lane region_net
    set macro [$block findInst $macro_name]
    unhang $buffer $series
    # The SRAM buffers load the region's tree, so its latest register is
    # read again with the others hung
    estimate_parasitics -placement
    set sram_floor [expr { [branch_arrival [$block findNet $region_net]] - $::env(SRAM_CLOCK_SKEW_ROOM) }]
    set partition [list [partition_first $lane slow] [partition_first $lane fast]]
    set choice ""
    set tried $feeds
    if { [dict exists $chosen $macro_name] } {
      set index [lsearch -exact $feeds [lindex [dict get $chosen $macro_name] 0]]
      set tried [lrange $feeds [expr { max(0, $index - 1) }] [expr { $index + 1 }]]
    }
    # A later pass tries the feeds beside the chosen one first, then all of
    # them, and when the others' trees have moved every feed below the SS
    # range, every try, so that the SRAM takes the nearest level
    foreach {feeds_tried pass_over} [list $tried 1 $feeds 1 $feeds 0] {
      foreach feed $feeds_tried {
        set passed_over 0
        foreach master $buffer_masters {
          foreach through $series_masters {
            set arrivals [try_hang $buffer $series $feed $master $through $macro]
            set leads [lmap first $partition arrival $arrivals { expr { $first - $arrival } }]
            if { $pass_over && $master eq [lindex $buffer_masters 0] && $through eq "" && [lindex $leads 0] < $slow_low } {
              set passed_over 1
              break
            }
            set score [sram_score $leads [lindex $arrivals 0] $sram_floor]
            if { $choice eq "" || $score > $choice_score } {
              set choice [list $feed $master $through]
              set choice_score $score
              set choice_leads $leads
              set choice_arrival [lindex $arrivals 0]
            }
          }
          if { $passed_over } {
            break
          }
        }
      }
      if { $choice ne "" } {
        break
      }
    }
    if { $choice eq "" } {
      utl::error FLW 957 "no level of $region_net clocks $macro_name within its lead range at SS"
    }
    lassign $choice feed master through
    $buffer swapMaster $master
    hang_on $buffer $series $feed $through
    if { ![dict exists $chosen $macro_name] || [dict get $chosen $macro_name] ne $choice } {
      set changed 1
    }
    dict set chosen $macro_name $choice
    set label "[$feed getName] by [$master getName]"
    if { $through ne "" } {
      append label " behind [$through getName]"
    }
    puts [format "pass %d: %s on %s, lead %.1f ps at SS and %.1f ps at FF, score %.2f, SRAM %.1f ps, floor %.1f ps" \
      $pass $macro_name $label {*}$choice_leads $choice_score $choice_arrival $sram_floor]
    if { $choice_score < 1.0 } {
      utl::warn FLW 958 "$macro_name: no try lies inside the lead ranges narrowed by the allowance"
    }
  }
  if { !$changed } {
    break
  }
}

# A second buffer that no SRAM uses goes again
dict for {macro_name hang} $hangs {
  set series [lindex $hang 1]
  if { [[$series findITerm A] getNet] eq "NULL" } {
    set series_output [[$series findITerm Y] getNet]
    odb::dbInst_destroy $series
    odb::dbNet_destroy $series_output
  }
}
