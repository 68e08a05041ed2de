# ----------------------------------------------------------------------------
# flat_timing.tcl  Setup and hold per clock across the hierarchy
# ----------------------------------------------------------------------------
set check_name "FLAT TIMING"
source [file join [file dirname [info script]] check_session.tcl]

# A SPEF that names what the netlist lacks is only warned about, so the
# messages are caught and any net or pin left out fails the run.
proc read_parasitics {args} {
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$args} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error $message
    }
    set misses [regexp -all -line {^Warning.*(not found|unknown)} $text]
    if {$misses > 0} {
        error "[lindex $args end]: $misses names not found in the netlist"
    }
}

if {[catch {
    set level   [setting CHECK_LEVEL]
    set corner  [setting CHECK_CORNER]
    set mode    [setting CHECK_MODE func]
    set sdc     [setting CHECK_SDC]
    set libs    [setting CHECK_LIBS]
    set netlists [setting CHECK_NETLISTS]
    set spef    [setting CHECK_SPEF]
} message]} {
    fail_run $message
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
if {[catch {
    foreach lib $libs {
        read_liberty $lib
    }
    foreach netlist $netlists {
        read_verilog $netlist
    }
    link_design $level
    read_parasitics $spef
    if {$level eq "retimer"} {
        set lane_spef [setting CHECK_LANE_SPEF]
        for {set i 0} {$i < 8} {incr i} {
            read_parasitics -path u_lane$i $lane_spef
        }
    }
} message]} {
    fail_run "cannot read the design: $message"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_check_sdc $sdc $mode $corner
set_propagated_clock [all_clocks]

# Crossings inside the lanes are bounded by the lane constraints, which name the
# lane's own clocks. The same bound is set here on the top's names for them, so
# that the flat session does not time the lane's synchronizer inputs as
# synchronous paths between asynchronous clocks.
if {$level eq "retimer"} {
    set core [get_clocks core_clk]
    set links [get_clocks {rx_clk_* tx_clk_*}]
    set crossing_bound [get_property $core period]
    foreach link $links {
        set crossing_bound [expr {min($crossing_bound, [get_property $link period])}]
    }
    set_max_delay $crossing_bound -ignore_clock_latency -from $links -to $core
    set_max_delay $crossing_bound -ignore_clock_latency -from $core -to $links
    set_false_path -hold -from $links -to $core
    set_false_path -hold -from $core -to $links
}

# A lane input that reaches no register pin and no output in this mode, by
# the lane's mode proof (constant propagation of the mode's case analysis on
# the routed lane, scripts/mode_arcs.py), carries arcs of the other mode only
# in the lane's timing views. In shift mode the PHY receive and crossbar
# inputs reach only scan flops' D pins, which do not sample while scan_en is
# 1, and in func mode the scan inputs reach only SI pins, which do not sample
# while it is 0. The kit's scan flop checks D and SI in both modes, so the
# flat session leaves out the paths through those pins as the views do.
if {$level eq "retimer"} {
    if {[catch {
        set unused_file [setting CHECK_MODE_UNUSED]
        set handle [open $unused_file]
        set lines [split [read $handle] "\n"]
        close $handle
    } message]} {
        fail_run "cannot read the lane inputs unused in $mode mode: $message"
    }
    set unused_pins {}
    set unused_count 0
    foreach line $lines {
        set pin [string trim $line]
        if {$pin eq "" || [string index $pin 0] eq "#"} {
            continue
        }
        incr unused_count
        for {set i 0} {$i < 8} {incr i} {
            set found [get_pins -quiet "u_lane$i/$pin"]
            if {[llength $found] != 1} {
                fail_run "$unused_file names $pin, which u_lane$i does not have"
            }
            lappend unused_pins $found
        }
    }
    if {$unused_count > 0} {
        set_false_path -through $unused_pins
    }
    puts "$unused_count lane inputs have no timing role in $mode mode by the lane's mode proof; paths through them are not timed"
}

# ----------------------------------------------------------------------------
# Worst slack per clock
# ----------------------------------------------------------------------------
proc worst_by_group {delay} {
    set worst [dict create]
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set clock [get_property $path_end endpoint_clock]
        set name [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_property $clock full_name]}]
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack]} {
            error "slack of a $name path is not a number ($slack)"
        }
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }
    return $worst
}

# Total negative slack per clock, one path an endpoint, and its worst endpoint
proc negative_by_group {delay} {
    set total [dict create]
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
        set clock [get_property $path_end endpoint_clock]
        set name [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_property $clock full_name]}]
        set slack [get_property $path_end slack]
        if {![dict exists $total $name]} {
            dict set total $name [list 0.0 0 [get_full_name [get_property $path_end endpoint]]]
        }
        lassign [dict get $total $name] sum count endpoint
        dict set total $name [list [expr {$sum + $slack}] [incr count] $endpoint]
    }
    return $total
}

if {[catch {
    set setup [worst_by_group max]
    set hold [worst_by_group min]
    set setup_negative [negative_by_group max]
    set hold_negative [negative_by_group min]
} message]} {
    fail_run "cannot time the design: $message"
}

set failures 0
puts ""
puts "Flat timing of $level at $corner, $mode mode, propagated clocks (ps)"
puts [format "%-14s %10s %10s %10s %10s  %s" clock "setup WNS" "setup TNS" "hold WNS" "hold TNS" result]
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_property $clock full_name]
}
foreach clock [lsort $clocks] {
    set text {}
    foreach figure [list $setup $hold] negative [list $setup_negative $hold_negative] {
        if {[dict exists $figure $clock]} {
            lappend text [format %10.1f [dict get $figure $clock]]
        } else {
            lappend text [format %10s -]
        }
        if {[dict exists $negative $clock]} {
            lappend text [format %10.1f [lindex [dict get $negative $clock] 0]]
        } else {
            lappend text [format %10.1f 0.0]
        }
    }
    set result pass
    foreach figure [list $setup $hold] {
        if {[dict exists $figure $clock] && [dict get $figure $clock] < 0.0} {
            set result FAIL
        }
    }
    if {![dict exists $setup $clock] && ![dict exists $hold $clock]} {
        set result "FAIL  no timed path"
    }
    if {$result ne "pass"} {
        incr failures
    }
    puts [format "%-14s %s %s %s %s  %s" $clock {*}$text $result]
    foreach check {setup hold} negative [list $setup_negative $hold_negative] {
        if {[dict exists $negative $clock]} {
            lassign [dict get $negative $clock] sum count endpoint
            puts "  $check: $count endpoints below zero, worst at $endpoint"
        }
    }
}
foreach figure [list $setup $hold] {
    if {[dict exists $figure unclocked]} {
        puts "  FAIL  paths that end on no clock: worst slack [dict get $figure unclocked]"
        incr failures
    }
}

puts ""
if {$failures > 0} {
    puts "FLAT TIMING $corner $mode: FAIL ($failures misses)"
    exit 1
}
puts "FLAT TIMING $corner $mode: PASS"
exit 0
