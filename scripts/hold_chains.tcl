# ----------------------------------------------------------------------------
# hold_chains.tcl  Hold buffer chains and their ends' slack
# ----------------------------------------------------------------------------
set check_name "HOLD CHAINS"
source [file join [file dirname [info script]] check_session.tcl]

if {[catch {
    set level   [setting CHECK_LEVEL retimer]
    set corner  [setting CHECK_CORNER]
    set mode    [setting CHECK_MODE]
    set sdc     [setting CHECK_SDC]
    set libs    [setting CHECK_LIBS]
    set netlist [setting CHECK_NETLIST]
    set spef    [setting CHECK_SPEF]
    set output  [setting CHECK_OUT]
} message]} {
    fail_run $message
}

# ----------------------------------------------------------------------------
# Netlist, with the lanes as views at the top
# ----------------------------------------------------------------------------
# A SPEF net that the netlist lacks is only warned about, so the messages are
# caught and any name left out fails the run.
if {[catch {
    foreach lib $libs {
        read_liberty $lib
    }
    if {$level eq "retimer"} {
        read_liberty [setting CHECK_LANE_VIEW]
    }
    read_verilog $netlist
    link_design $level
    sta::redirect_string_begin
    set failed [catch {read_spef $spef} spef_message]
    set spef_text [sta::redirect_string_end]
    if {$failed} {
        error $spef_message
    }
    set misses [regexp -all -line {^Warning.*(not found|unknown)} $spef_text]
    if {$misses > 0} {
        error "$spef: $misses names not found in the netlist"
    }
} message]} {
    fail_run "cannot read $level: $message"
}

read_check_sdc $sdc $mode $corner
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
proc is_hold {instance} {
    regexp {^hold[0-9]+$} [get_full_name $instance]
}

proc pin_of {instance direction} {
    set pins [get_pins -of_objects $instance -filter "direction == $direction"]
    if {[llength $pins] != 1} {
        error "[get_full_name $instance] has [llength $pins] $direction pins"
    }
    return [lindex $pins 0]
}

# Driver and loads of a net, each as a kind (pin or port) and the object
proc net_driver {net} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return [list pin $pin]
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
        return [list port $port]
    }
    error "net [get_full_name $net] has no driver"
}

proc net_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend loads [list pin $pin]
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        lappend loads [list port $port]
    }
    return $loads
}

set holds {}
foreach instance [get_cells -quiet hold*] {
    if {[is_hold $instance]} {
        lappend holds $instance
    }
}
if {[llength $holds] == 0} {
    fail_run "$netlist holds no hold buffer"
}

# A chain starts on a net whose driver is no hold buffer. Each end is a load
# of a hold buffer's output that is not a hold buffer, and keeps the first
# buffer of its branch, from which its delay is measured.
set roots [dict create]
foreach instance $holds {
    set net [get_nets -of_objects [pin_of $instance input]]
    lassign [net_driver $net] kind driver
    if {$kind eq "port" || ![is_hold [get_cells -of_objects $driver]]} {
        dict lappend roots [get_full_name $net] $instance
    }
}

set chains {}
set seen 0
foreach root [dict keys $roots] {
    set buffers 0
    set ends {}
    set queue {}
    foreach first [dict get $roots $root] {
        lappend queue [list $first $first 1]
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item instance first depth
        incr buffers
        foreach load [net_loads [get_nets -of_objects [pin_of $instance output]]] {
            lassign $load kind pin
            if {$kind eq "pin" && [is_hold [get_cells -of_objects $pin]]} {
                lappend queue [list [get_cells -of_objects $pin] $first [expr {$depth + 1}]]
            } else {
                lappend ends [list $kind $pin $first $depth]
            }
        }
    }
    incr seen $buffers
    lappend chains [list $root $buffers $ends]
}
if {$seen != [llength $holds]} {
    fail_run "chains reach $seen of [llength $holds] hold buffers"
}

# ----------------------------------------------------------------------------
# Slack at each end
# ----------------------------------------------------------------------------
# The chain's delay is read on the end's worst hold path, from the first
# buffer's input to the end. Slack without the chain subtracts that delay and
# leaves the root's load and wire as they are, so it is an estimate.
proc point_arrival {points pin} {
    foreach point $points {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
            return [get_property $point arrival]
        }
    }
    return ""
}

proc logic_value {pin} {
    set value [sta::pin_sim_logic_value $pin]
    expr {$value in {0 1} ? $value : "-"}
}

# Pin that decides whether the end is used: a scan flop's SE, an SRAM port's
# enable
proc gate_pin {instance end_name} {
    set cell [get_property $instance ref_name]
    if {[string match SDF* $cell] && $end_name in {D SI}} {
        return [get_pins -quiet [get_full_name $instance]/SE]
    }
    if {$cell eq "fakeregfile_128x64"} {
        if {[regexp {^(wdata_in|waddr_in|wmask_in|wen_in)} $end_name]} {
            return [get_pins -quiet [get_full_name $instance]/wen_in]
        }
        if {[regexp {^(raddr_in|ren_in)} $end_name]} {
            return [get_pins -quiet [get_full_name $instance]/ren_in]
        }
    }
    return ""
}

set table [open $output w]
puts $table [join {mode corner root buffers end depth endpoint cell pin delay_ps slack_ps without_ps end_value gate_pin gate_value} \t]
set ends_written 0
set scan_chains 0
set scan_buffers 0
set scan_needed 0
foreach chain $chains {
    lassign $chain root buffers ends
    set at_scan_input 0
    foreach end $ends {
        lassign $end kind pin first depth
        if {$kind eq "port"} {
            set pin [sta::get_port_pin $pin]
        }
        set end_name [get_full_name $pin]
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || abs($slack) >= 1e6} {
            puts $table [join [list $mode $corner $root $buffers $end_name $depth - - - - - - - - -] \t]
            incr ends_written
            continue
        }

        # The end may be a port buffer or a gate ahead of the checked pin
        set path [find_timing_paths -path_delay min -to $pin -group_path_count 1]
        if {$path eq ""} {
            set path [find_timing_paths -path_delay min -through $pin -group_path_count 1]
        }
        if {$path eq ""} {
            fail_run "$end_name has slack $slack but no hold path"
        }
        set path [lindex $path 0]
        set points [get_property $path points]
        set at_end [point_arrival $points $pin]
        set at_first [point_arrival $points [pin_of $first input]]
        if {$at_end eq "" || $at_first eq ""} {
            fail_run "hold path to $end_name does not pass [get_full_name $first]"
        }
        set delay [expr {$at_end - $at_first}]

        set endpoint [get_property $path endpoint]
        if {[$endpoint is_top_level_port]} {
            set cell port
            set pin_name [get_full_name $endpoint]
            set gate ""
        } else {
            set instance [get_cells -of_objects $endpoint]
            set cell [get_property $instance ref_name]
            set pin_name [get_property $endpoint lib_pin_name]
            set gate [gate_pin $instance $pin_name]
        }
        if {$gate eq ""} {
            set gate_name -
            set gate_value -
        } else {
            set gate_name [get_full_name $gate]
            set gate_value [logic_value $gate]
        }
        puts $table [join [list $mode $corner $root $buffers $end_name $depth [get_full_name $endpoint] $cell $pin_name \
            [format %.2f $delay] [format %.2f $slack] [format %.2f [expr {$slack - $delay}]] \
            [logic_value $endpoint] $gate_name $gate_value] \t]
        incr ends_written
        if {[string match SDF* $cell] && $pin_name eq "SI"} {
            set at_scan_input 1
            if {$slack - $delay < 0} {
                incr scan_needed
            }
        }
    }
    if {$at_scan_input} {
        incr scan_chains
        incr scan_buffers $buffers
    }
}
close $table
puts [format "%s %s: %d hold buffers in %d chains, %d ends" $mode $corner [llength $holds] [llength $chains] $ends_written]
puts [format "%s %s: %d chains end at scan flops' SI (%d buffers), %d of those ends under 0 ps without their chain" \
    $mode $corner $scan_chains $scan_buffers $scan_needed]
puts "HOLD CHAINS $mode $corner: DONE"
