// ----------------------------------------------------------------------------
// idle_lanes.sv  Properties of the lanes that never receive
// ----------------------------------------------------------------------------
module idle_lanes
  import retimer_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic [7:0]             rx_clk,
  input  logic [7:0]             rx_rst_n,
  input  logic                   tx_clk_a,
  input  logic                   tx_clk_b,
  input  logic                   tx_rst_n_a,
  input  logic                   tx_rst_n_b,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic [8*WORD_BITS-1:0] phy_rx_data,
  input  logic [7:0]             phy_rx_valid,
  input  logic                   ahb_hsel,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [7:0]             ahb_haddr,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in
);

  logic [8*WORD_BITS-1:0] phy_tx_data;
  logic [7:0]             lane_dir;
  logic [15:0]            lane_state;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [SCAN_CHAINS-1:0] scan_out;

  retimer dut (.*);

  // Scan inputs held at 0, as sign-off holds them
`ifdef HOLD_SCAN
  always_comb begin
    assume (!scan_en);
    assume (!test_mode);
  end
`endif

  // Direction and writer enables
  always_comb begin
    assert (dut.lane_dir_tx[1]);
    assert (dut.lane_dir_tx[7]);
    assert (!dut.write_enable[1]);
    assert (!dut.write_enable[7]);
  end

  // Buffer writers
  always_comb begin
    assert (!dut.u_ebuf_write1.writing);
    assert (!dut.u_ebuf_write7.writing);
  end

  // SRAM write ports
  always_comb begin
    assert (!dut.u_sram1.wr_en);
    assert (!dut.u_sram7.wr_en);
    assert (!dut.u_sram1.u_cg_write.enable);
    assert (!dut.u_sram7.u_cg_write.enable);
  end

  // Receive crossings, read side
  // A lane's core clock can stall for any number of steps, so the invariant
  // is carried by the direction register and not by a bounded history.
  always_comb begin
    assert (dut.u_lane1.u_dir_ctl.dir_tx_q || !dut.u_lane1.u_dir_ctl.enable_q);
    assert (dut.u_lane7.u_dir_ctl.dir_tx_q || !dut.u_lane7.u_dir_ctl.enable_q);
    assert (!dut.u_lane1.rx_path_rst_n);
    assert (!dut.u_lane7.rx_path_rst_n);
    assert (dut.u_lane1.u_rx_fifo.rd_hold);
    assert (dut.u_lane7.u_rx_fifo.rd_hold);
    assert (!dut.lane_rx_valid[1] && !dut.lane_rx_hdr[1] && !dut.lane_rx_first[1]);
    assert (!dut.lane_rx_valid[7] && !dut.lane_rx_hdr[7] && !dut.lane_rx_first[7]);
  end

  // Receive crossings, write side
  // The write side leaves reset requesting, and only the read side's
  // acknowledge, which a held read side never sends, ends the request.
`ifdef HOLD_SCAN
  always_comb begin
    assert (!dut.u_lane1.u_rx_fifo.rd_ack && !dut.u_lane1.u_rx_fifo.u_rd_state_sync.stage1[0]);
    assert (!dut.u_lane7.u_rx_fifo.rd_ack && !dut.u_lane7.u_rx_fifo.u_rd_state_sync.stage1[0]);
    assert (!dut.u_lane1.u_rx_fifo.wr_peer_ack);
    assert (!dut.u_lane7.u_rx_fifo.wr_peer_ack);
    assert (dut.u_lane1.u_rx_fifo.wr_request || !dut.u_lane1.u_rx_rst_sync.stage2);
    assert (dut.u_lane7.u_rx_fifo.wr_request || !dut.u_lane7.u_rx_rst_sync.stage2);
    assert (dut.u_lane1.u_rx_fifo.wr_hold);
    assert (dut.u_lane7.u_rx_fifo.wr_hold);
    assert (!dut.u_lane1.u_rx_fifo.wr_accept);
    assert (!dut.u_lane7.u_rx_fifo.wr_accept);
  end
`endif

endmodule
