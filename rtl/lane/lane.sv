// ----------------------------------------------------------------------------
// lane.sv  Lane partition: PHY framing, crossings and transmit
// ----------------------------------------------------------------------------
module lane
  import retimer_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        rx_clk,
  input  logic                        rx_rst_n,
  input  logic                        tx_clk,
  input  logic                        tx_rst_n,

  input  logic [63:0]                 phy_rx_data,
  input  logic                        phy_rx_valid,
  output logic [63:0]                 phy_tx_data,
  input  logic                        tx_cw_start,
  input  logic                        tx_cw_idle,
  input  logic                        tx_cw_skip,
  output logic                        tx_start_ready,
  output logic                        tx_forwarding,

  input  logic                        ctl_enable,
  input  logic                        ctl_dir_tx,

  output logic [63:0]                 rx_data,
  output logic                        rx_hdr,
  output logic                        rx_valid,
  output logic                        rx_first,
  input  logic [63:0]                 tx_data,
  input  logic                        tx_hdr,
  input  logic                        tx_valid,
  output logic                        tx_credit,

  output logic                        stat_ready,
  output logic                        stat_locked,
  output logic                        stat_hdr_err,
  output logic                        stat_underflow,
  output logic                        stat_tx_empty,

  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  logic         rx_reset_n;
  logic [63:0]  rx_word;
  logic         rx_word_valid;
  logic [127:0] rx_window;
  logic [5:0]   rx_offset;
  logic         rx_aligned_hdr;
  logic         rx_write;
  logic         rx_write_first;
  logic         rx_locked;
  logic         rx_bad_toggle;
  logic         rx_fifo_write;
  logic [65:0]  rx_fifo_entry;
  logic         rx_fifo_ready_rx;
  logic [65:0]  rx_fifo_head;
  logic         rx_fifo_empty;
  logic         rx_fifo_ready;
  logic         rx_fifo_read;
  logic         rx_path_rst_n;
  logic         tx_path_rst_n;
  logic         tx_reset_n;
  logic         transmit;
  logic         tx_fifo_write;
  logic [64:0]  tx_fifo_entry;
  logic         tx_fifo_freed;
  logic         tx_fifo_empty;
  logic         tx_fifo_ready;
  logic [64:0]  tx_fifo_head;
  logic         tx_fifo_head_empty;
  logic         tx_fifo_head_ahead;
  logic         tx_fifo_read;
  logic         tx_underflow_toggle;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Receive, rx_clk
  // --------------------------------------------------------------------------
  rst_sync u_rx_rst_sync (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rx_reset_n)
  );

  lane_rx_capture u_rx_capture (
    .clk          (rx_clk),
    .rst_n        (rx_reset_n),
    .phy_rx_data  (phy_rx_data),
    .phy_rx_valid (phy_rx_valid),
    .word         (rx_word),
    .word_valid   (rx_word_valid)
  );

  lane_framer u_framer (
    .clk         (rx_clk),
    .rst_n       (rx_reset_n),
    .enable      (rx_fifo_ready_rx),
    .word        (rx_word),
    .word_valid  (rx_word_valid),
    .window      (rx_window),
    .offset      (rx_offset),
    .aligned_hdr (rx_aligned_hdr),
    .write       (rx_write),
    .first       (rx_write_first),
    .locked      (rx_locked),
    .bad_toggle  (rx_bad_toggle)
  );

  lane_aligner u_aligner (
    .window      (rx_window),
    .offset      (rx_offset),
    .aligned_hdr (rx_aligned_hdr),
    .write       (rx_write),
    .first       (rx_write_first),
    .fifo_write  (rx_fifo_write),
    .fifo_data   (rx_fifo_entry)
  );

  // --------------------------------------------------------------------------
  // Receive FIFO, rx_clk to core_clk
  // --------------------------------------------------------------------------
  cdc_fifo #(
    .WIDTH (66),
    .DEPTH (FIFO_DEPTH)
  ) u_rx_fifo (
    .wr_clk   (rx_clk),
    .wr_rst_n (rx_reset_n),
    .wr_en    (rx_fifo_write),
    .wr_data  (rx_fifo_entry),
    .wr_full  (),
    .wr_empty (),
    .wr_freed (),
    .wr_ready (rx_fifo_ready_rx),
    .rd_clk   (core_clk),
    .rd_rst_n (rx_path_rst_n),
    .rd_en    (rx_fifo_read),
    .rd_data  (rx_fifo_head),
    .rd_empty (rx_fifo_empty),
    .rd_ahead (),
    .rd_ready (rx_fifo_ready)
  );

  // --------------------------------------------------------------------------
  // Core side, core_clk
  // --------------------------------------------------------------------------
  lane_dir_ctl u_dir_ctl (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .ctl_enable          (ctl_enable),
    .ctl_dir_tx          (ctl_dir_tx),
    .rx_path_rst_n       (rx_path_rst_n),
    .tx_path_rst_n       (tx_path_rst_n),
    .transmit            (transmit),
    .rx_fifo_data        (rx_fifo_head),
    .rx_fifo_empty       (rx_fifo_empty),
    .rx_fifo_ready       (rx_fifo_ready),
    .rx_fifo_read        (rx_fifo_read),
    .rx_data             (rx_data),
    .rx_hdr              (rx_hdr),
    .rx_valid            (rx_valid),
    .rx_first            (rx_first),
    .tx_data             (tx_data),
    .tx_hdr              (tx_hdr),
    .tx_valid            (tx_valid),
    .tx_fifo_write       (tx_fifo_write),
    .tx_fifo_data        (tx_fifo_entry),
    .tx_fifo_freed       (tx_fifo_freed),
    .tx_fifo_empty       (tx_fifo_empty),
    .tx_fifo_ready       (tx_fifo_ready),
    .tx_credit           (tx_credit),
    .rx_locked           (rx_locked),
    .rx_bad_toggle       (rx_bad_toggle),
    .tx_underflow_toggle (tx_underflow_toggle),
    .tx_forwarding       (tx_forwarding),
    .stat_ready          (stat_ready),
    .stat_locked         (stat_locked),
    .stat_hdr_err        (stat_hdr_err),
    .stat_underflow      (stat_underflow),
    .stat_tx_empty       (stat_tx_empty)
  );

  // --------------------------------------------------------------------------
  // Transmit FIFO, core_clk to tx_clk
  // --------------------------------------------------------------------------
  // tx_rst_n arrives late in the cycle from tx_port, so it is registered once
  // on entry. Every lane does the same, and the lanes of a port still leave
  // reset on one edge.
  always_ff @(posedge tx_clk) begin
    tx_reset_n <= tx_rst_n;
  end

  cdc_fifo #(
    .WIDTH (65),
    .DEPTH (FIFO_DEPTH)
  ) u_tx_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (tx_path_rst_n),
    .wr_en    (tx_fifo_write),
    .wr_data  (tx_fifo_entry),
    .wr_full  (),
    .wr_empty (tx_fifo_empty),
    .wr_freed (tx_fifo_freed),
    .wr_ready (tx_fifo_ready),
    .rd_clk   (tx_clk),
    .rd_rst_n (tx_reset_n),
    .rd_en    (tx_fifo_read),
    .rd_data  (tx_fifo_head),
    .rd_empty (tx_fifo_head_empty),
    .rd_ahead (tx_fifo_head_ahead),
    .rd_ready ()
  );

  // --------------------------------------------------------------------------
  // Transmit, tx_clk
  // --------------------------------------------------------------------------
  lane_tx_out u_tx_out (
    .clk              (tx_clk),
    .rst_n            (tx_reset_n),
    .cw_start         (tx_cw_start),
    .cw_idle          (tx_cw_idle),
    .cw_skip          (tx_cw_skip),
    .transmit         (transmit),
    .head_data        (tx_fifo_head[63:0]),
    .head_hdr         (tx_fifo_head[64]),
    .head_empty       (tx_fifo_head_empty),
    .head_ahead       (tx_fifo_head_ahead),
    .head_read        (tx_fifo_read),
    .phy_tx_data      (phy_tx_data),
    .forwarding       (tx_forwarding),
    .start_ready      (tx_start_ready),
    .underflow_toggle (tx_underflow_toggle)
  );

endmodule
