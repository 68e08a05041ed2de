# Laramie-RTM lane partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000 lane cells

[limits]
ir_drop_pct = 1.0                  # lane's share of the 3% static drop per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"            # supply pins on M5 straps, M6 and M7 left to the top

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

# Outline at RTL freeze: 1:1.5 at 58% starting utilization (79.974 x 53.190 um)
[[goal]]
figure = "die_area_um2"
max = 4254.0
