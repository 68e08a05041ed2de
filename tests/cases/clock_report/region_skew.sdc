# ----------------------------------------------------------------------------
# region_skew.sdc  Clocks of the region skew case
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 941.2 [get_ports core_clk]
for {set i 0} {$i < 8} {incr i} {
    create_clock -name rx_clk_$i -period 1600 [get_ports "rx_clk\[$i\]"]
}
create_clock -name tx_clk_a -period 1600 [get_ports tx_clk_a]
create_clock -name tx_clk_b -period 1600 [get_ports tx_clk_b]
set_clock_groups -asynchronous -group core_clk -group {rx_clk_*} -group tx_clk_a -group tx_clk_b

set_case_analysis 0 [get_ports scan_en]
set_input_delay 100 -clock core_clk [get_ports d]
set_output_delay 100 -clock core_clk [get_ports q]
