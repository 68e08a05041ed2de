# ----------------------------------------------------------------------------
# mode_graph.tcl  Hold checks from partition inputs against the mode proof
# ----------------------------------------------------------------------------
set check_name "MODE GRAPH"
source [file join [file dirname [info script]] check_session.tcl]

if {[catch {
    set corner   [setting CHECK_CORNER]
    set mode     [setting CHECK_MODE]
    set sdc      [setting CHECK_SDC]
    set libs     [setting CHECK_LIBS]
    set netlists [setting CHECK_NETLISTS]
    set level    [setting CHECK_LEVEL]
    set spef     [setting CHECK_SPEF]
    set holds    [setting CHECK_HOLDS]
} message]} {
    fail_run $message
}

# Each input's hold arcs by mode: pin, clock, func, shift
if {[catch {
    set handle [open $holds]
    set rows [split [string trim [read $handle]] \n]
    close $handle
} message]} {
    fail_run "cannot read $holds: $message"
}
set column [dict get {func 2 shift 3} $mode]
if {[llength $rows] == 0} {
    fail_run "$holds holds no arc"
}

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

# The kit's flops check D only under a condition on SE and SI, beside a
# default arc that would keep the check in every mode.
set sta_cond_default_arcs_enabled 0
read_check_sdc $sdc $mode $corner
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# A data pin whose hold checks are all default arcs, which are off here, so
# that no condition decided them
proc dropped_check {pin} {
    set defaults 0
    set decided 0
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ne "hold"} {
                continue
            }
            if {[$edge is_disabled_cond_default]} {
                incr defaults
            } else {
                incr decided
            }
        }
        $edges finish
    }
    expr {$defaults > 0 && $decided == 0}
}

# Results start after a blank line, where the make recipes print from
puts ""

# Hold checks from each input bit of the proof. An input that reaches only
# dropped checks cannot show that a check is absent, and keeps its arc
# where the proof gives one.
set status 0
set agreed 0
set undecided {}
foreach row $rows {
    set fields [split $row \t]
    if {[llength $fields] != 4} {
        fail_run "$holds: unreadable line '$row'"
    }
    lassign $fields pin clock
    set proved [lindex $fields $column]
    set port [get_ports -quiet $pin]
    if {[llength $port] != 1} {
        fail_run "no port $pin"
    }
    set checked 0
    set hidden 0
    foreach end [sta::find_timing_paths -from $port -path_delay min -unconstrained -group_path_count 100000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$end is_check]} {
            if {[sta::get_full_name [$end target_clk]] eq $clock} {
                incr checked
            }
        } elseif {[$end is_unconstrained]} {
            if {[dropped_check [$end pin]]} {
                incr hidden
            }
        }
    }
    if {$checked == 0 && $hidden > 0 && !$proved} {
        puts "FAIL $mode $pin: reaches only checks that default arcs hide, the proof gives none"
        set status 1
    } elseif {$checked == 0 && $hidden > 0} {
        lappend undecided $pin
    } elseif {($checked > 0) != $proved} {
        puts "FAIL $mode $pin: $checked hold checks of $clock, the proof gives [expr {$proved ? {some} : {none}}]"
        set status 1
    } else {
        incr agreed
    }
}
puts "$mode: $agreed of [llength $rows] inputs agree with the proof, [llength $undecided] reach only dropped checks ([join $undecided { }])"
puts [expr {$status ? "MODE GRAPH FAIL" : "MODE GRAPH PASS"}]
exit $status
