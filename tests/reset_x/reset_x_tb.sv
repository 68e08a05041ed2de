// ----------------------------------------------------------------------------
// reset_x_tb.sv  No unknown control output after each reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_NS = 0.9412;
  localparam real LINK_NS = 1.6;
  localparam real HCLK_NS = 5.0;

  // Long enough for every clock, synchronizer and handshake that a reset reaches
  localparam real RESET_NS  = 400.0;
  localparam real SETTLE_NS = 50.0;
  localparam real WATCH_NS  = 300.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic       core_clk = 1'b0;
  logic [7:0] rx_clk = '0;
  logic       tx_clk_a = 1'b0;
  logic       tx_clk_b = 1'b0;
  logic       hclk = 1'b0;

  always #(CORE_NS / 2.0) core_clk = ~core_clk;
  always #(HCLK_NS / 2.0) hclk = ~hclk;
  always #(LINK_NS / 2.0 * 1.0003) tx_clk_a = ~tx_clk_a;
  always #(LINK_NS / 2.0 * 0.9997) tx_clk_b = ~tx_clk_b;
  for (genvar i = 0; i < 8; i++) begin : g_rx_clock
    always #(LINK_NS / 2.0 * (1.0 + (i - 4) * 0.0001)) rx_clk[i] = ~rx_clk[i];
  end

  // ==========================================================================
  // Device
  // ==========================================================================
  logic         core_rst_n;
  logic [7:0]   rx_rst_n;
  logic         tx_rst_n_a;
  logic         tx_rst_n_b;
  logic         hresetn;
  logic [511:0] phy_rx_data = '0;
  logic [7:0]   phy_rx_valid = '0;
  wire  [511:0] phy_tx_data;
  wire  [7:0]   lane_dir;
  wire  [15:0]  lane_state;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [79:0]  scan_out;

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
    .ahb_hsel      (1'b0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_haddr     (8'h00),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (80'h0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Unknown outputs while watched
  // ==========================================================================
  bit    watching = 0;
  string phase = "";
  int    errors = 0;
  int    samples = 0;

  task automatic report(string name);
    if (errors < 40)
      $display("%t %s: %s has unknown bits", $realtime, phase, name);
    errors++;
  endtask

  always @(negedge core_clk) begin
    if (watching) begin
      samples++;
      if ($isunknown(lane_dir))      report("lane_dir");
      if ($isunknown(lane_state))    report("lane_state");
      if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout");
      if ($isunknown(ahb_hresp))     report("ahb_hresp");
      if ($isunknown(phy_tx_data))   report("phy_tx_data");
    end
  end

  task automatic watch(string name);
    phase = name;
    #(SETTLE_NS);
    watching = 1;
    #(WATCH_NS);
    watching = 0;
  endtask

  // ==========================================================================
  // Reset sequence
  // ==========================================================================
  initial begin
    core_rst_n = 1'b0;
    rx_rst_n   = '0;
    tx_rst_n_a = 1'b0;
    tx_rst_n_b = 1'b0;
    hresetn    = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    rx_rst_n   = '1;
    tx_rst_n_a = 1'b1;
    tx_rst_n_b = 1'b1;
    hresetn    = 1'b1;
    watch("all resets");

    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    watch("core_rst_n");

    for (int i = 0; i < 8; i++) begin
      rx_rst_n[i] = 1'b0;
      #(RESET_NS);
      rx_rst_n[i] = 1'b1;
      watch($sformatf("rx_rst_n[%0d]", i));
    end

    tx_rst_n_a = 1'b0;
    #(RESET_NS);
    tx_rst_n_a = 1'b1;
    watch("tx_rst_n_a");

    tx_rst_n_b = 1'b0;
    #(RESET_NS);
    tx_rst_n_b = 1'b1;
    watch("tx_rst_n_b");

    hresetn = 1'b0;
    #(RESET_NS);
    hresetn = 1'b1;
    watch("hresetn");

    if (samples == 0) begin
      $error("RESET X FAIL: no output was sampled");
    end else if (errors != 0) begin
      $error("RESET X FAIL: %0d samples with unknown control outputs", errors);
    end else begin
      $display("RESET X PASS: %0d samples after 14 resets, no unknown control output", samples);
    end
    $finish;
  end

endmodule
