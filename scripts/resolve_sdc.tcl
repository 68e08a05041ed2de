# ----------------------------------------------------------------------------
# resolve_sdc.tcl  Top constraints with port references fixed
# ----------------------------------------------------------------------------
# The top's port budgets count from the mean clock arrival, which the SDC
# measures over every register of the session. Across the flat hierarchy that
# walk runs once per port group over all lane registers and did not end in
# 15 minutes. The top is therefore timed here with the lanes as their views,
# as sign-off times it, and written out with each reference pin in place.
set check_name "RESOLVE SDC"
source [file join [file dirname [info script]] check_session.tcl]

if {[catch {
    set corner  [setting CHECK_CORNER]
    set mode    [setting CHECK_MODE func]
    set sdc     [setting CHECK_SDC]
    set libs    [setting CHECK_LIBS]
    set view    [setting CHECK_LANE_VIEW]
    set netlist [setting CHECK_TOP_NETLIST]
    set spef    [setting CHECK_SPEF]
    set output  [setting CHECK_RESOLVED]
} message]} {
    fail_run $message
}

# ----------------------------------------------------------------------------
# Top with lane views
# ----------------------------------------------------------------------------
if {[catch {
    foreach lib $libs {
        read_liberty $lib
    }
    read_liberty $view
    read_verilog $netlist
    link_design retimer
    read_spef $spef
} message]} {
    fail_run "cannot read the top: $message"
}

read_check_sdc $sdc $mode $corner

# ----------------------------------------------------------------------------
# Resolved constraints
# ----------------------------------------------------------------------------
if {[catch {write_sdc -no_timestamp $output} message]} {
    fail_run "cannot write $output: $message"
}
set handle [open $output]
set text [read $handle]
close $handle

# The receive clocks reach no top register, so their mean arrival is a lane's
# partition pin, which the flat netlist has only as a hierarchical pin. Those
# budgets count from the clock edge instead, which moves them by the wire from
# the rx_clk port to the partition pin.
set partition_references [regexp -all -- {-reference_pin \[get_pins \{u_lane[0-7]/[a-z_]+\}\]} $text]
regsub -all -- { -reference_pin \[get_pins \{u_lane[0-7]/[a-z_]+\}\]} $text {} text
set handle [open $output w]
puts -nonewline $handle $text
close $handle
set written [regexp -all -- {-reference_pin} $text]
if {$written == 0} {
    fail_run "$output holds no reference pin, so the port budgets would count from the clock edge"
}
puts "RESOLVE SDC $corner $mode: $output, $written port delays with a reference pin, $partition_references at a partition pin moved to the clock edge"
exit 0
