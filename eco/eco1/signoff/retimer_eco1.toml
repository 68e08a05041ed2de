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
# load, which are removed, the patch's new flops, which hang on the leaves of
# the regional gates of the set readers, and released cells that the routed
# repair resized and the legalizer moved. make frozen-eco1 writes them from
# the two layouts, and make check-frozen-eco1 fails when they are stale.
[frozen]
start  = "build/flow/retimer/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# generated by scripts/eco_frozen.py from the released and the ECO's DEF
except = ["_12991_", "_13050_", "_13621_", "u_ebuf_read_down.join_debt*", "u_ebuf_read_down.return_lane_q*", "u_ebuf_read_down.return_q*", "u_ebuf_read_up.join_debt*", "u_ebuf_read_up.return_lane_q*",
           "u_ebuf_read_up.return_q*", "_13073_", "_13222_", "_13257_", "_13316_", "_13348_", "_13533_", "_13564_",
           "_13624_", "_13636_", "_14231_", "_14232_", "_14233_", "_14234_", "_14235_", "_14236_",
           "_14237_", "_14238_", "_14239_", "_14240_", "_14243_", "_14246_", "_14248_", "_14249_",
           "_14250_", "_15074_", "_15075_", "_15076_", "_15077_", "_15078_", "_15079_", "_15080_",
           "_15084_", "_15085_", "_15086_", "_15087_", "_15088_", "_15093_", "_15094_", "_15095_",
           "_15101_", "_15102_", "_15106_", "_15107_", "_15109_", "_15110_", "_15119_", "_15120_",
           "_15123_", "_15128_", "_15130_", "_15134_", "_15135_", "_15136_", "_15137_", "_15138_",
           "_15140_", "_15142_", "_15143_", "_15144_", "_15145_", "_15149_", "_15153_", "_15154_",
           "_15155_", "_15156_", "_15157_", "_15159_", "_15160_", "_15163_", "_15164_", "_15167_",
           "_15169_", "_15171_", "_15175_", "_15176_", "_15177_", "_15178_", "_15179_", "_15181_",
           "_15184_", "_15185_", "_15186_", "_15187_", "_15192_", "_15193_", "_15195_", "_15196_",
           "_15199_", "_15200_", "_15202_", "_15203_", "_15204_", "_15207_", "_15208_", "_15212_",
           "_15214_", "_15216_", "_15220_", "_15221_", "_15222_", "_15223_", "_15224_", "_15226_",
           "_15228_", "_15229_", "_15230_", "_15231_", "_15235_", "_15236_", "_15238_", "_15239_",
           "_15242_", "_15243_", "_15245_", "_15246_", "_15247_", "_15250_", "_15251_", "_15255_",
           "_15257_", "_15258_", "_15298_", "_15299_", "_15300_", "_15301_", "_15302_", "_15303_",
           "_15305_", "_15306_", "_15308_", "_15309_", "_15310_", "_15311_", "_15320_", "_15324_",
           "_15325_", "_15326_", "_15327_", "_15328_", "_15329_", "_15331_", "_15332_", "_15341_",
           "_15342_", "_15343_", "_15353_", "_15355_", "_15356_", "_15360_", "_15361_", "_15362_",
           "_15363_", "_15364_", "_15365_", "_15367_", "_15368_", "_15369_", "_15370_", "_15374_",
           "_15378_", "_15379_", "_15380_", "_15381_", "_15382_", "_15384_", "_15385_", "_15386_",
           "_15390_", "_15391_", "_15394_", "_15396_", "_15397_", "_15401_", "_15402_", "_15403_",
           "_15404_", "_15405_", "_15407_", "_15409_", "_15410_", "_15411_", "_15412_", "_15416_",
           "_15420_", "_15421_", "_15422_", "_15423_", "_15424_", "_15426_", "_15427_", "_15431_",
           "_15432_", "_15434_", "_15436_", "_15438_", "_15442_", "_15443_", "_15444_", "_15445_",
           "_15446_", "_15448_", "_15449_", "_15450_", "_15451_", "_15452_", "_15456_", "_15460_",
           "_15461_", "_15462_", "_15463_", "_15464_", "_15466_", "_15467_", "_15471_", "_15472_",
           "_15475_", "_15476_", "_15478_", "_15596_", "_15597_", "_15598_", "_15599_", "_15624_",
           "_15625_", "_15626_", "_15627_", "_15628_", "_15629_", "_15630_", "_15631_", "_15632_",
           "_15634_", "_15637_", "_15652_", "_15655_", "_15659_", "_15660_", "_15672_", "_15673_",
           "_15674_", "_15675_", "_15676_", "_15677_", "_15678_", "_15680_", "_15682_", "_15685_",
           "_15687_", "_15741_", "_15742_", "_15744_", "_15746_", "_15748_", "_15750_", "_15769_",
           "_15770_", "_15772_", "_15774_", "_15776_", "_15778_", "_15797_", "_15798_", "_15800_",
           "_15802_", "_15804_", "_15806_", "_15808_", "_15809_", "_15810_", "_15811_", "_15840_",
           "_15841_", "_15846_", "_15853_", "_15854_", "_15859_", "_15860_", "_15896_", "_15900_",
           "_15904_", "_15905_", "_15906_", "_15907_", "_15909_", "_15911_", "_15913_", "_15916_",
           "_15918_", "_15975_", "_15976_", "_15978_", "_15980_", "_15982_", "_15984_", "_16003_",
           "_16004_", "_16006_", "_16008_", "_16010_", "_16012_", "_16027_", "_16028_", "_16030_",
           "_16032_", "_16034_", "_16036_", "_18768_", "_18773_", "_18785_", "_18786_", "_18789_",
           "_18794_", "_18806_", "_18807_", "_18810_", "_18815_", "_18827_", "_18828_", "_18831_",
           "_18836_", "_18848_", "_18849_", "_18850_", "_18851_", "_18853_", "_18854_", "_18855_",
           "_18857_", "_18858_", "_18859_", "_18860_", "_18862_", "_18863_", "_18864_", "_18865_",
           "_18867_", "_18868_", "_18872_", "_18873_", "_18874_", "_18878_", "_18879_", "_18880_",
           "_18881_", "_18882_", "_18883_", "_18884_", "_18885_", "_18886_", "_18887_", "_18888_",
           "_18890_", "_18891_", "_18892_", "_18893_", "_18894_", "_18895_", "_18896_", "_18897_",
           "_18898_", "_18899_", "_18900_", "_18901_", "_18902_", "_18903_", "_18905_", "_18907_",
           "_18909_", "_18915_", "_18916_", "_18917_", "_18918_", "_18922_", "_18923_", "_18924_",
           "_18925_", "_18926_", "_18927_", "_18928_", "_18929_", "_18930_", "_18931_", "_18932_",
           "_18934_", "_18935_", "_18936_", "_18937_", "_18938_", "_18939_", "_18940_", "_18941_",
           "_18942_", "_18943_", "_18944_", "_18946_", "_18948_", "_18950_", "_18951_", "_18952_",
           "_18953_", "_18954_", "_18956_", "_18957_", "_18958_", "_18959_", "_18960_", "_18961_",
           "_18962_", "_18963_", "_18965_", "_18967_", "_19054_", "_19055_", "_19056_", "_19156_",
           "_19157_", "_19794_", "_19795_", "_19796_", "_19797_", "_19798_", "_19799_", "_19800_",
           "_19806_", "_19810_", "_19811_", "_19812_", "_19813_", "_19814_", "_19815_", "_19816_",
           "_19820_", "_19821_", "_19824_", "_19825_", "_19970_", "_19975_", "_19980_", "_19985_",
           "_19990_", "_19995_", "_20000_", "_20005_", "_20230_", "_20231_", "_20232_", "_20233_",
           "_20234_", "_20235_", "_20236_", "_20239_", "_20242_", "_20245_", "_20248_", "_20250_",
           "_20283_", "_20284_", "_20285_", "_20286_", "_20287_", "_20288_", "_20291_", "_20294_",
           "_20297_", "_20300_", "_20302_", "_20439_", "_20443_", "_20486_", "_20487_", "_20488_",
           "_20499_", "_20500_", "_20507_", "_20508_", "_20513_", "_20514_", "_20522_", "_20523_",
           "_20524_", "_20525_", "_20536_", "_20537_", "_20542_", "_20543_", "_20548_", "_20549_",
           "_20559_", "_20561_", "_20562_", "_20578_", "_20579_", "_20580_", "_20634_", "_20635_",
           "_20642_", "_20643_", "_20644_", "_20645_", "_20726_", "_20727_", "_20728_", "_20729_",
           "_20730_", "_20759_", "_20760_", "_20761_", "_20762_", "_20763_", "_20765_", "_20766_",
           "_20767_", "_20768_", "_20769_", "_20770_", "rebuffer2638", "rebuffer2640", "rebuffer2922", "rebuffer2931",
           "rebuffer2935", "rebuffer3475", "rebuffer3476", "remap3529", "remap3544", "remap3545", "remap3567", "u_ebuf_read_down.base_prog[0]$_SDFFE_PP0P_",
           "u_ebuf_read_down.base_prog[1]$_SDFFE_PP0P_", "u_ebuf_read_down.base_prog[2]$_SDFFE_PP0P_", "u_ebuf_read_up.base_prog[0]$_SDFFE_PP0P_", "u_ebuf_read_up.base_prog[1]$_SDFFE_PP0P_", "u_ebuf_read_up.base_prog[2]$_SDFFE_PP0P_"]
reason = "the 6 new register groups of the patch (u_ebuf_read_down.join_debt, u_ebuf_read_down.return_lane_q, u_ebuf_read_down.return_q, u_ebuf_read_up.join_debt, u_ebuf_read_up.return_lane_q, u_ebuf_read_up.return_q) join the clock tree at the leaves of their regional gate; the 532 removed cells are the gates and buffers of the old cones that the patched cones leave without a load; the 3 moved cells are released cells that the routed repair resized, which the legalizer moved aside"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------
# Bounds are one and a half times the patched cones' size, as the cone step
# writes them before the layout: 609 new cells, 525 cells of the old cones
# left dead and 1,925 nets that gain, lose or change a pin. Released cells
# stay locked, so only resized neighbours move.
[[goal]]
figure = "cells_added"
max    = 913

[[goal]]
figure = "cells_removed"
max    = 787

[[goal]]
figure = "cells_moved"
max    = 152

[[goal]]
figure = "nets_rerouted"
max    = 2887
