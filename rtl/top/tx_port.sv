// ----------------------------------------------------------------------------
// tx_port.sv  Port transmit reset and codeword phase
// ----------------------------------------------------------------------------
module tx_port (
  input  logic tx_clk,
  input  logic tx_rst_n,
  input  logic test_mode,

  // core requests
  input  logic core_rst_n,
  input  logic restart,

  // to the four lanes
  output logic lane_tx_rst_n,
  output logic cw_start
);

  // A restart places the next boundary this many cycles after the synchronized
  // toggle is seen, so the set's first header has waited about five words in
  // the transmit FIFO (read, crossbar, FIFO write and its synchronizer first).
  localparam logic [3:0] RESTART_PHASE = 4'd13;

  logic       rst_n;
  logic       core_ready;
  logic       restart_sync;
  logic       restart_seen;
  logic       restart_edge;
  logic [3:0] phase;

  // ---------------------------------------------------------------------------
  // Reset and restart synchronizers
  // ---------------------------------------------------------------------------
  rst_sync u_rst_sync (
    .clk        (tx_clk),
    .rst_n      (tx_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n)
  );

  cdc_sync #(
    .WIDTH (1)
  ) u_restart_sync (
    .clk   (tx_clk),
    .rst_n (rst_n),
    .d     (restart),
    .q     (restart_sync)
  );

  // The core reset clears the toggle, and it is synchronized beside it so
  // that it is seen no later than the toggle and the reset is not taken for
  // a restart. The reference follows the toggle while the core is in reset.
  cdc_sync #(
    .WIDTH (1)
  ) u_core_rst_sync (
    .clk   (tx_clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  assign restart_edge = core_ready && (restart_sync ^ restart_seen);

  // ---------------------------------------------------------------------------
  // Codeword phase
  // ---------------------------------------------------------------------------
  always_ff @(posedge tx_clk) begin
    if (!rst_n) begin
      restart_seen <= 1'b0;
      phase        <= '0;
      cw_start     <= 1'b0;
    end else begin
      restart_seen <= restart_sync;
      if (restart_edge) begin
        phase <= RESTART_PHASE;
      end else begin
        phase <= phase + 4'd1;
      end

      // A boundary due before the restarted one is pulled in to the next
      // cycle, while the transmit FIFOs are still empty, so the codeword in
      // progress is cut short and never runs past 16 words.
      if (restart_edge) begin
        cw_start <= (phase >= RESTART_PHASE);
      end else begin
        cw_start <= (phase == 4'd15);
      end
    end
  end

  // lane reset, registered so all four lanes leave reset on one edge
  always_ff @(posedge tx_clk) begin
    lane_tx_rst_n <= rst_n;
  end

endmodule
