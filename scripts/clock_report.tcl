# ----------------------------------------------------------------------------
# clock_report.tcl  Clock insertion, skew and gate enable slack per region
# ----------------------------------------------------------------------------
set check_name "CLOCK REPORT"
source [file join [file dirname [info script]] check_session.tcl]

if {[catch {
    set level  [setting CHECK_LEVEL]
    set corner [setting CHECK_CORNER]
    set mode   [setting CHECK_MODE func]
    set sdc    [setting CHECK_SDC]
    set libs   [setting CHECK_LIBS]
} message]} {
    fail_run $message
}

# Limits in ps, from the specification's clock targets
set limit_insertion   595.0
set limit_block_skew  100.0
set limit_region_skew  80.0
set limit_port_insertion 350.0
set limit_port_skew    80.0

# SRAM clock lead over its partition's earliest register, by corner
set limit_sram_lead [dict create SS {30.0 60.0} FF {22.0 40.0}]

set lane_count [expr {$level eq "retimer" ? 8 : 0}]
set regions [list free]
for {set i 0} {$i < $lane_count} {incr i} {
    lappend regions lane$i
}
if {$level eq "retimer"} {
    lappend regions down up
} elseif {$level eq "lane"} {
    set regions [list lane]
} else {
    fail_run "CHECK_LEVEL must be lane or retimer, not $level"
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
if {[catch {
    foreach lib $libs {
        read_liberty $lib
    }

    if {([info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne "") ||
        ([info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "")} {
        # Before routing: the clock tree database, with wires estimated from placement
        if {[info commands read_def] eq ""} {
            error "a layout needs the OpenROAD shell, and this is plain OpenSTA"
        }
        if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
            read_db $::env(CHECK_DB)
        } else {
            foreach lef [setting CHECK_LEFS] {
                read_lef $lef
            }
            read_def $::env(CHECK_DEF)
        }
        source [setting CHECK_RC_SETUP]
        if {[info exists ::env(CHECK_CLOCK_LAYER)] && $::env(CHECK_CLOCK_LAYER) ne ""} {
            set_wire_rc -clock -layer $::env(CHECK_CLOCK_LAYER)
        }
        set parasitics estimated
    } else {
        foreach netlist [setting CHECK_NETLISTS] {
            read_verilog $netlist
        }
        link_design $level
        read_spef [setting CHECK_SPEF]
        for {set i 0} {$i < $lane_count} {incr i} {
            read_spef -path u_lane$i [setting CHECK_LANE_SPEF]
        }
        set parasitics extracted
    }
} message]} {
    fail_run "cannot read the design: $message"
}

# Partitions read as views
# A partition's core_clk pin then stands for its registers, which lie the
# view's register insertion (sinks, earliest, mean, latest) behind it, grown
# by the slew at the pin as the view's clock tree path arc gives it.
source [file join [file dirname [info script]] view_insertion.tcl]
set partition_views 0
if {[info exists ::env(CHECK_LANE_INSERTION)] && $::env(CHECK_LANE_INSERTION) ne ""} {
    if {[catch {
        set handle [open $::env(CHECK_LANE_INSERTION)]
        set lane_insertion {}
        while {[gets $handle line] >= 0} {
            if {![string match "#*" $line] && [llength $line] == 4} {
                set lane_insertion $line
            }
        }
        close $handle
        if {[llength $lane_insertion] != 4} {
            error "no line of sinks, earliest, mean and latest"
        }
        lassign $lane_insertion lane_sinks lane_earliest lane_mean lane_latest
        if {$lane_sinks < 3} {
            error "$lane_sinks registers"
        }
        set lane_tree_table [view_tree_table [setting CHECK_LANE_VIEW] core_clk]
    } message]} {
        fail_run "cannot read $::env(CHECK_LANE_INSERTION): $message"
    }
    set partition_views 1
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_check_sdc $sdc $mode $corner
if {[info exists parasitics] && $parasitics eq "estimated"} {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Pin arrivals read before the first full timing update crash the timer
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Clock network tracing
# ----------------------------------------------------------------------------
proc number {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "$what has no usable value ($value)"
    }
    return $value
}

proc port_net {name} {
    set pin [[sta::top_instance] find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no port $name"
    }
    return [list $pin [[$pin term] net]]
}

proc lane_of {pin} {
    if {[regexp {^u_lane([0-7])/} [get_full_name $pin] -> lane]} {
        return $lane
    }
    return ""
}

# Walks a clock net through buffers, inverters and clock gates. Returns the
# sinks as {pin region parity}, the gates as {region instance}, and for each
# lane the pin that drives its partition pin. A gate named u_cg_* on the
# trunk opens its own region; any other gate stays in the region it is in.
# Sinks that reach no regional gate form the free (ungated) branch.
proc trace_clock {root_pin root_net root_region} {
    set sinks {}
    set gates {}
    set entries [dict create]
    set others {}
    set nets {}
    set queue [list [list $root_net $root_pin $root_region 0]]
    set seen [dict create]

    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net driver region parity
        # Dummy loads that the tree builder adds drive nothing
        if {$net eq "NULL"} {
            continue
        }
        set key [get_full_name $net]
        if {[dict exists $seen $key]} {
            continue
        }
        dict set seen $key 1
        lappend nets $net

        set driver_lane [lane_of $driver]
        foreach load [sta::net_load_pins $net] {
            if {[$load is_top_level_port]} {
                lappend others [get_full_name $load]
                continue
            }
            set lane [lane_of $load]
            if {$lane ne "" && $lane ne $driver_lane && ![dict exists $entries $lane]} {
                dict set entries $lane [list $driver $parity]
            }

            set instance [$load instance]
            set cell [$instance liberty_cell]
            if {$cell eq "NULL" || $cell eq ""} {
                lappend others [get_full_name $load]
                continue
            }
            set cell_name [$cell name]
            set port_name [$load port_name]

            if {[string match ICG* $cell_name]} {
                if {$port_name ne "CLK"} {
                    lappend others [get_full_name $load]
                    continue
                }
                set name [get_full_name $instance]
                set next $region
                if {$region eq "free" && [regexp {u_cg_(lane[0-7]|down|up)\M} $name -> gate_region]} {
                    set next $gate_region
                }
                lappend gates [list $next $instance]
                set output [$instance find_pin GCLK]
                lappend queue [list [$output net] $output $next $parity]
            } elseif {[$cell is_buffer] || [$cell is_inverter]} {
                set next_parity [expr {[$cell is_inverter] ? 1 - $parity : $parity}]
                foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
                    lappend queue [list [$pin net] $pin $region $next_parity]
                }
            } elseif {[get_property $load is_register_clock] || [get_property $load is_clock]} {
                lappend sinks [list $load $region $parity]
            } else {
                lappend others [get_full_name $load]
            }
        }
    }
    return [list $sinks $gates $entries $others $nets]
}

# Arrival of the edge at a driver that becomes a rising edge at the sink. A
# port counts from its clock edge, because the timer has no arrival for it.
proc edge_arrival {pin driver_parity sink_parity} {
    if {[$pin is_top_level_port]} {
        return 0.0
    }
    set edge [expr {$driver_parity == $sink_parity ? "rise" : "fall"}]
    return [number [get_property $pin arrival_max_$edge] "arrival at [get_full_name $pin]"]
}

proc unannotated {nets} {
    set missing {}
    foreach net $nets {
        set highest [$net highest_connected_net]
        if {[$net wire_capacitance [sta::cmd_scene] max] <= 0.0
            && [$highest wire_capacitance [sta::cmd_scene] max] <= 0.0} {
            lappend missing [get_full_name $net]
        }
    }
    return $missing
}

set failures 0
set report {}
set section_rows [dict create]

proc judge {value limit} {
    if {$value <= $limit} {
        return pass
    }
    incr ::failures
    return FAIL
}

# A report line, kept for the report file as well
proc say {line} {
    lappend ::report $line
    puts $line
}

proc row {section line} {
    dict incr ::section_rows $section
    say $line
}

# SRAM clock pins count as sinks, as the insertion target names them
proc memory_sink {pin} {
    set cell [[$pin instance] liberty_cell]
    return [expr {$cell ne "NULL" && [get_property $cell is_memory] ? 1 : 0}]
}

set core_format "%-8s %7s %6s %9s %9s %9s %8s %8s %8s  %s"
set branch_format "%-8s %7s %9s %9s %9s"
set port_format "%-8s %-10s %7s %9s %9s %8s %8s %8s  %s"

# One core_clk row: insertion and skew of a set of sinks against its limits,
# with the earliest and latest sink named on a miss
proc arrival_row {name values macros named skew_limit} {
    set values [lsort -real $values]
    set earliest [lindex $values 0]
    set latest [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$latest - $earliest}]
    set skew_result [judge $skew $skew_limit]
    set insertion_result [judge $latest $::limit_insertion]
    set result [expr {$skew_result eq "pass" && $insertion_result eq "pass" ? "pass" : "FAIL"}]
    row core_clk [format $::core_format $name [llength $values] $macros [format %.1f $earliest] \
        [format %.1f $latest] [format %.1f $mean] [format %.1f $skew] [format %.0f $skew_limit] \
        [format %.0f $::limit_insertion] $result]
    if {$result ne "pass"} {
        set ends [lsort -real -index 0 $named]
        say "  earliest [lindex $ends 0 1], latest [lindex $ends end 1]"
    }
}


set views_note [expr {$partition_views ? ", partitions as views" : ""}]
say "CLOCK REPORT $level $corner, $mode mode, $parasitics parasitics$views_note, propagated clocks, times in ps"

# ----------------------------------------------------------------------------
# core_clk by region
# ----------------------------------------------------------------------------
if {[catch {
    lassign [port_net core_clk] core_pin core_net
    set root_region [expr {$level eq "lane" ? "lane" : "free"}]
    lassign [trace_clock $core_pin $core_net $root_region] sinks gates entries others nets
    set core_ref [edge_arrival $core_pin 0 0]

    foreach region $regions {
        set arrivals($region) {}
        set registers($region) {}
        set named($region) {}
        set macros($region) 0
    }
    foreach sink $sinks {
        lassign $sink pin region parity
        set arrival [expr {[edge_arrival $pin 0 0] - $core_ref}]
        set name [get_full_name $pin]
        if {[regexp {^u_lane[0-7]/core_clk$} $name]} {
            if {!$partition_views} {
                error "$name is a partition pin, and no view insertion was given (CHECK_LANE_INSERTION)"
            }
            # The view's registers: the earliest, the latest, and the rest at
            # the value that keeps the view's mean
            set arrival [expr {$arrival + [view_slew_growth $lane_tree_table [get_property $pin slew_max_rise]]}]
            set rest [expr {($lane_sinks * $lane_mean - $lane_earliest - $lane_latest) / ($lane_sinks - 2)}]
            set earliest [expr {$arrival + $lane_earliest}]
            set latest [expr {$arrival + $lane_latest}]
            lappend arrivals($region) $earliest $latest {*}[lrepeat [expr {$lane_sinks - 2}] [expr {$arrival + $rest}]]
            lappend named($region) [list $earliest "$name (view, earliest)"] [list $latest "$name (view, latest)"]
            continue
        }
        lappend arrivals($region) $arrival
        lappend named($region) [list $arrival $name]
        if {[memory_sink $pin]} {
            incr macros($region)
        } else {
            lappend registers($region) $arrival
        }
    }
    set missing [unannotated $nets]
} message]} {
    fail_run "core_clk: $message\n$::errorInfo"
}

say ""
say "core_clk at $corner from the block pin: insertion and skew by region"
say [format $core_format region sinks sram earliest latest mean skew "skew lim" "ins lim" result]
set all_arrivals {}
set all_named {}
set all_macros 0
foreach region $regions {
    set values $arrivals($region)
    if {[llength $values] == 0} {
        row core_clk [format $core_format $region 0 0 - - - - [format %.0f $limit_region_skew] \
            [format %.0f $limit_insertion] "FAIL  no sinks found"]
        incr failures
        continue
    }
    arrival_row $region $values $macros($region) $named($region) $limit_region_skew
    set all_arrivals [concat $all_arrivals $values]
    set all_named [concat $all_named $named($region)]
    incr all_macros $macros($region)
}
if {[llength $all_arrivals] > 0} {
    arrival_row block $all_arrivals $all_macros $all_named $limit_block_skew
}
if {[llength $others] > 0} {
    say "  [llength $others] clock loads that are neither sinks nor tree cells, first: [lrange $others 0 2]"
}
if {$parasitics eq "extracted" && [llength $missing] > 0} {
    say "  FAIL  [llength $missing] clock nets carry no parasitics, first: [lrange $missing 0 2]"
    incr failures
}

# Free branch against the halves
# At FF, where hold binds, the mean arrival of the ungated registers must lie
# within the span of the two halves' registers. A free branch clocked ahead
# of the halves needs hold delay on every scan hop from it into a half, and
# one clocked after them on every hop back. Other corners only report it,
# since the branch's wires scale apart from the halves' gates between the
# corners, and the block skew limit holds it there.
if {$level eq "retimer"} {
    say ""
    say "Free branch against the buffer halves' registers at $corner, SRAM pins apart"
    say [format $branch_format branch registers earliest latest mean]
    set spread {}
    foreach region {free down up} {
        set values $registers($region)
        if {[llength $values] == 0} {
            row free [format "%-8s  FAIL  no registers found" $region]
            incr failures
            continue
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean($region) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        row free [format $branch_format $region [llength $values] [format %.1f $low] [format %.1f $high] \
            [format %.1f $mean($region)]]
        if {$region eq "free"} {
            set free_low $low
            set free_high $high
        } else {
            lappend spread $low $high
        }
    }
    if {[info exists free_low] && [llength $spread] == 4} {
        set halves_low [tcl::mathfunc::min {*}$spread]
        set halves_high [tcl::mathfunc::max {*}$spread]
        set within [expr {$mean(free) >= $halves_low && $mean(free) <= $halves_high}]
        if {$corner ne "FF"} {
            set result [expr {$within ? "within" : "outside"}]
        } elseif {$within} {
            set result pass
        } else {
            set result FAIL
            incr failures
        }
        row free [format "free within halves: mean %.1f in %.1f to %.1f, mean %+.1f and %+.1f over down and up, ends %+.1f and %+.1f over theirs  %s" \
            $mean(free) $halves_low $halves_high [expr {$mean(free) - $mean(down)}] [expr {$mean(free) - $mean(up)}] \
            [expr {$free_low - $halves_low}] [expr {$free_high - $halves_high}] $result]
    }
}

# SRAM lead
# Each SRAM against the earliest register of its own partition, which
# launches its write data. A positive lead clocks the SRAM first. The lead
# must lie within the specification's range at SS and FF, and other corners
# only report it.
if {$level eq "retimer"} {
    if {[dict exists $limit_sram_lead $corner]} {
        lassign [dict get $limit_sram_lead $corner] lead_low lead_high
        set lead_range [format "%.0f to %.0f" $lead_low $lead_high]
    } else {
        set lead_range -
    }
    say ""
    say "SRAM clock lead over its partition's earliest register at $corner"
    say [format "%-9s %-8s %9s %9s %9s %10s  %s" sram lane sram partition lead range result]
    for {set lane 0} {$lane < 8} {incr lane} {
        set sram_arrival {}
        foreach entry [concat $named(down) $named(up)] {
            if {[string match "u_sram$lane.u_macro/*" [lindex $entry 1]]} {
                lappend sram_arrival [lindex $entry 0]
            }
        }
        if {[llength $sram_arrival] != 2 || [llength $arrivals(lane$lane)] == 0} {
            row sram_lead [format "%-9s %-8s  FAIL  SRAM clock pins or partition registers not found" u_sram$lane u_lane$lane]
            incr failures
            continue
        }
        set sram_latest [tcl::mathfunc::max {*}$sram_arrival]
        set partition_earliest [tcl::mathfunc::min {*}$arrivals(lane$lane)]
        set lead [expr {$partition_earliest - $sram_latest}]
        if {$lead_range eq "-"} {
            set result report
        } elseif {$lead >= $lead_low && $lead <= $lead_high} {
            set result pass
        } else {
            set result FAIL
            incr failures
        }
        row sram_lead [format "%-9s %-8s %9.1f %9.1f %9.1f %10s  %s" u_sram$lane u_lane$lane $sram_latest \
            $partition_earliest $lead $lead_range $result]
    }
}

# ----------------------------------------------------------------------------
# Regional gate enables
# ----------------------------------------------------------------------------
if {$level eq "retimer"} {
    say ""
    say "Regional gate enables at $corner: setup and hold slack with propagated clocks"
    say [format "%-11s %-36s %9s %9s  %s" gate cell setup hold result]
    foreach region [lrange $regions 1 end] {
        set found {}
        foreach gate $gates {
            if {[lindex $gate 0] eq $region && [regexp {^u_cg_(lane[0-7]|down|up)\.} [get_full_name [lindex $gate 1]]]} {
                lappend found [lindex $gate 1]
            }
        }
        if {[llength $found] != 1} {
            row gates [format "%-11s %-36s %9s %9s  FAIL  %d gates found on the trunk" u_cg_$region - - - [llength $found]]
            incr failures
            continue
        }
        set instance [lindex $found 0]
        set enable [$instance find_pin ENA]
        if {[catch {
            set setup [number [get_property $enable slack_max] "setup slack of [get_full_name $enable]"]
            set hold [number [get_property $enable slack_min] "hold slack of [get_full_name $enable]"]
        } message]} {
            row gates [format "%-11s %-36s %9s %9s  FAIL  %s" u_cg_$region [get_full_name $instance] - - $message]
            incr failures
            continue
        }
        set setup_result [judge [expr {-$setup}] 0.0]
        set hold_result [judge [expr {-$hold}] 0.0]
        set result [expr {$setup_result eq "pass" && $hold_result eq "pass" ? "pass" : "FAIL"}]
        row gates [format "%-11s %-36s %9.1f %9.1f  %s" u_cg_$region [get_full_name $instance] $setup $hold $result]
    }
}

# SRAM port gates
# Each SRAM port's gate below its region's gate, judged like the regional
# gates. Eight SRAMs have two each.
if {$level eq "retimer"} {
    say ""
    say "SRAM port gate enables at $corner: setup and hold slack with propagated clocks"
    say [format "%-11s %-36s %9s %9s  %s" region cell setup hold result]
    set port_gates 0
    foreach gate $gates {
        lassign $gate region instance
        if {![regexp {^u_sram[0-7]\.u_cg_(read|write)\.} [get_full_name $instance]]} {
            continue
        }
        incr port_gates
        set enable [$instance find_pin ENA]
        if {[catch {
            set setup [number [get_property $enable slack_max] "setup slack of [get_full_name $enable]"]
            set hold [number [get_property $enable slack_min] "hold slack of [get_full_name $enable]"]
        } message]} {
            row gates [format "%-11s %-36s %9s %9s  FAIL  %s" $region [get_full_name $instance] - - $message]
            incr failures
            continue
        }
        set result [expr {[judge [expr {-$setup}] 0.0] eq "pass" && [judge [expr {-$hold}] 0.0] eq "pass" ? "pass" : "FAIL"}]
        row gates [format "%-11s %-36s %9.1f %9.1f  %s" $region [get_full_name $instance] $setup $hold $result]
    }
    if {$port_gates != 16} {
        row gates [format "%-11s %-36s %9s %9s  FAIL  %d SRAM port gates found, not 16" - - - - $port_gates]
        incr failures
    }
}

# ----------------------------------------------------------------------------
# rx_clk and tx_clk
# ----------------------------------------------------------------------------
# Inside a lane each root counts from the partition pin, taken at the output
# that drives it, so the top's wire to the pin is included. The top's own
# transmit registers count from the block pin. With the partitions as views
# only the top's part is seen, from the block pin to each partition pin.
if {$level eq "retimer"} {
    set roots {}
    for {set i 0} {$i < 8} {incr i} {
        lappend roots "rx_clk\[$i\]"
    }
    lappend roots tx_clk_a tx_clk_b
} else {
    set roots [list rx_clk tx_clk]
}

say ""
if {$partition_views} {
    say "rx_clk and tx_clk at $corner from the block pin to the partition pins: insertion and skew"
} else {
    say "rx_clk and tx_clk at $corner from the partition pin: insertion and skew"
}
say [format $port_format lane root sinks earliest latest skew "skew lim" "ins lim" result]
foreach root $roots {
    if {[catch {
        lassign [port_net $root] root_pin root_net
        lassign [trace_clock $root_pin $root_net lane] sinks gates entries others nets
        set by_lane [dict create]
        foreach sink $sinks {
            lassign $sink pin region parity
            set lane [lane_of $pin]
            if {$level eq "lane"} {
                set lane lane
                set reference [edge_arrival $root_pin 0 $parity]
            } elseif {$lane eq ""} {
                set lane top
                set reference [edge_arrival $root_pin 0 $parity]
            } elseif {$partition_views} {
                set reference [edge_arrival $root_pin 0 $parity]
                set lane u_lane$lane
            } else {
                lassign [dict get $entries $lane] driver driver_parity
                set reference [edge_arrival $driver $driver_parity $parity]
                set lane u_lane$lane
            }
            dict lappend by_lane $lane [expr {[edge_arrival $pin 0 0] - $reference}]
        }
    } message]} {
        row ports [format $port_format - $root - - - - [format %.0f $limit_port_skew] \
            [format %.0f $limit_port_insertion] "FAIL  $message"]
        incr failures
        continue
    }
    if {![dict exists $by_lane lane] && [llength [lsearch -all -glob [dict keys $by_lane] u_lane*]] == 0} {
        row ports [format $port_format - $root 0 - - - [format %.0f $limit_port_skew] \
            [format %.0f $limit_port_insertion] "FAIL  no sinks inside a lane"]
        incr failures
        continue
    }
    foreach lane [lsort [dict keys $by_lane]] {
        set values [lsort -real [dict get $by_lane $lane]]
        set earliest [lindex $values 0]
        set latest [lindex $values end]
        set skew [expr {$latest - $earliest}]
        set skew_result [judge $skew $limit_port_skew]
        set insertion_result [judge $latest $limit_port_insertion]
        set result [expr {$skew_result eq "pass" && $insertion_result eq "pass" ? "pass" : "FAIL"}]
        row ports [format $port_format $lane $root [llength $values] [format %.1f $earliest] \
            [format %.1f $latest] [format %.1f $skew] [format %.0f $limit_port_skew] \
            [format %.0f $limit_port_insertion] $result]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# Every section must have rows, so a section that a fault skipped fails
set sections [expr {$level eq "retimer" ? {core_clk free sram_lead gates ports} : {core_clk ports}}]
foreach section $sections {
    if {![dict exists $section_rows $section]} {
        say "  FAIL  section $section has no rows"
        incr failures
    }
}

say ""
if {$failures > 0} {
    say "CLOCK REPORT $level $corner: FAIL ($failures misses)"
} else {
    say "CLOCK REPORT $level $corner: PASS"
}
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set handle [open $::env(CHECK_REPORT) w]
    puts $handle [join $report \n]
    close $handle
}
exit [expr {$failures > 0 ? 1 : 0}]
