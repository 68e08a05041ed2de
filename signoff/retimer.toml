# ----------------------------------------------------------------------------
# retimer.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = ["signoff/retimer.limits.toml", "signoff/retimer_supply.toml"]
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

# Shift-mode budgets of the PHY, lane state and AHB ports, and the scan ports.
# While shifting, the PHY pins take the tester's 40% of the shift period on
# each side, as the scan ports do.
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

# The bus reset is released synchronously to hclk and takes the AHB inputs'
# budget (interface specification, section 1)
[[timing.port]]
name      = "hresetn"
modes     = ["func", "shift"]
input_ns  = [0.0, 2.250]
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

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_rst_sync.stage1", "u_core_rst_sync.stage2"]
reason = "asynchronous core reset, asserted at once and released through the two-flop synchronizer in core_clk"

[[crossing]]
scheme = "reset"
from   = ["tx_rst_n_a"]
to     = ["u_tx_port_a.u_rst_sync.stage1", "u_tx_port_a.u_rst_sync.stage2"]
reason = "asynchronous transmit reset of port A, released once in tx_port for its four lanes"

[[crossing]]
scheme = "reset"
from   = ["tx_rst_n_b"]
to     = ["u_tx_port_b.u_rst_sync.stage1", "u_tx_port_b.u_rst_sync.stage2"]
reason = "asynchronous transmit reset of port B, released once in tx_port for its four lanes"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n"]
to     = ["u_lane*.rx_rst_n"]
reason = "each receive reset goes straight to its partition pin; the partition releases it through its own two-flop synchronizer, which the partition's own sign-off run holds to the reset scheme"

[[crossing]]
scheme = "other"
from   = ["u_lane*.tx_start_ready"]
to     = ["u_tx_port_a.*", "u_tx_port_b.*"]
reason = "each lane's transmit start flag is formed in tx_clk from its transmit FIFO's read-side empty flag and the header bit of the entry at the head; that entry was written in core_clk and is read only from a slot that the synchronized Gray write pointer shows written, which the partition's own sign-off run holds to the qualified scheme, and tx_port takes the flag in the same tx_clk"

[[crossing]]
scheme = "reset"
from   = ["u_reg_cdc.core_active", "u_reg_cdc.core_hold", "u_reg_cdc.hclk_active", "u_reg_cdc.hclk_hold"]
reason = "reset and hold states of the register bridge, each crossed as a level into a two-flop synchronizer so both ends clear together"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ebuf_read_down.restart_q", "u_ebuf_read_up.restart_q", "u_reg_cdc.ack_toggle", "u_reg_cdc.req_toggle"]
reason = "phase restart and bridge request and acknowledge toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.req_write", "u_reg_cdc.req_wdata", "u_reg_cdc.req_addr", "u_reg_cdc.core_rdata"]
reason = "bridge request fields and read data, held stable from before the toggle that announces them until the acknowledge"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]",
          "ahb_hwdata[16]",
          "ahb_hwdata[17]",
          "ahb_hwdata[18]",
          "ahb_hwdata[19]",
          "ahb_hwdata[20]",
          "ahb_hwdata[21]",
          "ahb_hwdata[22]",
          "ahb_hwdata[23]",
          "ahb_hwdata[24]",
          "ahb_hwdata[25]",
          "ahb_hwdata[26]",
          "ahb_hwdata[27]",
          "ahb_hwdata[28]",
          "ahb_hwdata[29]",
          "ahb_hwdata[30]",
          "ahb_hwdata[31]"]
reason = "an AHB-Lite slave tells a transfer from IDLE and BUSY by HTRANS[1] alone, and no writable register of the interface specification holds a bit above 15, so the upper write data bits are not read"

[[crossing]]
scheme = "synchroniser"
from   = ["down_rst_n", "up_rst_n"]
reason = "the core reset of the buffer half that feeds a port, registered in core_clk and crossed as a level into the port's two-flop synchronizer; the reader clears the restart toggle nine core cycles (8.5 ns) after this reset falls, later than the reset can arrive with a phase cycle and two extra capturing cycles (4.8 ns more than the toggle), so tx_port always sees the reset first and a core reset is never taken for a phase restart"

# ----------------------------------------------------------------------------
# Area and power targets of release 1.5
# ----------------------------------------------------------------------------
# Release 1.3 figures (run 41) plus the cells of the release 1.5 changes, as
# derived in the area and power plan, section 5. The hold buffer and delay
# cell count of at most 1,000 and the spare cells are checked by
# make check-cells-retimer.
[[goal]]
figure = "placed_cells"
max    = 14200

[[goal]]
figure = "cell_area_um2"
max    = 1990.0

[[goal]]
figure = "power_mw"
max    = 105.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.0384

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.0061
