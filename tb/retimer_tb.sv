// ----------------------------------------------------------------------------
// retimer_tb.sv  Self-checking top-level testbench of the retimer
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module retimer_tb;

  import retimer_pkg::*;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic                 core_clk;
  logic                 core_rst_n;
  logic [LANES-1:0]     rx_clk;
  logic [LANES-1:0]     rx_rst_n;
  logic                 tx_clk_a;
  logic                 tx_clk_b;
  logic                 tx_rst_n_a;
  logic                 tx_rst_n_b;
  logic                 hclk;
  logic                 hresetn;
  logic [64*LANES-1:0]  phy_rx_data;
  logic [LANES-1:0]     phy_rx_valid;
  logic [64*LANES-1:0]  phy_tx_data;
  logic [LANES-1:0]     lane_dir;
  logic [2*LANES-1:0]   lane_state;
  logic                 ahb_hsel;
  logic [1:0]           ahb_htrans;
  logic                 ahb_hwrite;
  logic [2:0]           ahb_hsize;
  logic [7:0]           ahb_haddr;
  logic [31:0]          ahb_hwdata;
  logic                 ahb_hready;
  logic [31:0]          ahb_hrdata;
  logic                 ahb_hreadyout;
  logic                 ahb_hresp;
  logic                 scan_en   = 1'b0;
  logic                 test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  retimer dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .tx_clk_a      (tx_clk_a),
    .tx_clk_b      (tx_clk_b),
    .tx_rst_n_a    (tx_rst_n_a),
    .tx_rst_n_b    (tx_rst_n_b),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .phy_rx_data   (phy_rx_data),
    .phy_rx_valid  (phy_rx_valid),
    .phy_tx_data   (phy_tx_data),
    .lane_dir      (lane_dir),
    .lane_state    (lane_state),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================
  string   test_name   = "workload";
  int      error_count = 0;
  realtime watchdog_ns = 100000.0;

  task automatic fail_now(input string message);
    error_count++;
    if (error_count <= 30)
      $display("BENCH FAIL  t=%0.3f ns  run=%s  %s", $realtime, test_name, message);
    if (error_count == 30)
      $display("BENCH FAIL  further word errors not printed");
  endtask

  // Errors of a run's steps are always printed
  task automatic fail_step(input string message);
    error_count++;
    $display("BENCH FAIL  t=%0.3f ns  run=%s  %s", $realtime, test_name, message);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Index 0 is core_clk, 1 to 8 rx_clk[7:0], 9 tx_clk_a, 10 tx_clk_b, 11 hclk.
  // Edges are placed on an exact time line, so an offset in ppm survives the
  // 1 ps rounding of each half period.
  localparam int CLOCKS = 12;

  realtime clock_period [CLOCKS];
  realtime clock_phase  [CLOCKS];
  logic    clock_line   [CLOCKS];
  bit      clocks_go    = 1'b0;
  bit      streams_on   = 1'b0;
  bit      in_reset     = 1'b1;
  bit      port_quiet [2] = '{1'b0, 1'b0};

  assign core_clk = clock_line[0];
  assign tx_clk_a = clock_line[9];
  assign tx_clk_b = clock_line[10];
  assign hclk     = clock_line[11];

  for (genvar c = 0; c < CLOCKS; c++) begin : g_clock
    if (c >= 1 && c <= LANES) begin : g_rx
      assign rx_clk[c - 1] = clock_line[c];
    end

    initial begin
      realtime next_edge;

      clock_line[c] = 1'b0;
      wait (clocks_go);
      next_edge = clock_phase[c];
      forever begin
        #(next_edge - $realtime);
        clock_line[c] = ~clock_line[c];
        next_edge += 0.5 * clock_period[c];
      end
    end
  end

  function automatic realtime offset_period(input realtime nominal, input real ppm);
    return nominal / (1.0 + ppm * 1.0e-6);
  endfunction

  // ==========================================================================
  // Stream, checker, bus and monitor parts
  // ==========================================================================
  `include "retimer_tb_stream.svh"
  `include "retimer_tb_check.svh"
  `include "retimer_tb_ahb.svh"
  `include "retimer_tb_runs.svh"
  `include "retimer_tb_steps.svh"
  `include "retimer_tb_upset.svh"
  `include "retimer_tb_settings.svh"
  `include "retimer_tb_status.svh"
  `include "retimer_tb_crossings.svh"
  `include "retimer_tb_port.svh"
  `include "retimer_tb_assert.svh"
  `include "retimer_tb_lanes.svh"
  `include "retimer_tb_start.svh"

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #1;
    #(watchdog_ns);
    fail_now($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL  watchdog");
    $finish;
  end

endmodule
