# Laramie-RTM top level, first functional ECO: the specification's limits, unchanged from the top's

kind = "block"
kit = "asap7"
cells = 32000                      # twice the planned 16,000 top cells

[limits]
ir_drop_pct = 2.0                  # top's share of the 3% static drop per rail

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "tx_clk*"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# Clocks, scan shift at 100 MHz on every root
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "tx_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

# PHY receive: 35% of the period left inside, counted from the clock pin
[[timing.port]]
name = "phy_rx_*"
modes = ["func"]
input_ns = [0.120, 1.040]
against = "pin"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# PHY transmit: 100 ps hold at the PHY, counted from the clock pin
[[timing.port]]
name = "phy_tx_*"
modes = ["func"]
output_ns = [-0.100, 1.040]
against = "pin"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Lane direction and state to the PHY, on core_clk
[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# AHB-Lite register slave
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.250]
output_ns = [0.0, 2.250]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Drive and load of every other port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Throughput and latency from the testbench
[[goal]]
figure = "bench_wide_gbps"
min = 120.0

[[goal]]
figure = "bench_lane_gbps"
min = 40.0

[[goal]]
figure = "bench_latency_ns"
max = 30.0

# Outline at RTL freeze: eight partitions at 58% starting utilization,
# channels and the centre spine (204.768 x 246.240 um)
[[goal]]
figure = "die_area_um2"
max = 50423.0
