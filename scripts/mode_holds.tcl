# ----------------------------------------------------------------------------
# mode_holds.tcl  Timing checks at partition pins in one mode
# ----------------------------------------------------------------------------
set check_name "MODE HOLDS"
source [file join [file dirname [info script]] check_session.tcl]

if {[catch {
    set corner   [setting CHECK_CORNER]
    set mode     [setting CHECK_MODE]
    set sdc      [setting CHECK_SDC]
    set libs     [setting CHECK_LIBS]
    set netlists [setting CHECK_NETLISTS]
    set level    [setting CHECK_LEVEL]
    set spef     [setting CHECK_SPEF]
    set groups   [setting CHECK_PIN_GROUPS]
    set block     [setting CHECK_BLOCK]
    set expected  [setting CHECK_EXPECT none]
    set cond_defaults [setting CHECK_COND_DEFAULTS 1]
} message]} {
    fail_run $message
}

# Design
if {[catch {
    foreach lib $libs {
        read_liberty $lib
    }
    foreach netlist $netlists {
        read_verilog $netlist
    }
    link_design $level
    read_spef $spef
} message]} {
    fail_run "cannot read the design: $message"
}

# Arcs without a condition beside conditional ones (the timer's default is on)
set sta_cond_default_arcs_enabled $cond_defaults
read_check_sdc $sdc $mode $corner
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
# Results start after a blank line, where the make recipes print from
puts ""
puts "mode $mode corner $corner cond_default_arcs [expr {$sta_cond_default_arcs_enabled ? "on" : "off"}]"

# Checks and worst slack per pin group
# Every pin of a group must exist, so a renamed pin fails the run.
set status 0
foreach {name pattern} $groups {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        fail_run "pin group $name: no pin matches $pattern"
    }
    foreach side {min max} {
        set ends [sta::find_timing_paths -to $pins -path_delay $side -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint]
        set checked 0
        set worst ""
        foreach end $ends {
            if {![$end is_check]} {
                continue
            }
            incr checked
            set slack [$end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        set found($name,$side) $checked
        set shown [expr {$worst eq "" ? "-" : [format %.1f [expr {$worst * 1e12}]]}]
        puts [format "%-6s %-5s %-12s pins %4d  checks %4d  worst %s ps" \
                $mode [expr {$side eq "min" ? "hold" : "setup"}] $name [llength $pins] $checked $shown]
    }
}

# Disabled arcs of the block's instances, by role and reason
set disabled [dict create]
foreach edge [sta::disabled_edges_sorted] {
    set from [$edge from_pin]
    set instance [sta::get_full_name [$from instance]]
    if {[get_property [$from instance] ref_name] ne $block} {
        continue
    }
    set reason {}
    foreach flag {constraint constant cond_default loop preset_clear} {
        if {[$edge is_disabled_$flag]} {
            lappend reason $flag
        }
    }
    # Not every timer names the constant pins behind a disabled edge
    if {[$edge is_disabled_constant] && ![catch {$edge disabled_constant_pins} constants]} {
        set by [lmap pin $constants {string map [list $instance/ {}] [sta::get_full_name $pin]}]
        lappend reason "by [join [lsort -unique $by] ,]"
    }
    dict incr disabled "[$edge role] [join $reason { }]"
}
dict for {kind count} $disabled {
    puts [format "%-6s disabled %-40s %5d" $mode $kind $count]
}
# Expected check counts: group, side (hold or setup) and count, + for any
if {$expected ne "none"} {
    foreach {name side count} $expected {
        set key $name,[expr {$side eq "hold" ? "min" : "max"}]
        if {![info exists found($key)]} {
            fail_run "expected $side checks of group $name, which was not timed"
        }
        if {$count eq "+" ? $found($key) == 0 : $found($key) != $count} {
            puts "FAIL $mode $side $name: $found($key) checks, expected $count"
            set status 1
        }
    }
}
puts [expr {$status ? "MODE HOLDS FAIL" : "MODE HOLDS PASS"}]
exit $status
