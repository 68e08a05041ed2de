# ----------------------------------------------------------------------------
# retimer.sdc  Top level constraints, functional and shift modes
# ----------------------------------------------------------------------------
# Times in ps, capacitance in fF. The lanes are hardened blocks and are timed
# by their own views.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]}      { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "retimer.sdc: mode $mode is neither func nor shift" }

set lanes 8

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
  set core_period 941.2
  set link_period 1600.0
  set host_period 5000.0
} else {
  set core_period 10000.0
  set link_period 10000.0
  set host_period 10000.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
for {set lane 0} {$lane < $lanes} {incr lane} {
  create_clock -name rx_clk_$lane -period $link_period [get_ports "rx_clk\[$lane\]"]
}
create_clock -name tx_clk_a -period $link_period [get_ports tx_clk_a]
create_clock -name tx_clk_b -period $link_period [get_ports tx_clk_b]
create_clock -name hclk     -period $host_period [get_ports hclk]

set_clock_uncertainty -setup  30 [get_clocks core_clk]
set_clock_uncertainty -hold    8 [get_clocks core_clk]
set_clock_uncertainty -setup  40 [get_clocks {rx_clk_* tx_clk_*}]
set_clock_uncertainty -hold    8 [get_clocks {rx_clk_* tx_clk_*}]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold   10 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM view exists at one corner only, so its delays take a wider margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Both controls are static within a mode: low in operation, high while
# shifting, where the ten regional gates are forced open and the reset
# synchronizers are bypassed.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  # The tester holds every reset input high while shifting, because the
  # bypass would otherwise clear the flops behind it on every shift.
  set_case_analysis 1 [get_ports {core_rst_n rx_rst_n* tx_rst_n_a tx_rst_n_b hresetn}]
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
  set_load 5 [get_ports {phy_rx_data* phy_rx_valid* phy_tx_data*}]
}

# ----------------------------------------------------------------------------
# PHY receive, rx_clk_0 to rx_clk_7
# ----------------------------------------------------------------------------
# In operation the budget counts from the clock pin, since each rx_clk comes
# from the PHY with its lane's data. While shifting the PHY pins take the
# tester's 40% of the period on each side, counted from the mean arrival as
# at every port.
source /opt/signoff/sdc.tcl

proc phy_edge {mode clock} {
  if {$mode eq "func"} { return [list -clock $clock] }
  return [at_mean_arrival $clock]
}
if {$mode eq "func"} {
  set phy_max    1040
  set rx_phy_min  120
  set tx_phy_min -100
} else {
  set phy_max    4000
  set rx_phy_min    0
  set tx_phy_min    0
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  set names [list "phy_rx_valid\[$lane\]"]
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend names "phy_rx_data\[$bit\]"
  }
  set edge [phy_edge $mode rx_clk_$lane]
  set_input_delay {*}$edge -max $phy_max    [get_ports $names]
  set_input_delay {*}$edge -min $rx_phy_min [get_ports $names]
}

# ----------------------------------------------------------------------------
# PHY transmit, tx_clk_a and tx_clk_b
# ----------------------------------------------------------------------------
for {set lane 0} {$lane < $lanes} {incr lane} {
  set clock [expr {$lane < 4 ? "tx_clk_a" : "tx_clk_b"}]
  set names {}
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend names "phy_tx_data\[$bit\]"
  }
  set edge [phy_edge $mode $clock]
  set_output_delay {*}$edge -max $phy_max    [get_ports $names]
  set_output_delay {*}$edge -min $tx_phy_min [get_ports $names]
}

# ----------------------------------------------------------------------------
# Lane direction and state, core_clk
# ----------------------------------------------------------------------------
# The PHY's control registers are on the chip's balanced core_clk tree, so the
# budget counts from the mean arrival rather than from the clock pin.

set core_edge   [at_mean_arrival core_clk]
set lane_status [get_ports {lane_dir* lane_state*}]
set_output_delay {*}$core_edge -max 420 $lane_status
set_output_delay {*}$core_edge -min   0 $lane_status

# ----------------------------------------------------------------------------
# AHB-Lite, hclk
# ----------------------------------------------------------------------------
set host_edge    [at_mean_arrival hclk]
set host_inputs  [get_ports {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready hresetn}]
set host_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$host_edge -max 2250 $host_inputs
set_input_delay  {*}$host_edge -min    0 $host_inputs
set_output_delay {*}$host_edge -max 2250 $host_outputs
set_output_delay {*}$host_edge -min    0 $host_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The other reset ports are asynchronous and reach only the clear pins of
# their synchronizers. Each is bounded at one period of its domain and has no
# hold check against an asynchronous source.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -comment "asynchronous reset into its synchronizer"
set_max_delay $link_period -ignore_clock_latency -from [get_ports {tx_rst_n_a tx_rst_n_b}] -comment "asynchronous reset into its synchronizer"
set_false_path -hold -from [get_ports {core_rst_n tx_rst_n_a tx_rst_n_b}] -comment "no hold against an asynchronous reset"

# The receive resets pass straight to the lanes, which synchronize them and
# take the other half of the receive period.
set lane_resets [get_pins -of_objects [get_cells -filter "ref_name == lane"] -filter "name == rx_rst_n"]
set_max_delay [expr {$link_period / 2}] -ignore_clock_latency -to $lane_resets -comment "receive reset, synchronized inside the lane"
set_false_path -hold -to $lane_resets -comment "no hold against an asynchronous reset"

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# Every path between the top's domains ends in a two-flop synchronizer (the
# register bridge's toggles and reset states, the core reset and the restart
# toggle into each tx_port). The clocks are asynchronous, so each direction
# is bounded at the faster period without clock latency, and hold is not
# checked. No path runs from tx_clk_a or tx_clk_b into core at the top, and
# the receive domains cross into core inside the lanes.
set crossing_bound [expr {min($core_period, $link_period, $host_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk]     -to [get_clocks core_clk] -comment "asynchronous crossing into a two-flop synchronizer"
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk] -comment "asynchronous crossing into a two-flop synchronizer"
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk_*] -comment "asynchronous crossing into a two-flop synchronizer"
set_false_path -hold -from [get_clocks hclk]     -to [get_clocks core_clk] -comment "no hold between asynchronous clocks"
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk] -comment "no hold between asynchronous clocks"
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk_*] -comment "no hold between asynchronous clocks"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 8i to 8i+7 run in lane i, in the lane's scan plan, and the chains
# above them run at the top. Each pin is timed against its own chain's clock
# alone. While shifting, every clock has the same waveform and the tester
# takes 40% of the period on each side. In operation the pins are held
# static, and the top takes only 100 ps outside the die, because a partition
# chain already spends the lane's own 470 ps budget between its pin and its
# first or last flop.
if {$mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget 100
}
set lane_scan_clocks {tx core core core rx rx rx rx}
set scan_clocks {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach domain $lane_scan_clocks {
    switch $domain {
      tx      { lappend scan_clocks [expr {$lane < 4 ? "tx_clk_a" : "tx_clk_b"}] }
      rx      { lappend scan_clocks rx_clk_$lane }
      default { lappend scan_clocks core_clk }
    }
  }
}
lappend scan_clocks core_clk core_clk core_clk core_clk core_clk core_clk core_clk \
                    core_clk core_clk core_clk core_clk core_clk core_clk \
                    hclk tx_clk_a tx_clk_b
if {[llength $scan_clocks] != [llength [get_ports scan_in*]]} {
  error "retimer.sdc: scan plan has [llength $scan_clocks] chains"
}
for {set chain 0} {$chain < [llength $scan_clocks]} {incr chain} {
  set scan_edge [at_mean_arrival [lindex $scan_clocks $chain]]
  set_input_delay  {*}$scan_edge -max $scan_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$scan_edge -min            0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$scan_edge -max $scan_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$scan_edge -min            0 [get_ports "scan_out\[$chain\]"]
}
