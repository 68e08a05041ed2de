# ----------------------------------------------------------------------------
# lane_inputs.tcl  What each lane input reaches in one mode
# ----------------------------------------------------------------------------
set check_name "LANE INPUTS"
source [file join [file dirname [info script]] check_session.tcl]

if {[catch {
    set mode    [setting CHECK_MODE]
    set sdc     [setting CHECK_SDC]
    set libs    [setting CHECK_LIBS]
    set netlist [setting CHECK_NETLISTS]
    set output  [setting CHECK_OUT]
} message]} {
    fail_run $message
}

if {[catch {
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design lane
    foreach instance [sta::network_leaf_instances] {
        if {[$instance liberty_cell] eq "NULL"} {
            error "[get_full_name $instance] ([get_property $instance ref_name]) has no Liberty cell"
        }
    }
} message]} {
    fail_run "cannot read the lane: $message"
}
read_check_sdc $sdc $mode SS

# ----------------------------------------------------------------------------
# Forward walk through combinational cells
# ----------------------------------------------------------------------------
# The walk stops at a flop, a clock gate or an output port. A pin held
# constant by the mode's case analysis carries no value, so the walk does
# not pass it.
proc stops_at {cell} {
    regexp {^(SDF|DFF|ASYNC_DFF|ICG|DHL|DLL)} $cell
}

proc reached {port} {
    set ends {}
    set seen [dict create]
    set nets [get_nets -quiet [get_full_name $port]]
    if {[llength $nets] != 1} {
        fail_run "input [get_full_name $port] has no net of its name"
    }
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach load [get_ports -quiet -of_objects $net -filter "direction == output"] {
            lappend ends [list port [get_full_name $load] - -]
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[dict exists $seen [get_full_name $load]]} {
                continue
            }
            dict set seen [get_full_name $load] 1
            set instance [get_cells -of_objects $load]
            set cell [get_property $instance ref_name]
            if {[stops_at $cell]} {
                set select [get_pins -quiet [get_full_name $instance]/SE]
                set select_value [expr {$select eq "" ? "-" : [sta::pin_sim_logic_value $select]}]
                lappend ends [list $cell [get_full_name $instance] [get_property $load lib_pin_name] $select_value]
                continue
            }
            if {[sta::pin_sim_logic_value $load] in {0 1}} {
                lappend ends [list constant [get_full_name $load] - -]
                continue
            }
            foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                lappend nets [get_nets -of_objects $output]
            }
        }
    }
    return $ends
}

set table [open $output w]
puts $table [join {mode port cell instance pin scan_enable} \t]
set count 0
foreach port [get_ports -filter "direction == input"] {
    foreach end [reached $port] {
        puts $table [join [concat $mode [get_full_name $port] $end] \t]
        incr count
    }
}
close $table
puts "LANE INPUTS $mode: $count ends of [llength [get_ports -filter {direction == input}]] inputs"
