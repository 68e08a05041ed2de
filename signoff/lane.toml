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
# cycle evenly with the top, counted from the mean core_clk arrival. While
# shifting, the PHY pins take the tester's 40% of the shift period on each
# side, as the scan ports do.
[[timing.port]]
name      = "phy_rx_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "phy_tx_*"
modes     = ["shift"]
output_ns = [0.0, 4.0]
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
name      = "tx_cw_idle"
input_ns  = [0.0, 0.800]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "tx_cw_skip"
input_ns  = [0.0, 0.800]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

# The top's share of the crossing bound for tx_start_ready, which tx_port
# takes in the same cycle
[[timing.port]]
name      = "tx_start_ready"
output_ns = [0.0, 0.550]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

# tx_port takes it into a register with an OR over the port's lanes
[[timing.port]]
name      = "tx_forwarding"
output_ns = [0.0, 0.550]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
to     = ["u_rx_rst_sync.stage1", "u_rx_rst_sync.stage2"]
reason = "asynchronous receive reset, asserted at once and released through the two-flop synchronizer in rx_clk"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_rx_fifo.wr_code", "u_rx_fifo.rd_code", "u_tx_fifo.wr_code", "u_tx_fifo.rd_code"]
gated_by = ["u_dir_ctl.rx_path_rst_n", "u_dir_ctl.tx_path_rst_n",
            "u_rx_fifo.wr_request", "u_rx_fifo.rd_request", "u_tx_fifo.wr_request", "u_tx_fifo.rd_request",
            "u_rx_fifo.u_rd_state_sync.stage2", "u_rx_fifo.u_wr_state_sync.stage2",
            "u_tx_fifo.u_rd_state_sync.stage2", "u_tx_fifo.u_wr_state_sync.stage2"]
reason   = "FIFO pointers in a cyclic Gray code, one bit changing per step, each bit into its own two-flop stage; the stages are cleared while their side holds in the reset handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_dir_ctl.transmit", "u_framer.bad_toggle", "u_framer.locked", "u_tx_out.forwarding", "u_tx_out.underflow_toggle",
          "u_rx_fifo.rd_ack", "u_rx_fifo.rd_request", "u_rx_fifo.wr_ack", "u_rx_fifo.wr_request",
          "u_tx_fifo.rd_ack", "u_tx_fifo.rd_request", "u_tx_fifo.wr_ack", "u_tx_fifo.wr_request"]
reason = "single-bit levels, event toggles and the FIFO reset handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_fifo.entries", "u_tx_fifo.entries"]
reason = "FIFO words, read only from a slot that the synchronized Gray write pointer shows as written and stable"

# ----------------------------------------------------------------------------
# Area and power targets of release 1.6
# ----------------------------------------------------------------------------
# No higher than release 1.2's lane (run 25). Power is release 1.2's lane
# layout read at the release 1.6 workload with the two new transmit ports
# left out of every lane instance (runs/lane_power_workload.rst, reading F:
# 6.122095 mW), since the workload that drives the lane moves with the top.
[[goal]]
figure = "placed_cells"
max    = 14706

[[goal]]
figure = "cell_area_um2"
max    = 2498.4

[[goal]]
figure = "power_mw"
max    = 6.1221
