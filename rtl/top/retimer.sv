// ----------------------------------------------------------------------------
// retimer.sv  Laramie-RTM retimer top level
// ----------------------------------------------------------------------------
module retimer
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

  // PHY
  input  logic [8*WORD_BITS-1:0] phy_rx_data,
  input  logic [7:0]             phy_rx_valid,
  output logic [8*WORD_BITS-1:0] phy_tx_data,
  output logic [7:0]             lane_dir,
  output logic [15:0]            lane_state,

  // AHB-Lite
  input  logic                   ahb_hsel,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [7:0]             ahb_haddr,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------
  // Resets and clocks
  logic                   core_rst_sync_n;
  logic                   hclk_rst_sync_n;
  logic [7:0]             lane_rst_n;
  logic                   down_rst_n;
  logic                   up_rst_n;
  logic [7:0]             gate_lane;
  logic                   gate_down;
  logic                   gate_up;
  logic [7:0]             gclk_lane;
  logic                   gclk_down;
  logic                   gclk_up;

  // Lane core interface
  logic [7:0][63:0]       lane_rx_data;
  logic [7:0]             lane_rx_hdr;
  logic [7:0]             lane_rx_valid;
  logic [7:0]             lane_rx_first;
  logic [8*WORD_BITS-1:0] lane_tx_data;
  logic [7:0]             lane_tx_hdr;
  logic [7:0]             lane_tx_valid;
  logic [7:0]             xbar_tx_valid;
  logic [3:0]             feed_down_q;
  logic [3:0]             feed_up_q;
  logic [7:0]             lane_tx_credit;
  logic [7:0]             lane_ready;
  logic [7:0]             lane_locked;
  logic [7:0]             lane_hdr_err;
  logic [7:0]             lane_underflow;
  logic [7:0]             lane_tx_empty;
  logic [7:0]             lane_start_ready;
  logic [7:0]             lane_forwarding;
  logic [7:0]             lane_enable;
  logic [7:0]             lane_dir_tx;

  // Transmit ports
  logic                   port_a_tx_rst_n;
  logic                   port_a_cw_start;
  logic                   port_a_cw_idle;
  logic                   port_a_cw_skip;
  logic                   port_a_restart;
  logic                   port_b_tx_rst_n;
  logic                   port_b_cw_start;
  logic                   port_b_cw_idle;
  logic                   port_b_cw_skip;
  logic                   port_b_restart;

  // Buffer writers and SRAMs
  logic [7:0]             write_enable;
  logic [7:0]             write_stopped;
  logic [7:0]             header_lost;
  logic [7:0]             sram_wr_en;
  logic [7:0][6:0]        sram_wr_addr;
  logic [7:0][63:0]       sram_wr_data;
  logic [7:0]             align_err;
  logic [15:0]            xbar_source;
  logic [7:0][3:0]        align_words;
  logic [7:0]             overflow;

  // Set readers, down half (lanes 0-3) and up half (lanes 4-7)
  logic [31:0]            down_wr_ptr;
  logic [3:0]             down_hdr_write;
  logic [31:0]            down_hdr_seq;
  logic [7:0]             down_hdr_type;
  logic [15:0]            down_hdr_slot;
  logic [31:0]            down_slot_skip;
  logic [11:0]            down_read_slot;
  logic [3:0]             down_read_hold;
  logic [3:0]             down_rd_en;
  logic [27:0]            down_rd_addr;
  logic [255:0]           down_rd_data;
  logic [3:0]             down_out_valid;
  logic [3:0]             down_out_hdr;
  logic [255:0]           down_out_data;
  logic [3:0]             down_running;
  logic [3:0]             down_drained;
  logic [3:0]             down_fed;
  logic [3:0]             down_feed;
  logic                   down_held;
  logic                   down_set_running;
  logic [15:0]            down_offset_used;
  logic                   down_drop;
  logic                   down_repeat;
  logic [31:0]            up_wr_ptr;
  logic [3:0]             up_hdr_write;
  logic [31:0]            up_hdr_seq;
  logic [7:0]             up_hdr_type;
  logic [15:0]            up_hdr_slot;
  logic [31:0]            up_slot_skip;
  logic [11:0]            up_read_slot;
  logic [3:0]             up_read_hold;
  logic [3:0]             up_rd_en;
  logic [27:0]            up_rd_addr;
  logic [255:0]           up_rd_data;
  logic [3:0]             up_out_valid;
  logic [3:0]             up_out_hdr;
  logic [255:0]           up_out_data;
  logic [3:0]             up_running;
  logic [3:0]             up_drained;
  logic [3:0]             up_fed;
  logic [3:0]             up_feed;
  logic                   up_held;
  logic                   up_set_running;
  logic [15:0]            up_offset_used;
  logic                   up_drop;
  logic                   up_repeat;

  // Sequencer
  logic [7:0]             seq_lane_dir;
  logic [15:0]            seq_lane_state;
  logic [3:0]             member_down;
  logic [3:0]             member_up;
  logic [3:0]             drain_down;
  logic [3:0]             drain_up;
  logic [3:0]             tx_active_down;
  logic [3:0]             tx_active_up;
  logic                   hold_down;
  logic                   hold_up;
  logic [3:0]             tx_release_down;
  logic [3:0]             tx_release_up;
  logic [1:0]             xbar_apply;
  logic                   status_config;
  logic                   status_busy;
  logic                   status_fail;

  // Registers
  logic                   ctrl_enable;
  logic                   ctrl_asym;
  logic                   ctrl_offset_manual;
  logic [4:0]             start_fill;
  logic [4:0]             credits;
  logic [15:0]            lock_timeout;
  logic [15:0]            xbar_map;
  logic                   apply_request;
  logic [31:0]            offset_prog;
  logic                   bridge_ready;
  logic                   bridge_start;
  logic                   bridge_write;
  logic [5:0]             bridge_addr;
  logic [15:0]            bridge_wdata;
  logic                   bridge_done;
  logic [31:0]            bridge_rdata;
  logic                   reg_valid;
  logic                   reg_write;
  logic [5:0]             reg_addr;
  logic [15:0]            reg_wdata;
  logic [31:0]            reg_rdata;

  logic [TOP_SCAN_CHAINS-1:0] unused_bits;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  rst_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_sync_n)
  );

  rst_sync u_hclk_rst_sync (
    .clk        (hclk),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .rst_n_sync (hclk_rst_sync_n)
  );

  // One registered copy per lane and per buffer half, placed in its region.
  // The copies are equal by design and must not be merged.
  always_ff @(posedge core_clk) begin
    lane_rst_n <= {8{core_rst_sync_n}};
    down_rst_n <= core_rst_sync_n;
    up_rst_n   <= core_rst_sync_n;
  end

  // --------------------------------------------------------------------------
  // Regional clock gates
  // --------------------------------------------------------------------------
  clk_gate u_cg_lane0 (
    .clk         (core_clk),
    .enable      (gate_lane[0]),
    .test_enable (scan_en),
    .gclk        (gclk_lane[0])
  );

  clk_gate u_cg_lane1 (
    .clk         (core_clk),
    .enable      (gate_lane[1]),
    .test_enable (scan_en),
    .gclk        (gclk_lane[1])
  );

  clk_gate u_cg_lane2 (
    .clk         (core_clk),
    .enable      (gate_lane[2]),
    .test_enable (scan_en),
    .gclk        (gclk_lane[2])
  );

  clk_gate u_cg_lane3 (
    .clk         (core_clk),
    .enable      (gate_lane[3]),
    .test_enable (scan_en),
    .gclk        (gclk_lane[3])
  );

  clk_gate u_cg_lane4 (
    .clk         (core_clk),
    .enable      (gate_lane[4]),
    .test_enable (scan_en),
    .gclk        (gclk_lane[4])
  );

  clk_gate u_cg_lane5 (
    .clk         (core_clk),
    .enable      (gate_lane[5]),
    .test_enable (scan_en),
    .gclk        (gclk_lane[5])
  );

  clk_gate u_cg_lane6 (
    .clk         (core_clk),
    .enable      (gate_lane[6]),
    .test_enable (scan_en),
    .gclk        (gclk_lane[6])
  );

  clk_gate u_cg_lane7 (
    .clk         (core_clk),
    .enable      (gate_lane[7]),
    .test_enable (scan_en),
    .gclk        (gclk_lane[7])
  );

  clk_gate u_cg_down (
    .clk         (core_clk),
    .enable      (gate_down),
    .test_enable (scan_en),
    .gclk        (gclk_down)
  );

  clk_gate u_cg_up (
    .clk         (core_clk),
    .enable      (gate_up),
    .test_enable (scan_en),
    .gclk        (gclk_up)
  );

  // --------------------------------------------------------------------------
  // Lane partitions, port A south to north, then port B
  // --------------------------------------------------------------------------
  lane u_lane0 (
    .core_clk       (gclk_lane[0]),
    .core_rst_n     (lane_rst_n[0]),
    .rx_clk         (rx_clk[0]),
    .rx_rst_n       (rx_rst_n[0]),
    .tx_clk         (tx_clk_a),
    .tx_rst_n       (port_a_tx_rst_n),
    .phy_rx_data    (phy_rx_data[64*0 +: 64]),
    .phy_rx_valid   (phy_rx_valid[0]),
    .phy_tx_data    (phy_tx_data[64*0 +: 64]),
    .tx_cw_start    (port_a_cw_start),
    .tx_cw_idle     (port_a_cw_idle),
    .tx_cw_skip     (port_a_cw_skip),
    .tx_start_ready (lane_start_ready[0]),
    .tx_forwarding  (lane_forwarding[0]),
    .ctl_enable     (lane_enable[0]),
    .ctl_dir_tx     (lane_dir_tx[0]),
    .rx_data        (lane_rx_data[0]),
    .rx_hdr         (lane_rx_hdr[0]),
    .rx_valid       (lane_rx_valid[0]),
    .rx_first       (lane_rx_first[0]),
    .tx_data        (lane_tx_data[64*0 +: 64]),
    .tx_hdr         (lane_tx_hdr[0]),
    .tx_valid       (lane_tx_valid[0]),
    .tx_credit      (lane_tx_credit[0]),
    .stat_ready     (lane_ready[0]),
    .stat_locked    (lane_locked[0]),
    .stat_hdr_err   (lane_hdr_err[0]),
    .stat_underflow (lane_underflow[0]),
    .stat_tx_empty  (lane_tx_empty[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[LANE_SCAN_CHAINS*0 +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[LANE_SCAN_CHAINS*0 +: LANE_SCAN_CHAINS])
  );

  lane u_lane1 (
    .core_clk       (gclk_lane[1]),
    .core_rst_n     (lane_rst_n[1]),
    .rx_clk         (rx_clk[1]),
    .rx_rst_n       (rx_rst_n[1]),
    .tx_clk         (tx_clk_a),
    .tx_rst_n       (port_a_tx_rst_n),
    .phy_rx_data    (phy_rx_data[64*1 +: 64]),
    .phy_rx_valid   (phy_rx_valid[1]),
    .phy_tx_data    (phy_tx_data[64*1 +: 64]),
    .tx_cw_start    (port_a_cw_start),
    .tx_cw_idle     (port_a_cw_idle),
    .tx_cw_skip     (port_a_cw_skip),
    .tx_start_ready (lane_start_ready[1]),
    .tx_forwarding  (lane_forwarding[1]),
    .ctl_enable     (lane_enable[1]),
    .ctl_dir_tx     (lane_dir_tx[1]),
    .rx_data        (lane_rx_data[1]),
    .rx_hdr         (lane_rx_hdr[1]),
    .rx_valid       (lane_rx_valid[1]),
    .rx_first       (lane_rx_first[1]),
    .tx_data        (lane_tx_data[64*1 +: 64]),
    .tx_hdr         (lane_tx_hdr[1]),
    .tx_valid       (lane_tx_valid[1]),
    .tx_credit      (lane_tx_credit[1]),
    .stat_ready     (lane_ready[1]),
    .stat_locked    (lane_locked[1]),
    .stat_hdr_err   (lane_hdr_err[1]),
    .stat_underflow (lane_underflow[1]),
    .stat_tx_empty  (lane_tx_empty[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[LANE_SCAN_CHAINS*1 +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[LANE_SCAN_CHAINS*1 +: LANE_SCAN_CHAINS])
  );

  lane u_lane2 (
    .core_clk       (gclk_lane[2]),
    .core_rst_n     (lane_rst_n[2]),
    .rx_clk         (rx_clk[2]),
    .rx_rst_n       (rx_rst_n[2]),
    .tx_clk         (tx_clk_a),
    .tx_rst_n       (port_a_tx_rst_n),
    .phy_rx_data    (phy_rx_data[64*2 +: 64]),
    .phy_rx_valid   (phy_rx_valid[2]),
    .phy_tx_data    (phy_tx_data[64*2 +: 64]),
    .tx_cw_start    (port_a_cw_start),
    .tx_cw_idle     (port_a_cw_idle),
    .tx_cw_skip     (port_a_cw_skip),
    .tx_start_ready (lane_start_ready[2]),
    .tx_forwarding  (lane_forwarding[2]),
    .ctl_enable     (lane_enable[2]),
    .ctl_dir_tx     (lane_dir_tx[2]),
    .rx_data        (lane_rx_data[2]),
    .rx_hdr         (lane_rx_hdr[2]),
    .rx_valid       (lane_rx_valid[2]),
    .rx_first       (lane_rx_first[2]),
    .tx_data        (lane_tx_data[64*2 +: 64]),
    .tx_hdr         (lane_tx_hdr[2]),
    .tx_valid       (lane_tx_valid[2]),
    .tx_credit      (lane_tx_credit[2]),
    .stat_ready     (lane_ready[2]),
    .stat_locked    (lane_locked[2]),
    .stat_hdr_err   (lane_hdr_err[2]),
    .stat_underflow (lane_underflow[2]),
    .stat_tx_empty  (lane_tx_empty[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[LANE_SCAN_CHAINS*2 +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[LANE_SCAN_CHAINS*2 +: LANE_SCAN_CHAINS])
  );

  lane u_lane3 (
    .core_clk       (gclk_lane[3]),
    .core_rst_n     (lane_rst_n[3]),
    .rx_clk         (rx_clk[3]),
    .rx_rst_n       (rx_rst_n[3]),
    .tx_clk         (tx_clk_a),
    .tx_rst_n       (port_a_tx_rst_n),
    .phy_rx_data    (phy_rx_data[64*3 +: 64]),
    .phy_rx_valid   (phy_rx_valid[3]),
    .phy_tx_data    (phy_tx_data[64*3 +: 64]),
    .tx_cw_start    (port_a_cw_start),
    .tx_cw_idle     (port_a_cw_idle),
    .tx_cw_skip     (port_a_cw_skip),
    .tx_start_ready (lane_start_ready[3]),
    .tx_forwarding  (lane_forwarding[3]),
    .ctl_enable     (lane_enable[3]),
    .ctl_dir_tx     (lane_dir_tx[3]),
    .rx_data        (lane_rx_data[3]),
    .rx_hdr         (lane_rx_hdr[3]),
    .rx_valid       (lane_rx_valid[3]),
    .rx_first       (lane_rx_first[3]),
    .tx_data        (lane_tx_data[64*3 +: 64]),
    .tx_hdr         (lane_tx_hdr[3]),
    .tx_valid       (lane_tx_valid[3]),
    .tx_credit      (lane_tx_credit[3]),
    .stat_ready     (lane_ready[3]),
    .stat_locked    (lane_locked[3]),
    .stat_hdr_err   (lane_hdr_err[3]),
    .stat_underflow (lane_underflow[3]),
    .stat_tx_empty  (lane_tx_empty[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[LANE_SCAN_CHAINS*3 +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[LANE_SCAN_CHAINS*3 +: LANE_SCAN_CHAINS])
  );

  lane u_lane4 (
    .core_clk       (gclk_lane[4]),
    .core_rst_n     (lane_rst_n[4]),
    .rx_clk         (rx_clk[4]),
    .rx_rst_n       (rx_rst_n[4]),
    .tx_clk         (tx_clk_b),
    .tx_rst_n       (port_b_tx_rst_n),
    .phy_rx_data    (phy_rx_data[64*4 +: 64]),
    .phy_rx_valid   (phy_rx_valid[4]),
    .phy_tx_data    (phy_tx_data[64*4 +: 64]),
    .tx_cw_start    (port_b_cw_start),
    .tx_cw_idle     (port_b_cw_idle),
    .tx_cw_skip     (port_b_cw_skip),
    .tx_start_ready (lane_start_ready[4]),
    .tx_forwarding  (lane_forwarding[4]),
    .ctl_enable     (lane_enable[4]),
    .ctl_dir_tx     (lane_dir_tx[4]),
    .rx_data        (lane_rx_data[4]),
    .rx_hdr         (lane_rx_hdr[4]),
    .rx_valid       (lane_rx_valid[4]),
    .rx_first       (lane_rx_first[4]),
    .tx_data        (lane_tx_data[64*4 +: 64]),
    .tx_hdr         (lane_tx_hdr[4]),
    .tx_valid       (lane_tx_valid[4]),
    .tx_credit      (lane_tx_credit[4]),
    .stat_ready     (lane_ready[4]),
    .stat_locked    (lane_locked[4]),
    .stat_hdr_err   (lane_hdr_err[4]),
    .stat_underflow (lane_underflow[4]),
    .stat_tx_empty  (lane_tx_empty[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[LANE_SCAN_CHAINS*4 +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[LANE_SCAN_CHAINS*4 +: LANE_SCAN_CHAINS])
  );

  lane u_lane5 (
    .core_clk       (gclk_lane[5]),
    .core_rst_n     (lane_rst_n[5]),
    .rx_clk         (rx_clk[5]),
    .rx_rst_n       (rx_rst_n[5]),
    .tx_clk         (tx_clk_b),
    .tx_rst_n       (port_b_tx_rst_n),
    .phy_rx_data    (phy_rx_data[64*5 +: 64]),
    .phy_rx_valid   (phy_rx_valid[5]),
    .phy_tx_data    (phy_tx_data[64*5 +: 64]),
    .tx_cw_start    (port_b_cw_start),
    .tx_cw_idle     (port_b_cw_idle),
    .tx_cw_skip     (port_b_cw_skip),
    .tx_start_ready (lane_start_ready[5]),
    .tx_forwarding  (lane_forwarding[5]),
    .ctl_enable     (lane_enable[5]),
    .ctl_dir_tx     (lane_dir_tx[5]),
    .rx_data        (lane_rx_data[5]),
    .rx_hdr         (lane_rx_hdr[5]),
    .rx_valid       (lane_rx_valid[5]),
    .rx_first       (lane_rx_first[5]),
    .tx_data        (lane_tx_data[64*5 +: 64]),
    .tx_hdr         (lane_tx_hdr[5]),
    .tx_valid       (lane_tx_valid[5]),
    .tx_credit      (lane_tx_credit[5]),
    .stat_ready     (lane_ready[5]),
    .stat_locked    (lane_locked[5]),
    .stat_hdr_err   (lane_hdr_err[5]),
    .stat_underflow (lane_underflow[5]),
    .stat_tx_empty  (lane_tx_empty[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[LANE_SCAN_CHAINS*5 +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[LANE_SCAN_CHAINS*5 +: LANE_SCAN_CHAINS])
  );

  lane u_lane6 (
    .core_clk       (gclk_lane[6]),
    .core_rst_n     (lane_rst_n[6]),
    .rx_clk         (rx_clk[6]),
    .rx_rst_n       (rx_rst_n[6]),
    .tx_clk         (tx_clk_b),
    .tx_rst_n       (port_b_tx_rst_n),
    .phy_rx_data    (phy_rx_data[64*6 +: 64]),
    .phy_rx_valid   (phy_rx_valid[6]),
    .phy_tx_data    (phy_tx_data[64*6 +: 64]),
    .tx_cw_start    (port_b_cw_start),
    .tx_cw_idle     (port_b_cw_idle),
    .tx_cw_skip     (port_b_cw_skip),
    .tx_start_ready (lane_start_ready[6]),
    .tx_forwarding  (lane_forwarding[6]),
    .ctl_enable     (lane_enable[6]),
    .ctl_dir_tx     (lane_dir_tx[6]),
    .rx_data        (lane_rx_data[6]),
    .rx_hdr         (lane_rx_hdr[6]),
    .rx_valid       (lane_rx_valid[6]),
    .rx_first       (lane_rx_first[6]),
    .tx_data        (lane_tx_data[64*6 +: 64]),
    .tx_hdr         (lane_tx_hdr[6]),
    .tx_valid       (lane_tx_valid[6]),
    .tx_credit      (lane_tx_credit[6]),
    .stat_ready     (lane_ready[6]),
    .stat_locked    (lane_locked[6]),
    .stat_hdr_err   (lane_hdr_err[6]),
    .stat_underflow (lane_underflow[6]),
    .stat_tx_empty  (lane_tx_empty[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[LANE_SCAN_CHAINS*6 +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[LANE_SCAN_CHAINS*6 +: LANE_SCAN_CHAINS])
  );

  lane u_lane7 (
    .core_clk       (gclk_lane[7]),
    .core_rst_n     (lane_rst_n[7]),
    .rx_clk         (rx_clk[7]),
    .rx_rst_n       (rx_rst_n[7]),
    .tx_clk         (tx_clk_b),
    .tx_rst_n       (port_b_tx_rst_n),
    .phy_rx_data    (phy_rx_data[64*7 +: 64]),
    .phy_rx_valid   (phy_rx_valid[7]),
    .phy_tx_data    (phy_tx_data[64*7 +: 64]),
    .tx_cw_start    (port_b_cw_start),
    .tx_cw_idle     (port_b_cw_idle),
    .tx_cw_skip     (port_b_cw_skip),
    .tx_start_ready (lane_start_ready[7]),
    .tx_forwarding  (lane_forwarding[7]),
    .ctl_enable     (lane_enable[7]),
    .ctl_dir_tx     (lane_dir_tx[7]),
    .rx_data        (lane_rx_data[7]),
    .rx_hdr         (lane_rx_hdr[7]),
    .rx_valid       (lane_rx_valid[7]),
    .rx_first       (lane_rx_first[7]),
    .tx_data        (lane_tx_data[64*7 +: 64]),
    .tx_hdr         (lane_tx_hdr[7]),
    .tx_valid       (lane_tx_valid[7]),
    .tx_credit      (lane_tx_credit[7]),
    .stat_ready     (lane_ready[7]),
    .stat_locked    (lane_locked[7]),
    .stat_hdr_err   (lane_hdr_err[7]),
    .stat_underflow (lane_underflow[7]),
    .stat_tx_empty  (lane_tx_empty[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[LANE_SCAN_CHAINS*7 +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[LANE_SCAN_CHAINS*7 +: LANE_SCAN_CHAINS])
  );

  assign scan_out[SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS] = '0;

  // --------------------------------------------------------------------------
  // Transmit ports
  // --------------------------------------------------------------------------
  tx_port u_tx_port_a (
    .tx_clk        (tx_clk_a),
    .tx_rst_n      (tx_rst_n_a),
    .test_mode     (test_mode),
    .core_rst_n    (up_rst_n),
    .restart       (port_a_restart),
    .start_ready   (lane_start_ready[3:0]),
    .forwarding    (lane_forwarding[3:0]),
    .lane_tx_rst_n (port_a_tx_rst_n),
    .cw_start      (port_a_cw_start),
    .cw_idle       (port_a_cw_idle),
    .cw_skip       (port_a_cw_skip)
  );

  tx_port u_tx_port_b (
    .tx_clk        (tx_clk_b),
    .tx_rst_n      (tx_rst_n_b),
    .test_mode     (test_mode),
    .core_rst_n    (down_rst_n),
    .restart       (port_b_restart),
    .start_ready   (lane_start_ready[7:4]),
    .forwarding    (lane_forwarding[7:4]),
    .lane_tx_rst_n (port_b_tx_rst_n),
    .cw_start      (port_b_cw_start),
    .cw_idle       (port_b_cw_idle),
    .cw_skip       (port_b_cw_skip)
  );

  // --------------------------------------------------------------------------
  // Buffer writers
  // --------------------------------------------------------------------------
  ebuf_write u_ebuf_write0 (
    .clk         (gclk_down),
    .rst_n       (down_rst_n),
    .enable      (write_enable[0]),
    .locked      (lane_locked[0]),
    .stopped     (write_stopped[0]),
    .header_lost (header_lost[0]),
    .rx_data     (lane_rx_data[0]),
    .rx_hdr      (lane_rx_hdr[0]),
    .rx_valid    (lane_rx_valid[0]),
    .rx_first    (lane_rx_first[0]),
    .wr_en       (sram_wr_en[0]),
    .wr_addr     (sram_wr_addr[0]),
    .wr_data     (sram_wr_data[0]),
    .wr_ptr      (down_wr_ptr[8*0 +: 8]),
    .hdr_write   (down_hdr_write[0]),
    .hdr_seq     (down_hdr_seq[8*0 +: 8]),
    .hdr_type    (down_hdr_type[2*0 +: 2]),
    .hdr_slot    (down_hdr_slot[4*0 +: 4]),
    .slot_skip   (down_slot_skip[8*0 +: 8]),
    .read_slot   (down_read_slot[3*0 +: 3]),
    .read_hold   (down_read_hold[0]),
    .align_err   (align_err[0]),
    .align_words (align_words[0]),
    .overflow    (overflow[0])
  );

  ebuf_write u_ebuf_write1 (
    .clk         (gclk_down),
    .rst_n       (down_rst_n),
    .enable      (write_enable[1]),
    .locked      (lane_locked[1]),
    .stopped     (write_stopped[1]),
    .header_lost (header_lost[1]),
    .rx_data     (lane_rx_data[1]),
    .rx_hdr      (lane_rx_hdr[1]),
    .rx_valid    (lane_rx_valid[1]),
    .rx_first    (lane_rx_first[1]),
    .wr_en       (sram_wr_en[1]),
    .wr_addr     (sram_wr_addr[1]),
    .wr_data     (sram_wr_data[1]),
    .wr_ptr      (down_wr_ptr[8*1 +: 8]),
    .hdr_write   (down_hdr_write[1]),
    .hdr_seq     (down_hdr_seq[8*1 +: 8]),
    .hdr_type    (down_hdr_type[2*1 +: 2]),
    .hdr_slot    (down_hdr_slot[4*1 +: 4]),
    .slot_skip   (down_slot_skip[8*1 +: 8]),
    .read_slot   (down_read_slot[3*1 +: 3]),
    .read_hold   (down_read_hold[1]),
    .align_err   (align_err[1]),
    .align_words (align_words[1]),
    .overflow    (overflow[1])
  );

  ebuf_write u_ebuf_write2 (
    .clk         (gclk_down),
    .rst_n       (down_rst_n),
    .enable      (write_enable[2]),
    .locked      (lane_locked[2]),
    .stopped     (write_stopped[2]),
    .header_lost (header_lost[2]),
    .rx_data     (lane_rx_data[2]),
    .rx_hdr      (lane_rx_hdr[2]),
    .rx_valid    (lane_rx_valid[2]),
    .rx_first    (lane_rx_first[2]),
    .wr_en       (sram_wr_en[2]),
    .wr_addr     (sram_wr_addr[2]),
    .wr_data     (sram_wr_data[2]),
    .wr_ptr      (down_wr_ptr[8*2 +: 8]),
    .hdr_write   (down_hdr_write[2]),
    .hdr_seq     (down_hdr_seq[8*2 +: 8]),
    .hdr_type    (down_hdr_type[2*2 +: 2]),
    .hdr_slot    (down_hdr_slot[4*2 +: 4]),
    .slot_skip   (down_slot_skip[8*2 +: 8]),
    .read_slot   (down_read_slot[3*2 +: 3]),
    .read_hold   (down_read_hold[2]),
    .align_err   (align_err[2]),
    .align_words (align_words[2]),
    .overflow    (overflow[2])
  );

  ebuf_write u_ebuf_write3 (
    .clk         (gclk_down),
    .rst_n       (down_rst_n),
    .enable      (write_enable[3]),
    .locked      (lane_locked[3]),
    .stopped     (write_stopped[3]),
    .header_lost (header_lost[3]),
    .rx_data     (lane_rx_data[3]),
    .rx_hdr      (lane_rx_hdr[3]),
    .rx_valid    (lane_rx_valid[3]),
    .rx_first    (lane_rx_first[3]),
    .wr_en       (sram_wr_en[3]),
    .wr_addr     (sram_wr_addr[3]),
    .wr_data     (sram_wr_data[3]),
    .wr_ptr      (down_wr_ptr[8*3 +: 8]),
    .hdr_write   (down_hdr_write[3]),
    .hdr_seq     (down_hdr_seq[8*3 +: 8]),
    .hdr_type    (down_hdr_type[2*3 +: 2]),
    .hdr_slot    (down_hdr_slot[4*3 +: 4]),
    .slot_skip   (down_slot_skip[8*3 +: 8]),
    .read_slot   (down_read_slot[3*3 +: 3]),
    .read_hold   (down_read_hold[3]),
    .align_err   (align_err[3]),
    .align_words (align_words[3]),
    .overflow    (overflow[3])
  );

  ebuf_write u_ebuf_write4 (
    .clk         (gclk_up),
    .rst_n       (up_rst_n),
    .enable      (write_enable[4]),
    .locked      (lane_locked[4]),
    .stopped     (write_stopped[4]),
    .header_lost (header_lost[4]),
    .rx_data     (lane_rx_data[4]),
    .rx_hdr      (lane_rx_hdr[4]),
    .rx_valid    (lane_rx_valid[4]),
    .rx_first    (lane_rx_first[4]),
    .wr_en       (sram_wr_en[4]),
    .wr_addr     (sram_wr_addr[4]),
    .wr_data     (sram_wr_data[4]),
    .wr_ptr      (up_wr_ptr[8*0 +: 8]),
    .hdr_write   (up_hdr_write[0]),
    .hdr_seq     (up_hdr_seq[8*0 +: 8]),
    .hdr_type    (up_hdr_type[2*0 +: 2]),
    .hdr_slot    (up_hdr_slot[4*0 +: 4]),
    .slot_skip   (up_slot_skip[8*0 +: 8]),
    .read_slot   (up_read_slot[3*0 +: 3]),
    .read_hold   (up_read_hold[0]),
    .align_err   (align_err[4]),
    .align_words (align_words[4]),
    .overflow    (overflow[4])
  );

  ebuf_write u_ebuf_write5 (
    .clk         (gclk_up),
    .rst_n       (up_rst_n),
    .enable      (write_enable[5]),
    .locked      (lane_locked[5]),
    .stopped     (write_stopped[5]),
    .header_lost (header_lost[5]),
    .rx_data     (lane_rx_data[5]),
    .rx_hdr      (lane_rx_hdr[5]),
    .rx_valid    (lane_rx_valid[5]),
    .rx_first    (lane_rx_first[5]),
    .wr_en       (sram_wr_en[5]),
    .wr_addr     (sram_wr_addr[5]),
    .wr_data     (sram_wr_data[5]),
    .wr_ptr      (up_wr_ptr[8*1 +: 8]),
    .hdr_write   (up_hdr_write[1]),
    .hdr_seq     (up_hdr_seq[8*1 +: 8]),
    .hdr_type    (up_hdr_type[2*1 +: 2]),
    .hdr_slot    (up_hdr_slot[4*1 +: 4]),
    .slot_skip   (up_slot_skip[8*1 +: 8]),
    .read_slot   (up_read_slot[3*1 +: 3]),
    .read_hold   (up_read_hold[1]),
    .align_err   (align_err[5]),
    .align_words (align_words[5]),
    .overflow    (overflow[5])
  );

  ebuf_write u_ebuf_write6 (
    .clk         (gclk_up),
    .rst_n       (up_rst_n),
    .enable      (write_enable[6]),
    .locked      (lane_locked[6]),
    .stopped     (write_stopped[6]),
    .header_lost (header_lost[6]),
    .rx_data     (lane_rx_data[6]),
    .rx_hdr      (lane_rx_hdr[6]),
    .rx_valid    (lane_rx_valid[6]),
    .rx_first    (lane_rx_first[6]),
    .wr_en       (sram_wr_en[6]),
    .wr_addr     (sram_wr_addr[6]),
    .wr_data     (sram_wr_data[6]),
    .wr_ptr      (up_wr_ptr[8*2 +: 8]),
    .hdr_write   (up_hdr_write[2]),
    .hdr_seq     (up_hdr_seq[8*2 +: 8]),
    .hdr_type    (up_hdr_type[2*2 +: 2]),
    .hdr_slot    (up_hdr_slot[4*2 +: 4]),
    .slot_skip   (up_slot_skip[8*2 +: 8]),
    .read_slot   (up_read_slot[3*2 +: 3]),
    .read_hold   (up_read_hold[2]),
    .align_err   (align_err[6]),
    .align_words (align_words[6]),
    .overflow    (overflow[6])
  );

  ebuf_write u_ebuf_write7 (
    .clk         (gclk_up),
    .rst_n       (up_rst_n),
    .enable      (write_enable[7]),
    .locked      (lane_locked[7]),
    .stopped     (write_stopped[7]),
    .header_lost (header_lost[7]),
    .rx_data     (lane_rx_data[7]),
    .rx_hdr      (lane_rx_hdr[7]),
    .rx_valid    (lane_rx_valid[7]),
    .rx_first    (lane_rx_first[7]),
    .wr_en       (sram_wr_en[7]),
    .wr_addr     (sram_wr_addr[7]),
    .wr_data     (sram_wr_data[7]),
    .wr_ptr      (up_wr_ptr[8*3 +: 8]),
    .hdr_write   (up_hdr_write[3]),
    .hdr_seq     (up_hdr_seq[8*3 +: 8]),
    .hdr_type    (up_hdr_type[2*3 +: 2]),
    .hdr_slot    (up_hdr_slot[4*3 +: 4]),
    .slot_skip   (up_slot_skip[8*3 +: 8]),
    .read_slot   (up_read_slot[3*3 +: 3]),
    .read_hold   (up_read_hold[3]),
    .align_err   (align_err[7]),
    .align_words (align_words[7]),
    .overflow    (overflow[7])
  );

  // --------------------------------------------------------------------------
  // Elastic buffer SRAMs
  // --------------------------------------------------------------------------
  sram_128x64 u_sram0 (
    .clk         (gclk_down),
    .test_enable (scan_en),
    .wr_en       (sram_wr_en[0]),
    .wr_addr     (sram_wr_addr[0]),
    .wr_data     (sram_wr_data[0]),
    .rd_en       (down_rd_en[0]),
    .rd_addr     (down_rd_addr[7*0 +: 7]),
    .rd_data     (down_rd_data[64*0 +: 64])
  );

  sram_128x64 u_sram1 (
    .clk         (gclk_down),
    .test_enable (scan_en),
    .wr_en       (sram_wr_en[1]),
    .wr_addr     (sram_wr_addr[1]),
    .wr_data     (sram_wr_data[1]),
    .rd_en       (down_rd_en[1]),
    .rd_addr     (down_rd_addr[7*1 +: 7]),
    .rd_data     (down_rd_data[64*1 +: 64])
  );

  sram_128x64 u_sram2 (
    .clk         (gclk_down),
    .test_enable (scan_en),
    .wr_en       (sram_wr_en[2]),
    .wr_addr     (sram_wr_addr[2]),
    .wr_data     (sram_wr_data[2]),
    .rd_en       (down_rd_en[2]),
    .rd_addr     (down_rd_addr[7*2 +: 7]),
    .rd_data     (down_rd_data[64*2 +: 64])
  );

  sram_128x64 u_sram3 (
    .clk         (gclk_down),
    .test_enable (scan_en),
    .wr_en       (sram_wr_en[3]),
    .wr_addr     (sram_wr_addr[3]),
    .wr_data     (sram_wr_data[3]),
    .rd_en       (down_rd_en[3]),
    .rd_addr     (down_rd_addr[7*3 +: 7]),
    .rd_data     (down_rd_data[64*3 +: 64])
  );

  sram_128x64 u_sram4 (
    .clk         (gclk_up),
    .test_enable (scan_en),
    .wr_en       (sram_wr_en[4]),
    .wr_addr     (sram_wr_addr[4]),
    .wr_data     (sram_wr_data[4]),
    .rd_en       (up_rd_en[0]),
    .rd_addr     (up_rd_addr[7*0 +: 7]),
    .rd_data     (up_rd_data[64*0 +: 64])
  );

  sram_128x64 u_sram5 (
    .clk         (gclk_up),
    .test_enable (scan_en),
    .wr_en       (sram_wr_en[5]),
    .wr_addr     (sram_wr_addr[5]),
    .wr_data     (sram_wr_data[5]),
    .rd_en       (up_rd_en[1]),
    .rd_addr     (up_rd_addr[7*1 +: 7]),
    .rd_data     (up_rd_data[64*1 +: 64])
  );

  sram_128x64 u_sram6 (
    .clk         (gclk_up),
    .test_enable (scan_en),
    .wr_en       (sram_wr_en[6]),
    .wr_addr     (sram_wr_addr[6]),
    .wr_data     (sram_wr_data[6]),
    .rd_en       (up_rd_en[2]),
    .rd_addr     (up_rd_addr[7*2 +: 7]),
    .rd_data     (up_rd_data[64*2 +: 64])
  );

  sram_128x64 u_sram7 (
    .clk         (gclk_up),
    .test_enable (scan_en),
    .wr_en       (sram_wr_en[7]),
    .wr_addr     (sram_wr_addr[7]),
    .wr_data     (sram_wr_data[7]),
    .rd_en       (up_rd_en[3]),
    .rd_addr     (up_rd_addr[7*3 +: 7]),
    .rd_data     (up_rd_data[64*3 +: 64])
  );

  // --------------------------------------------------------------------------
  // Set readers
  // --------------------------------------------------------------------------
  // The down reader serves port B transmitters, the up reader port A.
  ebuf_read u_ebuf_read_down (
    .clk           (gclk_down),
    .rst_n         (down_rst_n),
    .enable        (ctrl_enable),
    .start_fill    (start_fill),
    .credits       (credits),
    .offset_manual (ctrl_offset_manual),
    .offset_prog   (offset_prog[15:0]),
    .member        (member_down),
    .drain         (drain_down),
    .tx_active     (tx_active_down),
    .tx_release    (tx_release_down),
    .hold          (hold_down),
    .running       (down_running),
    .drained       (down_drained),
    .fed           (down_fed),
    .held          (down_held),
    .feed          (down_feed),
    .wr_ptr        (down_wr_ptr),
    .hdr_write     (down_hdr_write),
    .hdr_seq       (down_hdr_seq),
    .hdr_type      (down_hdr_type),
    .hdr_slot      (down_hdr_slot),
    .slot_skip     (down_slot_skip),
    .header_lost   (header_lost[3:0]),
    .read_slot     (down_read_slot),
    .read_hold     (down_read_hold),
    .rd_en         (down_rd_en),
    .rd_addr       (down_rd_addr),
    .rd_data       (down_rd_data),
    .out_valid     (down_out_valid),
    .out_hdr       (down_out_hdr),
    .out_data      (down_out_data),
    .tx_credit     (lane_tx_credit[7:4]),
    .restart       (port_b_restart),
    .set_running   (down_set_running),
    .offset_used   (down_offset_used),
    .drop          (down_drop),
    .repeat_skip   (down_repeat)
  );

  ebuf_read u_ebuf_read_up (
    .clk           (gclk_up),
    .rst_n         (up_rst_n),
    .enable        (ctrl_enable),
    .start_fill    (start_fill),
    .credits       (credits),
    .offset_manual (ctrl_offset_manual),
    .offset_prog   (offset_prog[31:16]),
    .member        (member_up),
    .drain         (drain_up),
    .tx_active     (tx_active_up),
    .tx_release    (tx_release_up),
    .hold          (hold_up),
    .running       (up_running),
    .drained       (up_drained),
    .fed           (up_fed),
    .held          (up_held),
    .feed          (up_feed),
    .wr_ptr        (up_wr_ptr),
    .hdr_write     (up_hdr_write),
    .hdr_seq       (up_hdr_seq),
    .hdr_type      (up_hdr_type),
    .hdr_slot      (up_hdr_slot),
    .slot_skip     (up_slot_skip),
    .header_lost   (header_lost[7:4]),
    .read_slot     (up_read_slot),
    .read_hold     (up_read_hold),
    .rd_en         (up_rd_en),
    .rd_addr       (up_rd_addr),
    .rd_data       (up_rd_data),
    .out_valid     (up_out_valid),
    .out_hdr       (up_out_hdr),
    .out_data      (up_out_data),
    .tx_credit     (lane_tx_credit[3:0]),
    .restart       (port_a_restart),
    .set_running   (up_set_running),
    .offset_used   (up_offset_used),
    .drop          (up_drop),
    .repeat_skip   (up_repeat)
  );

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------
  xbar u_xbar (
    .clk        (core_clk),
    .clk_down   (gclk_down),
    .clk_up     (gclk_up),
    .rst_n      (core_rst_sync_n),
    .map_shadow (xbar_map),
    .apply      (xbar_apply),
    .down_valid (down_out_valid),
    .down_hdr   (down_out_hdr),
    .down_data  (down_out_data),
    .up_valid   (up_out_valid),
    .up_hdr     (up_out_hdr),
    .up_data    (up_out_data),
    .tx_valid   (xbar_tx_valid),
    .tx_hdr     (lane_tx_hdr),
    .tx_data    (lane_tx_data),
    .tx_source  (xbar_source)
  );

  // The readers emit a word for every source index on each step, so a lane
  // takes the crossbar's word only when its reader fed it on that step, and
  // only while it transmits. The feed flags are registered alongside the
  // crossbar's output registers, in the same half.
  always_ff @(posedge gclk_down) begin
    if (!down_rst_n) begin
      feed_down_q <= '0;
    end else begin
      feed_down_q <= down_feed;
    end
  end

  always_ff @(posedge gclk_up) begin
    if (!up_rst_n) begin
      feed_up_q <= '0;
    end else begin
      feed_up_q <= up_feed;
    end
  end

  assign lane_tx_valid = xbar_tx_valid & {feed_down_q, feed_up_q} & lane_dir_tx & lane_enable;

  // --------------------------------------------------------------------------
  // Transition sequencer
  // --------------------------------------------------------------------------
  seq u_seq (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .ctrl_enable    (ctrl_enable),
    .ctrl_asym      (ctrl_asym),
    .lock_timeout   (lock_timeout),
    .apply_request  (apply_request),
    .lane_ready     (lane_ready),
    .lane_locked    (lane_locked),
    .lane_tx_empty  (lane_tx_empty),
    .lane_enable    (lane_enable),
    .lane_dir_tx    (lane_dir_tx),
    .lane_dir       (seq_lane_dir),
    .lane_state     (seq_lane_state),
    .gate_lane      (gate_lane),
    .gate_down      (gate_down),
    .gate_up        (gate_up),
    .write_enable   (write_enable),
    .write_stopped  (write_stopped),
    .member_down    (member_down),
    .member_up      (member_up),
    .drain_down     (drain_down),
    .drain_up       (drain_up),
    .tx_active_down (tx_active_down),
    .tx_active_up   (tx_active_up),
    .tx_release_down(tx_release_down),
    .tx_release_up  (tx_release_up),
    .hold_down      (hold_down),
    .hold_up        (hold_up),
    .running_down   (down_running),
    .running_up     (up_running),
    .drained_down   (down_drained),
    .drained_up     (up_drained),
    .fed_down       (down_fed),
    .fed_up         (up_fed),
    .tx_source      (xbar_source),
    .held_down      (down_held),
    .held_up        (up_held),
    .xbar_apply     (xbar_apply),
    .status_config  (status_config),
    .status_busy    (status_busy),
    .status_fail    (status_fail)
  );

  // Output registers beside the south pins, so the spine wire from the
  // sequencer gets a whole cycle and the pins see one flop each.
  always_ff @(posedge core_clk) begin
    lane_dir   <= seq_lane_dir;
    lane_state <= seq_lane_state;
  end

  // --------------------------------------------------------------------------
  // Registers and AHB-Lite slave
  // --------------------------------------------------------------------------
  ahb_regs u_ahb_regs (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hrst_n       (hclk_rst_sync_n),
    .hsel         (ahb_hsel),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .haddr        (ahb_haddr),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hrdata       (ahb_hrdata),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .bridge_ready (bridge_ready),
    .start        (bridge_start),
    .start_write  (bridge_write),
    .start_addr   (bridge_addr),
    .start_wdata  (bridge_wdata),
    .done         (bridge_done),
    .done_rdata   (bridge_rdata)
  );

  reg_cdc u_reg_cdc (
    .hclk         (hclk),
    .hrst_n       (hclk_rst_sync_n),
    .bridge_ready (bridge_ready),
    .start        (bridge_start),
    .start_write  (bridge_write),
    .start_addr   (bridge_addr),
    .start_wdata  (bridge_wdata),
    .done         (bridge_done),
    .done_rdata   (bridge_rdata),
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata)
  );

  core_regs u_core_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .ctrl_enable        (ctrl_enable),
    .ctrl_asym          (ctrl_asym),
    .ctrl_offset_manual (ctrl_offset_manual),
    .start_fill         (start_fill),
    .credits            (credits),
    .lock_timeout       (lock_timeout),
    .xbar_map           (xbar_map),
    .xbar_apply         (apply_request),
    .offset_prog        (offset_prog),
    .status_config      (status_config),
    .status_busy        (status_busy),
    .status_fail        (status_fail),
    .status_down_run    (down_set_running),
    .status_up_run      (up_set_running),
    .lane_dir           (seq_lane_dir),
    .lane_state         (seq_lane_state),
    .offset_force       ({up_offset_used, down_offset_used}),
    .lane_locked        (lane_locked),
    .hdr_err            (lane_hdr_err),
    .align_err          (align_err),
    .align_words        (align_words),
    .overflow           (overflow),
    .underflow          (lane_underflow),
    .drop_down          (down_drop),
    .repeat_down        (down_repeat),
    .drop_up            (up_drop),
    .repeat_up          (up_repeat)
  );

  // The top chains are stitched after placement
  assign unused_bits = scan_in[SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS];

endmodule
