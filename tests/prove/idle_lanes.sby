# ----------------------------------------------------------------------------
# idle_lanes.sby  Receive paths of lanes 1 and 7 stay idle
# ----------------------------------------------------------------------------
[tasks]
held
free

[options]
mode prove
depth 10
multiclock on
timeout 300

[engines]
smtbmc yices

[script]
# Kit cells
# The bypass gates of the reset synchronizers keep their Liberty functions,
# because the write side of a receive crossing relies on the synchronizer
# starting low. Clock gates and SRAM macros are boxes and are cut below, so
# every gated clock is a free clock.
read_liberty -lib SEQ.lib
read_liberty -lib fakeregfile_128x64.lib
read_liberty -ignore_miss_func INVBUF.lib.gz
read_liberty -ignore_miss_func AO.lib.gz

read_slang --single-unit --top idle_lanes -F sources.f
hierarchy -top idle_lanes
cutpoint -blackbox

# Cut points
# A cut wire is driven by a free input in every step, which only adds
# behaviour, so what is proved here holds for the whole top. The cut keeps
# the sequencer, the reset registers, the receive side and direction control
# of lanes 1 and 7, and their buffer writers and SRAM wrappers. The stored
# words of the two receive FIFOs are cut as well, since no property reads
# them.
cutpoint w:dut.u_lane0.* w:dut.u_lane2.* w:dut.u_lane3.* w:dut.u_lane4.* w:dut.u_lane5.* w:dut.u_lane6.*
cutpoint w:dut.u_lane1.u_tx_fifo.* w:dut.u_lane1.u_tx_out.* w:dut.u_lane7.u_tx_fifo.* w:dut.u_lane7.u_tx_out.*
cutpoint w:dut.u_lane1.u_rx_fifo.rd_data w:dut.u_lane7.u_rx_fifo.rd_data
cutpoint w:dut.u_ebuf_write0.* w:dut.u_ebuf_write2.* w:dut.u_ebuf_write3.* w:dut.u_ebuf_write4.* w:dut.u_ebuf_write5.* w:dut.u_ebuf_write6.*
cutpoint w:dut.u_sram0.* w:dut.u_sram2.* w:dut.u_sram3.* w:dut.u_sram4.* w:dut.u_sram5.* w:dut.u_sram6.*
cutpoint w:dut.u_ebuf_read_down.* w:dut.u_ebuf_read_up.* w:dut.u_xbar.* w:dut.u_tx_port_a.* w:dut.u_tx_port_b.*
cutpoint w:dut.u_ahb_regs.* w:dut.u_reg_cdc.* w:dut.u_core_regs.* w:dut.u_hclk_rst_sync.*
opt_mem
opt_clean

# Start of zeros, as sign-off's mutant proof
setundef -zero -init
stat

[file scan_hold.svh]
held: `define HOLD_SCAN

[file sources.f]
rtl/retimer_pkg.sv
rtl/common/cdc_sync.sv
rtl/common/rst_sync.sv
rtl/common/clk_gate.sv
rtl/common/cdc_fifo.sv
rtl/lane/lane_rx_capture.sv
rtl/lane/lane_framer.sv
rtl/lane/lane_aligner.sv
rtl/lane/lane_tx_out.sv
rtl/lane/lane_dir_ctl.sv
rtl/lane/lane.sv
rtl/top/sram_128x64.sv
rtl/top/ebuf_write.sv
rtl/top/ebuf_read.sv
rtl/top/xbar.sv
rtl/top/seq.sv
rtl/top/tx_port.sv
rtl/top/core_regs.sv
rtl/top/reg_cdc.sv
rtl/top/ahb_regs.sv
rtl/top/retimer.sv
scan_hold.svh
idle_lanes.sv

[files]
rtl $PROVE_RTL
idle_lanes.sv tests/prove/idle_lanes.sv
SEQ.lib $PROVE_KIT/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
fakeregfile_128x64.lib $PROVE_KIT/fakeregfile_128x64.lib
INVBUF.lib.gz $PROVE_KIT/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
AO.lib.gz $PROVE_KIT/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz
