# ----------------------------------------------------------------------------
# lane.toml  Sign-off configuration of the lane partition
# ----------------------------------------------------------------------------
include = "signoff/lane.limits.toml"
design  = "designs/lane.json"

[files]
synth = "build/synth/lane/lane.v"
def   = "build/flow/lane/final.def"
gds   = "build/flow/lane/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane.sdc"]

# The SRAM that the top's part of the bench instantiates
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan, added after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Budgets of the partition's own ports. The core-side ports split the core
# cycle evenly with the top, counted from the mean core_clk arrival.
[[timing.port]]
name      = "phy_rx_*"
modes     = ["shift"]
input_ns  = [0.120, 1.040]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "phy_tx_*"
modes     = ["shift"]
output_ns = [-0.100, 1.040]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "tx_rst_n"
input_ns  = [0.0, 0.800]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "tx_cw_start"
input_ns  = [0.0, 0.800]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0
