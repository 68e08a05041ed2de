// ----------------------------------------------------------------------------
// retimer_tb_assert.svh  Reset, pin and bus monitors of the testbench
// ----------------------------------------------------------------------------

// ============================================================================
// Core reset at the lane pins
// ============================================================================
// lane_state and lane_dir come from sequencer registers through one pin
// register. The core reset reaches the sequencer at once and leaves it
// through the two-flop synchronizer, so the pins show every lane OFF from
// the second core_clk edge of a reset, and show every lane in TRAIN from the
// fourth edge after its release, not before. Lanes 2 and 6 turn to the
// symmetric directions only once they are off and lane 2's output is zero,
// so lane_dir may keep its value from before the reset up to the reset's
// 16th edge, and must be symmetric from then on.
// The first reset is not judged while it is held, because a netlist started
// from random values clears its pipeline only within the reset's minimum
// length. With slow crossings TRAIN may come up to two edges later.
localparam logic [7:0] FIXED_LANES     = 8'b1011_1011;
localparam int         CORE_PIN_EDGES  = 2;
localparam int         CORE_LEAVE_EDGE = 4;
localparam int         CORE_TURN_EDGES = 16;

int          core_reset_edges   = 0;
int          core_release_edges = 0;
bit          core_reset_long    = 1'b0;
bit          core_reset_seen    = 1'b0;
logic [7:0]  pin_dir_last       = 'x;
logic [7:0]  core_reset_dir;

always @(negedge core_rst_n) begin
  core_reset_edges = 0;
  core_reset_dir   = lane_dir;
end

always @(posedge core_rst_n) begin
  core_reset_long    = core_reset_edges > CORE_PIN_EDGES;
  core_release_edges = 0;
  core_reset_seen    = 1'b1;
end

always @(posedge core_clk) begin
  if (core_rst_n !== 1'b1)
    core_reset_edges++;
  else
    core_release_edges++;
end

always @(negedge core_clk) begin
  logic [15:0] state;
  logic [7:0]  direction;
  int          leave_last;
  int          turn_last;

  state      = lane_state;
  direction  = lane_dir;
  leave_last = CORE_LEAVE_EDGE + release_slack();
  turn_last  = CORE_TURN_EDGES;

  // Reset held
  if (core_rst_n === 1'b0 && core_reset_seen && core_reset_edges >= CORE_PIN_EDGES) begin
    if (corrupt_now("coreoff", 0))
      state[1] = 1'b1;
    if (state !== '0 || (direction !== TRANSMIT_SYM && (direction !== core_reset_dir || core_reset_edges >= turn_last)))
      fail_now($sformatf("core reset %0d edges in: lane_state %h, lane_dir %b, expected every lane OFF and %b (%b allowed before edge %0d)",
                         core_reset_edges, state, direction, TRANSMIT_SYM, core_reset_dir, turn_last));
  end

  // Release through the synchronizer
  if (core_rst_n === 1'b1 && core_reset_long && core_release_edges > 0 && core_release_edges <= leave_last) begin
    if (core_release_edges == CORE_LEAVE_EDGE - 1 && corrupt_now("coreleave", 0))
      state = 16'h5555;
    if (core_release_edges < CORE_LEAVE_EDGE && state !== '0)
      fail_now($sformatf("lane_state %h at core_clk edge %0d after the core reset release, expected every lane OFF until edge %0d",
                         state, core_release_edges, CORE_LEAVE_EDGE));
    if (core_release_edges >= CORE_LEAVE_EDGE && core_release_edges < leave_last && state !== '0 && state !== 16'h5555)
      fail_now($sformatf("lane_state %h at core_clk edge %0d after the core reset release, expected every lane OFF or in TRAIN",
                         state, core_release_edges));
    if (core_release_edges == leave_last && state !== 16'h5555)
      fail_now($sformatf("lane_state %h at core_clk edge %0d after the core reset release, expected every lane in TRAIN",
                         state, core_release_edges));
  end

  // Running: only lanes 2 and 6 leave their direction or go OFF or DRAIN
  if (core_rst_n === 1'b1 && core_release_edges > leave_last && !$isunknown({state, direction})) begin
    if (corrupt_now("lanedir", 0))
      direction[3] = ~direction[3];
    if ((direction & FIXED_LANES) !== (TRANSMIT_SYM & FIXED_LANES))
      fail_now($sformatf("lane_dir %b: a lane other than 2 and 6 left its direction", direction));
    for (int i = 0; i < LANES; i++)
      if (FIXED_LANES[i] && (state[2 * i +: 2] == STATE_OFF || state[2 * i +: 2] == STATE_DRAIN))
        fail_now($sformatf("lane %0d in state %0d at lane_state, which only lanes 2 and 6 take outside a core reset",
                           i, state[2 * i +: 2]));
    if (!$isunknown(pin_dir_last) && direction !== pin_dir_last
        && (state[5:4] !== STATE_OFF || state[13:12] !== STATE_OFF))
      fail_now($sformatf("lane_dir %b to %b while lanes 2 and 6 are in states %0d and %0d, not both OFF",
                         pin_dir_last, direction, state[5:4], state[13:12]));
  end
  pin_dir_last = direction;
end

// ============================================================================
// Transmit reset release
// ============================================================================
// The port's reset leaves its two-flop synchronizer on the second tx_clk edge
// after tx_rst_n rises, the phase counter starts on the third and reaches its
// boundary 15 edges later, and the output register shows the first header
// one edge after that. Until then every lane of the port sends zero.
// A restart toggle left high by a set start is taken again as the restart
// synchronizer leaves reset, which loads the phase 10 edges sooner, so the
// first header then comes on edge 9. With slow crossings the reset may leave
// its synchronizer two edges later, and the restart two more.
localparam int TX_HEADER_EDGE  = 19;
localparam int TX_RESTART_EDGE = 9;

int       tx_reset_edges   [2] = '{0, 0};
int       tx_release_edges [2] = '{0, 0};
bit       tx_follow        [2] = '{1'b0, 1'b0};
bit [3:0] tx_header_due    [2];
bit       tx_shift         [2] = '{1'b0, 1'b0};

task automatic tx_release(input int port);
  tx_release_edges[port] = 0;
  tx_follow[port]        = tx_reset_edges[port] >= 4 && !in_reset;
  for (int q = 0; q < 4; q++)
    tx_header_due[port][q] = core_rst_n === 1'b1 && lane_dir[4 * port + q] === 1'b1
                             && lane_state[2 * (4 * port + q) +: 2] !== STATE_OFF;
endtask

task automatic tx_edge(input int port, input logic reset_n);
  if (reset_n !== 1'b1) begin
    tx_reset_edges[port]++;
    tx_follow[port] = 1'b0;
  end else begin
    tx_release_edges[port]++;
    tx_reset_edges[port] = 0;
  end
endtask

task automatic tx_sample(input int port);
  int    edge_count;
  int    slack;
  bit    boundary;
  bit    restart_window;
  bit    header_window;
  string due_edges;

  if (!tx_follow[port])
    return;
  if (tx_header_due[port] != '0 && corrupt_now("txrelease", 4 * port))
    tx_shift[port] = 1'b1;
  edge_count = tx_release_edges[port] + tx_shift[port];
  slack      = release_slack();
  due_edges  = (slack == 0) ? $sformatf("edge %0d or %0d", TX_RESTART_EDGE, TX_HEADER_EDGE)
               : $sformatf("edges %0d to %0d or %0d to %0d", TX_RESTART_EDGE, TX_RESTART_EDGE + 2 * slack,
                           TX_HEADER_EDGE, TX_HEADER_EDGE + slack);
  restart_window = edge_count >= TX_RESTART_EDGE && edge_count <= TX_RESTART_EDGE + 2 * slack;
  header_window  = edge_count >= TX_HEADER_EDGE && edge_count < TX_HEADER_EDGE + slack;

  // The restarted phase shows on every lane due at once
  boundary = 1'b0;
  for (int q = 0; q < 4; q++) begin
    int j;

    j = 4 * port + q;
    if (core_rst_n !== 1'b1 || lane_dir[j] !== 1'b1 || lane_state[2 * j +: 2] === STATE_OFF)
      tx_header_due[port][q] = 1'b0;
    if (restart_window && tx_header_due[port][q] && is_header(phy_tx_data[64 * j +: 64]))
      boundary = 1'b1;
    if (header_window && is_header(phy_tx_data[64 * j +: 64]))
      boundary = 1'b1;
  end
  if (edge_count == TX_HEADER_EDGE + slack)
    boundary = 1'b1;

  for (int q = 0; q < 4; q++) begin
    int          j;
    logic [63:0] word;

    j    = 4 * port + q;
    word = phy_tx_data[64 * j +: 64];
    if (!boundary && word !== '0)
      fail_now($sformatf("lane %0d: phy_tx_data %h at tx_clk edge %0d after the transmit reset, expected zero before the first boundary (%s)",
                         j, word, edge_count, due_edges));
    if (boundary && tx_header_due[port][q] && !is_header(word))
      fail_now($sformatf("lane %0d: phy_tx_data %h at tx_clk edge %0d after the transmit reset, expected the port's first header",
                         j, word, edge_count));
  end
  if (boundary)
    tx_follow[port] = 1'b0;
endtask

always @(posedge tx_rst_n_a)
  tx_release(0);

always @(posedge tx_rst_n_b)
  tx_release(1);

always @(posedge tx_clk_a)
  tx_edge(0, tx_rst_n_a);

always @(posedge tx_clk_b)
  tx_edge(1, tx_rst_n_b);

always @(negedge tx_clk_a)
  tx_sample(0);

always @(negedge tx_clk_b)
  tx_sample(1);

// ============================================================================
// AHB-Lite slave around hresetn
// ============================================================================
// While hresetn is low the slave shows a zero-wait OKAY. An access to ID or
// BRIDGE whose address phase is taken on the first hclk edge after hresetn
// rises is held for exactly 2 wait states, and on the second edge for 1,
// because the synchronizer releases the slave on the second edge. Any later
// one has none. With slow crossings the release may come two edges later.
int         bus_reset_edges   = 0;
int         bus_release_edges = 0;
bit         bus_data          = 1'b0;
int         bus_waits         = 0;
int         bus_edge          = 0;
logic [7:0] bus_addr;
bit         bus_fixed;

always @(negedge hresetn)
  bus_reset_edges = 0;

always @(posedge hresetn)
  bus_release_edges = 0;

always @(posedge hclk) begin
  if (hresetn !== 1'b1) begin
    bus_reset_edges++;
    bus_data = 1'b0;
  end else begin
    bus_release_edges++;

    // Data phase of the access in flight
    if (bus_data && ahb_hreadyout === 1'b1) begin
      int fewest;
      int most;

      bus_data = 1'b0;
      fewest   = (bus_edge <= 2) ? 3 - bus_edge : 0;
      most     = (bus_edge <= 2 + release_slack()) ? 3 + release_slack() - bus_edge : 0;
      if (corrupt_now("heldwait", 0))
        bus_waits++;
      if (bus_fixed && (bus_waits < fewest || bus_waits > most || ahb_hresp !== 1'b0))
        fail_now($sformatf("AHB: access to %h taken %0d hclk edges after hresetn rose ended after %0d wait states with HRESP %b, expected OKAY after %s",
                           bus_addr, bus_edge, bus_waits, ahb_hresp,
                           (fewest == most) ? $sformatf("%0d", fewest) : $sformatf("%0d to %0d", fewest, most)));
    end else if (bus_data) begin
      bus_waits++;
    end

    // Address phase
    if (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1) begin
      bus_data  = 1'b1;
      bus_waits = 0;
      bus_edge  = bus_release_edges;
      bus_addr  = ahb_haddr;
      bus_fixed = ahb_hsize == HSIZE_WORD && (ahb_haddr == ADDR_ID || ahb_haddr == ADDR_BRIDGE);
    end
  end
end

always @(negedge hclk) begin
  bit ready;

  ready = ahb_hreadyout;
  if (hresetn === 1'b0 && bus_reset_edges >= 1 && corrupt_now("busreset", 0))
    ready = 1'b0;
  if (hresetn === 1'b0 && bus_reset_edges >= 1 && (ready !== 1'b1 || ahb_hresp !== 1'b0))
    fail_now($sformatf("AHB: HREADYOUT %b HRESP %b while hresetn is low, expected a zero-wait OKAY", ready, ahb_hresp));
end

// ============================================================================
// Crossbar apply between filler and a running source
// ============================================================================
// Each half takes a new map at its set's next codeword boundary, so the
// first codeword after an apply is wholly from the new source. Lane 0 and
// lane 7 are moved to a source that transmits, and so give filler, then back
// to their receiving source while undisturbed. A header taken through the old
// selects would start a filler codeword with data words, and an apply that
// never completes leaves STATUS.BUSY set. Runs in the asymmetric
// configuration with both sets running.
localparam logic [7:0] APPLY_LANES = 8'b1000_0001;
localparam int         APPLY_TURNS = 3;

task automatic wait_not_busy(input string what);
  logic [31:0] status;
  realtime     deadline;

  deadline = $realtime + 1000.0;
  do
    reg_read(ADDR_STATUS, status);
  while (status[1] !== 1'b0 && $realtime < deadline);
  if (corrupt_now("applybusy", 0))
    status[1] = 1'b1;
  if (status[1] !== 1'b0)
    fail_step($sformatf("%s: STATUS %h, BUSY still set 1000 ns after XBAR_APPLY", what, status));
endtask

task automatic check_apply_filler();
  logic [15:0] filler_map;
  realtime     deadline;

  filler_map        = xbar_map;
  filler_map[1:0]   = 2'd3;
  filler_map[15:14] = 2'd2;
  for (int turn = 0; turn < APPLY_TURNS; turn++) begin
    disturb(APPLY_LANES);
    reg_write(ADDR_XBAR_MAP, {16'd0, filler_map});
    reg_write(ADDR_XBAR_APPLY, 32'd1);
    wait_not_busy("apply to filler");

    // Filler from here on, checked word by word
    deadline = $realtime + 2000.0;
    while ((tx_state[0] != TX_FREE || tx_state[7] != TX_FREE) && $realtime < deadline)
      @(posedge hclk);
    if (tx_state[0] != TX_FREE || tx_state[7] != TX_FREE)
      fail_step("lanes 0 and 7 still forward 2000 ns after a map that selects transmitting lanes");
    for (int j = 0; j < LANES; j++)
      if (APPLY_LANES[j])
        tx_disturbed[j] = 1'b0;
    wait_ns(3 * CW_WORDS * 1.6);

    reg_write(ADDR_XBAR_MAP, {16'd0, xbar_map});
    reg_write(ADDR_XBAR_APPLY, 32'd1);
    wait_not_busy("apply back from filler");
    wait_synced(APPLY_LANES, 2000.0, $sformatf("apply back from filler, turn %0d", turn));
    wait_ns($urandom_range(40));
  end
endtask
