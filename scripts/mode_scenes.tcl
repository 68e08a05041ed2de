# ----------------------------------------------------------------------------
# mode_scenes.tcl  Timing checks at partition pins, both modes loaded
# ----------------------------------------------------------------------------
set check_name "MODE SCENES"
source [file join [file dirname [info script]] check_session.tcl]

if {[catch {
    set corner   [setting CHECK_CORNER]
    set sdc      [setting CHECK_SDC]
    set libs     [setting CHECK_LIBS]
    set netlists [setting CHECK_NETLISTS]
    set level    [setting CHECK_LEVEL]
    set spef     [setting CHECK_SPEF]
    set groups   [setting CHECK_PIN_GROUPS]
    set expected [setting CHECK_EXPECT none]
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
} message]} {
    fail_run "cannot read the design: $message"
}

# Both modes in one session, as the layout flow loads them
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [expr {$corner eq "FF" ? "fast" : "slow"}]
foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    if {[catch {read_sdc -mode $mode $sdc} message]} {
        fail_run "cannot read $sdc in $mode mode: $message"
    }
    define_scene ${mode}_scene -mode $mode -liberty $libs
    set_mode $mode
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
}
unset ::SIGNOFF_MODE
set_mode func
read_spef $spef

# Results start after a blank line, where the make recipes print from
puts ""

# Checks per scene and pin group
set status 0
foreach {name pattern} $groups {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        fail_run "pin group $name: no pin matches $pattern"
    }
    foreach mode {func shift} {
        set ends [sta::find_timing_paths -to $pins -path_delay min -scenes ${mode}_scene \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set checked 0
        foreach end $ends {
            if {[$end is_check]} {
                incr checked
            }
        }
        set found($name,$mode) $checked
        puts [format "%-6s hold  %-12s pins %4d  checks %4d" $mode $name [llength $pins] $checked]
    }
}

# Expected hold check counts: group, mode and count, + for any
if {$expected ne "none"} {
    foreach {name mode count} $expected {
        if {![info exists found($name,$mode)]} {
            fail_run "expected checks of group $name in $mode mode, which was not timed"
        }
        if {$count eq "+" ? $found($name,$mode) == 0 : $found($name,$mode) != $count} {
            puts "FAIL $mode hold $name: $found($name,$mode) checks, expected $count"
            set status 1
        }
    }
}
puts [expr {$status ? "MODE SCENES FAIL" : "MODE SCENES PASS"}]
exit $status
