# ----------------------------------------------------------------------------
# sram_paths.tcl  Worst read and write path slack of each SRAM
# ----------------------------------------------------------------------------
set check_name "SRAM PATHS"
source [file join [file dirname [info script]] check_session.tcl]

if {[catch {
    set corner  [setting CHECK_CORNER]
    set mode    [setting CHECK_MODE]
    set sdc     [setting CHECK_SDC]
    set libs    [setting CHECK_LIBS]
    set netlist [setting CHECK_NETLIST]
    set spef    [setting CHECK_SPEF]
} message]} {
    fail_run $message
}

# Top with the lanes as views
if {[catch {
    foreach lib $libs {
        read_liberty $lib
    }
    read_liberty [setting CHECK_LANE_VIEW]
    read_verilog $netlist
    link_design retimer
    read_spef $spef
} message]} {
    fail_run "cannot read the top: $message"
}
read_check_sdc $sdc $mode $corner
set_propagated_clock [all_clocks]

# Worst slack of the paths through a set of pins, or a failure when none
proc worst_check {direction delay pins} {
    set ends [find_timing_paths $direction $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        error "no timed $delay path $direction [get_full_name [lindex $pins 0]]"
    }
    return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# ----------------------------------------------------------------------------
# Each SRAM
# ----------------------------------------------------------------------------
# Read: from the SRAM's read data to the registers. Write and address: into
# the SRAM's inputs, setup and hold.
puts [format "%-9s %10s %10s %10s %10s %10s" sram read_setup write_setup write_hold addr_setup addr_hold]
set failures 0
for {set sram 0} {$sram < 8} {incr sram} {
    set macro u_sram$sram.u_macro
    if {[catch {
        set read  [worst_check -from max [get_pins $macro/rdata_out*]]
        set data  [get_pins $macro/wdata_in*]
        set addr  [get_pins [list $macro/waddr_in* $macro/raddr_in* $macro/wen_in $macro/ren_in]]
        set write_setup [worst_check -to max $data]
        set write_hold  [worst_check -to min $data]
        set addr_setup  [worst_check -to max $addr]
        set addr_hold   [worst_check -to min $addr]
    } message]} {
        puts "$macro: FAIL $message"
        incr failures
        continue
    }
    puts [format "%-9s %10.1f %10.1f %10.1f %10.1f %10.1f" u_sram$sram $read $write_setup $write_hold $addr_setup $addr_hold]
}
if {$failures > 0} {
    fail_run "$failures SRAMs without their paths"
}
puts "SRAM PATHS $mode $corner: DONE"
