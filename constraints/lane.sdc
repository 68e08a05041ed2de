# ----------------------------------------------------------------------------
# lane.sdc  Lane partition constraints, functional and shift modes
# ----------------------------------------------------------------------------
# Times in ps, capacitance in fF.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]}      { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "lane.sdc: mode $mode is neither func nor shift" }

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
  set core_period 941.2
  set link_period 1600.0
} else {
  set core_period 10000.0
  set link_period 10000.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk   -period $link_period [get_ports rx_clk]
create_clock -name tx_clk   -period $link_period [get_ports tx_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold   8 [get_clocks {rx_clk tx_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Both controls are static within a mode: low in operation, high while
# shifting, where the reset synchronizers are bypassed.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  # The tester holds the raw receive reset high while shifting, because the
  # bypass would otherwise clear the receive flops on every shift.
  set_case_analysis 1 [get_ports rx_rst_n]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Timing views are written without drivers, because a view would otherwise
# count the driver's delay into every arc.
if {![info exists ::env(SDC_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# The PHY load of 5 fF holds in operation. While shifting, the PHY pins take
# the 10 fF of every other port.
if {$mode eq "func"} {
  set_load 5 [get_ports {phy_rx_data* phy_rx_valid phy_tx_data*}]
}

# ----------------------------------------------------------------------------
# PHY receive, rx_clk
# ----------------------------------------------------------------------------
# In operation the budget counts from the clock pin, since rx_clk comes from
# the PHY with the data. While shifting the PHY pins take the tester's 40% of
# the period on each side, counted from the mean arrival as at every port.
source /opt/signoff/sdc.tcl

if {$mode eq "func"} {
  set rx_phy_edge [list -clock rx_clk]
  set tx_phy_edge [list -clock tx_clk]
  set phy_max     1040
  set tx_phy_max  1240
  set rx_phy_min   120
  set tx_phy_min  -100
} else {
  set rx_phy_edge [at_mean_arrival rx_clk]
  set tx_phy_edge [at_mean_arrival tx_clk]
  set phy_max     4000
  set tx_phy_max  4000
  set rx_phy_min     0
  set tx_phy_min     0
}

set phy_inputs [get_ports {phy_rx_data* phy_rx_valid}]
set_input_delay {*}$rx_phy_edge -max $phy_max    $phy_inputs
set_input_delay {*}$rx_phy_edge -min $rx_phy_min $phy_inputs

# ----------------------------------------------------------------------------
# PHY transmit, tx_clk
# ----------------------------------------------------------------------------
# The top adds its tx_clk tree up to the lane's pin and a port buffer to the
# lane's clock-to-output, about 145 ps at SS, and keeps a 35 ps repair
# margin, so in operation the lane leaves 200 ps of the PHY budget to it.
set phy_outputs [get_ports phy_tx_data*]
set_output_delay {*}$tx_phy_edge -max $tx_phy_max $phy_outputs
set_output_delay {*}$tx_phy_edge -min $tx_phy_min $phy_outputs

# ----------------------------------------------------------------------------
# Core interface, core_clk
# ----------------------------------------------------------------------------
# The top launches and captures these on the same balanced tree, so they count
# from the mean arrival. The cycle is split evenly between the two levels.
set core_edge    [at_mean_arrival core_clk]
set core_inputs  [get_ports {core_rst_n ctl_enable ctl_dir_tx tx_data* tx_hdr tx_valid}]
set core_outputs [get_ports {rx_data* rx_hdr rx_valid rx_first tx_credit stat_*}]
set_input_delay  {*}$core_edge -max 470 $core_inputs
set_input_delay  {*}$core_edge -min   0 $core_inputs
set_output_delay {*}$core_edge -max 470 $core_outputs
set_output_delay {*}$core_edge -min   0 $core_outputs

# ----------------------------------------------------------------------------
# Transmit port interface, tx_clk
# ----------------------------------------------------------------------------
set tx_edge   [at_mean_arrival tx_clk]
set tx_inputs [get_ports {tx_rst_n tx_cw_start tx_cw_idle tx_cw_skip}]
set_input_delay {*}$tx_edge -max 800 $tx_inputs
set_input_delay {*}$tx_edge -min   0 $tx_inputs

# tx_start_ready is combinational from the transmit FIFO head and is ANDed
# over the port's lanes into tx_port's registers in the same cycle. The
# head's header bit is a FIFO word from core_clk, so the crossing bound
# below holds the lane and the top together, and the top keeps 550 ps of it
# for the wire, the AND and the capture flop.
set tx_ready [get_ports tx_start_ready]
set_output_delay {*}$tx_edge -max 550 $tx_ready
set_output_delay {*}$tx_edge -min   0 $tx_ready

# tx_forwarding leaves a register and is ORed over the port's lanes into a
# tx_port register, so the top keeps the same share as for tx_start_ready
set tx_forward [get_ports tx_forwarding]
set_output_delay {*}$tx_edge -max 550 $tx_forward
set_output_delay {*}$tx_edge -min   0 $tx_forward

# ----------------------------------------------------------------------------
# Receive reset
# ----------------------------------------------------------------------------
# rx_rst_n is asynchronous and reaches only the clear pins of the receive reset
# synchronizer. It is bounded at half a receive period, the top taking the
# other half, and has no hold check against an asynchronous source.
set_max_delay [expr {$link_period / 2}] -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# Every path between the domains ends in a two-flop synchronizer (Gray
# pointers, reset states, toggles) or is a FIFO word that such a pointer
# selects after it has settled. The clocks are asynchronous, so each direction
# is bounded at the faster period without clock latency, which keeps the bits
# of a Gray pointer within one period of each other, and hold is not checked.
set crossing_bound [expr {min($core_period, $link_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_clk]   -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tx_clk]   -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks rx_clk]   -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks tx_clk]   -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each chain stays within one domain, in the scan plan's order, and its pins
# are timed against that clock alone. While shifting, every clock has the
# same waveform and the tester takes 40% of the period on each side. In
# operation the pins are idle and get the budget of the core interface.
if {$mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget 470
}
set scan_clocks {tx_clk core_clk core_clk core_clk rx_clk rx_clk rx_clk rx_clk}
for {set chain 0} {$chain < [llength $scan_clocks]} {incr chain} {
  set scan_edge [at_mean_arrival [lindex $scan_clocks $chain]]
  set_input_delay  {*}$scan_edge -max $scan_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$scan_edge -min            0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$scan_edge -max $scan_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$scan_edge -min            0 [get_ports "scan_out\[$chain\]"]
}
