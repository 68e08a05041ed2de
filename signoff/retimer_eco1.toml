# ----------------------------------------------------------------------------
# retimer_eco1.toml  Sign-off configuration of functional ECO 1 on the top
# ----------------------------------------------------------------------------
include = ["signoff/retimer_eco1.limits.toml", "signoff/retimer_supply.toml"]
design  = "designs/retimer_eco1.json"
patience = 4

[files]
synth = "build/eco1/synth/retimer.v"
def   = "build/eco1/final.def"
gds   = "build/eco1/final.gds"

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
reason = "the core reset of the buffer half that feeds a port, registered in core_clk and crossed as a level into the port's two-flop synchronizer, so a core reset is never taken for a phase restart"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The ECO edits the released routed top, so its ports, pins, outline, the
# placement of every released cell and the clock tree are held to it. The
# exceptions are the gates of the old cones that the patch leaves without a
# load (194 cells, hold and repair buffers among them), which are removed, and
# the patch's new flops, which hang on the leaves of the regional gates of
# the set readers, and two released cells that the setup repair resized.
[frozen]
start  = "build/flow/retimer/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_12991_", "rebuffer2749",
           "u_ebuf_read_*.fresh_slot*", "u_ebuf_read_*.fresh_valid*", "u_ebuf_read_*.join_debt*", "u_ebuf_read_*.return_lane_q*", "u_ebuf_read_*.return_q*",
           "_13073_", "_13222_", "_13257_", "_13316_", "_13348_", "_13533_", "_13564_", "_13636_",
           "_14231_", "_14232_", "_14233_", "_14234_", "_14235_", "_14236_", "_14237_", "_14238_",
           "_14239_", "_14240_", "_14243_", "_14246_", "_14248_", "_14249_", "_14250_", "_18768_",
           "_18773_", "_18785_", "_18786_", "_18789_", "_18794_", "_18806_", "_18807_", "_18810_",
           "_18815_", "_18827_", "_18828_", "_18831_", "_18836_", "_18848_", "_18849_", "_18850_",
           "_18851_", "_18853_", "_18854_", "_18855_", "_18857_", "_18858_", "_18859_", "_18860_",
           "_18862_", "_18863_", "_18864_", "_18865_", "_18867_", "_18868_", "_18872_", "_18873_",
           "_18874_", "_18878_", "_18879_", "_18880_", "_18881_", "_18882_", "_18883_", "_18884_",
           "_18885_", "_18886_", "_18887_", "_18888_", "_18890_", "_18891_", "_18892_", "_18893_",
           "_18894_", "_18895_", "_18896_", "_18897_", "_18898_", "_18899_", "_18900_", "_18901_",
           "_18902_", "_18903_", "_18905_", "_18907_", "_18909_", "_18915_", "_18916_", "_18917_",
           "_18918_", "_18922_", "_18923_", "_18924_", "_18925_", "_18926_", "_18927_", "_18928_",
           "_18929_", "_18930_", "_18931_", "_18932_", "_18934_", "_18935_", "_18936_", "_18937_",
           "_18938_", "_18939_", "_18940_", "_18941_", "_18942_", "_18943_", "_18944_", "_18946_",
           "_18947_", "_18948_", "_18950_", "_19054_", "_19055_", "_19056_", "_19156_", "_19157_",
           "_19794_", "_19795_", "_19796_", "_19797_", "_19798_", "_19799_", "_19800_", "_19804_",
           "_19805_", "_19806_", "_19810_", "_19811_", "_19812_", "_19813_", "_19814_", "_19815_",
           "_19816_", "_19820_", "_19821_", "_19824_", "_19825_", "_19969_", "_19970_", "_19974_",
           "_19975_", "_19979_", "_19980_", "_19984_", "_19985_", "_19989_", "_19990_", "_19994_",
           "_19995_", "_19999_", "_20000_", "_20004_", "_20005_", "_20439_", "_20443_", "_20559_",
           "_20561_", "_20562_", "_20578_", "_20579_", "_20580_", "_20634_", "_20635_", "_20642_",
           "_20643_", "_20644_", "_20645_", "_20726_", "_20727_", "_20728_", "_20729_", "_20730_",
           "_20758_", "_20759_", "_20760_", "_20761_", "_20762_", "_20763_", "_20765_", "_20766_",
           "_20767_", "_20768_", "_20769_", "_20770_", "rebuffer2638", "rebuffer2922", "rebuffer2931", "rebuffer2935",
           "rebuffer3475", "rebuffer3476"]
reason = "_12991_ and rebuffer2749 are released cells that the setup repair resized, which the legalizer moved by at most 1.1 um; the new flops fresh_slot, fresh_valid, join_debt, return_lane_q and return_q of both set readers join the clock tree at the leaves of their regional gate; the listed cells are the gates and buffers of the old cones that the patched cones leave without a load, and are removed"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------
# Bounds are one and a half times the patched cones' size: 568 new cells,
# 188 cells of the old cones left dead and 1,283 nets that gain, lose or
# change a pin. Released cells stay locked, so only resized neighbours move.
[[goal]]
figure = "cells_added"
max    = 852

[[goal]]
figure = "cells_removed"
max    = 282

[[goal]]
figure = "cells_moved"
max    = 142

[[goal]]
figure = "nets_rerouted"
max    = 1924
