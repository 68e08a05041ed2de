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

  // four lanes
  input  logic [3:0] start_ready,
  input  logic [3:0] forwarding,
  output logic       lane_tx_rst_n,
  output logic       cw_start,
  output logic       cw_idle,
  output logic       cw_skip
);

  // A restart places the next boundary this many cycles after the synchronized
  // toggle is seen, so the set's first header has waited about five words in
  // the transmit FIFO (read, crossbar, FIFO write and its synchronizer first).
  localparam logic [3:0] RESTART_PHASE = 4'd13;

  // The restarted boundary waits at most this many cycles for the lanes,
  // the largest extra delay of the write pointer's crossing
  localparam logic [1:0] START_WAIT = 2'd2;

  logic       rst_n;
  logic       core_ready;
  logic       restart_sync;
  logic       restart_seen;
  logic       restart_edge;
  logic [3:0] phase;
  logic       boundary_due;
  logic       first_due;
  logic [1:0] waited;
  logic       wait_lanes;
  logic       pulled_in;
  logic       lanes_rst_n;
  logic       boundary_q;
  logic [5:0] cw_count;
  logic       forwarded;
  logic       skip_due;

  // ---------------------------------------------------------------------------
  // Reset and restart synchronizers
  // ---------------------------------------------------------------------------
  rst_sync u_rst_sync (
    .clk        (tx_clk),
    .rst_n      (tx_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n)
  );

  // The toggle's synchronizer runs through a transmit reset, and the
  // reference follows it there, so a toggle left at 1 by the last start is
  // not taken for a restart after the release.
  cdc_sync #(
    .WIDTH (1)
  ) u_restart_sync (
    .clk   (tx_clk),
    .rst_n (1'b1),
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
  // The first boundary after a restart is held, with the phase, until every
  // lane shows its header and the next word or START_WAIT cycles have passed. A
  // lane that transmits but is not fed holds it for the whole wait.
  assign boundary_due = (phase == 4'd15);
  assign wait_lanes   = first_due && boundary_due && !(&start_ready) && (waited != START_WAIT);

  // The lanes take the reset one edge after lane_tx_rst_n falls, so the phase
  // runs on until then and no lane still out of reset misses a boundary. The
  // release is not delayed.
  always_ff @(posedge tx_clk) begin
    if (!rst_n && !lane_tx_rst_n) begin
      restart_seen <= restart_sync;
      phase        <= '0;
      first_due    <= 1'b0;
      waited       <= '0;
      cw_start     <= 1'b0;
      pulled_in    <= 1'b0;
      cw_skip      <= 1'b0;
    end else begin
      restart_seen <= restart_sync;

      // A boundary is pulled in to the cycle after the toggle is seen, so the
      // codeword in progress is cut short and never runs past 16 words, and
      // the lanes send an own skip codeword up to the restarted boundary. The
      // set's first header therefore follows a skip at every phase, and the
      // run between skip groups is that of the set's input. The lanes start
      // an own codeword there even with a header at the head, because a fast
      // write pointer crossing can already show the set's first header.
      if (restart_edge) begin
        phase     <= RESTART_PHASE;
        first_due <= 1'b1;
        waited    <= '0;
        cw_start  <= 1'b1;
        pulled_in <= 1'b1;
        cw_skip   <= 1'b1;
      end else if (wait_lanes) begin
        waited    <= waited + 2'd1;
        cw_start  <= 1'b0;
        pulled_in <= 1'b0;
        cw_skip   <= 1'b0;
      end else begin
        phase     <= phase + 4'd1;
        cw_start  <= boundary_due;
        pulled_in <= 1'b0;
        cw_skip   <= boundary_due && skip_due;
        if (boundary_due) begin
          first_due <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Own skip places
  // ---------------------------------------------------------------------------
  // The lanes take their own skip codewords from cw_skip, so every lane of
  // the port sends the same skip places and sequence numbers. Boundaries 62
  // and 63 of the counter are skips, and so is the boundary after a codeword
  // that any lane of the port forwarded, so a lane that leaves the set's
  // stream sends a skip first. The counter and the flag follow the lanes'
  // own reset, one register after lane_tx_rst_n.
  always_ff @(posedge tx_clk) begin
    lanes_rst_n <= lane_tx_rst_n;
    boundary_q  <= cw_start;
  end

  always_ff @(posedge tx_clk) begin
    if (!lanes_rst_n) begin
      cw_count  <= '0;
      forwarded <= 1'b0;
    end else begin
      if (cw_start) begin
        cw_count <= cw_count + 6'd1;
      end
      if (boundary_q) begin
        forwarded <= (forwarding != 4'd0);
      end
    end
  end

  assign skip_due = (&cw_count[5:1]) || forwarded;

  // An old boundary in the cycle in which the toggle is seen starts an own
  // codeword too. A slow toggle can come after a fast write pointer, so the
  // header may already stand at the head there.
  assign cw_idle = pulled_in | (cw_start & restart_edge);

  // lane reset, registered so all four lanes leave reset on one edge
  always_ff @(posedge tx_clk) begin
    lane_tx_rst_n <= rst_n;
  end

endmodule
