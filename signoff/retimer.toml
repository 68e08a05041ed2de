# ----------------------------------------------------------------------------
# retimer.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/retimer.limits.toml"
design  = "designs/retimer.json"
patience = 4

[files]
synth = "build/synth/retimer/retimer.v"
def   = "build/flow/retimer/final.def"
gds   = "build/flow/retimer/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/retimer.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/retimer.sdc"]

# Macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "lane"
lef  = "build/flow/lane/views/lane.lef"
gds  = "build/flow/lane/final.gds"
lib  = { slow = "build/flow/lane/views/lane_slow.lib", typical = "build/flow/lane/views/lane_typical.lib", fast = "build/flow/lane/views/lane_fast.lib" }

# Scan, added after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Shift-mode budgets of the PHY, lane state and AHB ports, and the scan ports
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
name      = "lane_*"
modes     = ["shift"]
output_ns = [0.0, 0.420]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 2.250]
output_ns = [0.0, 2.250]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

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
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0
