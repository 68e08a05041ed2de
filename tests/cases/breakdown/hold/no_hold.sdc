create_clock -name core_clk -period 941.2 [get_ports core_clk]
set_input_delay -clock core_clk -min 0 [get_ports d]
