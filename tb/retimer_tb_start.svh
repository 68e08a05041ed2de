// ----------------------------------------------------------------------------
// retimer_tb_start.svh  Set start time after resets and skewed starts
// ----------------------------------------------------------------------------

// ============================================================================
// Start time of a set
// ============================================================================
// The time table of a set start after a transmit reset holds for lanes
// within one codeword and at most one skip group in the measure. A larger
// skew within the limit adds two codewords, each further skip group two
// more, and a start fill above the least value its extra words.
localparam realtime CODEWORD_NS        = CW_WORDS * 1.6;
localparam realtime START_TABLE_NS     = 12 * CODEWORD_NS;
localparam int      START_SKEW_CW      = 2;
localparam int      START_GROUP_CW     = 2;
localparam int      MEASURE_CODEWORDS  = 16;
localparam int      START_GRACE_CW     = 4;

realtime start_first_at [LANES];

// Skip groups that begin among codewords from to from + count - 1
function automatic int groups_within(input int direction, input int from, input int count);
  int groups;

  groups = 0;
  for (int k = (from < 1) ? 1 : from; k < from + count && k < CODEWORDS; k++)
    if (schedule_type[direction][k] == TYPE_SKIP && schedule_type[direction][k - 1] != TYPE_SKIP)
      groups++;
  return groups;
endfunction

// Codewords without data just before codeword k. A set may forward them
// before the checker can name its source, so a start is dated back by them.
function automatic int quiet_before(input int direction, input int k);
  int count;

  count = 0;
  while (k - count - 1 >= 0 && schedule_type[direction][k - count - 1] != TYPE_DATA)
    count++;
  return count;
endfunction

// Lowest receiving lane of the set that feeds the port
function automatic int set_reference(input int port);
  for (int i = 0; i < LANES; i++)
    if (direction_of(i) == ((port == 0) ? UP : DOWN) && lane_dir[i] === 1'b0)
      return i;
  return (port == 0) ? 4 : 0;
endfunction

// Time allowed from a release or a write of ENABLE to the set's first
// header. The skew is read from the receiving lanes' stream positions, one
// word added for a bit offset, and the skip groups from the reference
// lane's schedule from now on.
function automatic realtime start_limit(input int port, input int fill);
  int direction;
  int groups;
  int extra;
  int earliest;
  int latest;

  direction = (port == 0) ? UP : DOWN;
  groups    = groups_within(direction, rx_word[set_reference(port)] / CW_WORDS, MEASURE_CODEWORDS);
  extra     = (groups > 1) ? START_GROUP_CW * (groups - 1) : 0;
  earliest  = -1;
  latest    = -1;
  for (int i = 0; i < LANES; i++) begin
    int place;

    if (direction_of(i) != direction || lane_dir[i] !== 1'b0 || rx_mode[i] != RX_STREAM)
      continue;
    place = rx_word[i] - ((rx_bit_offset[i] == 0) ? 0 : 1);
    if (earliest < 0 || place < earliest)
      earliest = place;
    if (latest < 0 || place > latest)
      latest = place;
  end
  if (latest - earliest > CW_WORDS)
    extra += START_SKEW_CW;
  return START_TABLE_NS + extra * CODEWORD_NS + (fill - START_FILL_MIN) * 1.6;
endfunction

// Waits until every lane of the mask forwards data, and fails each lane
// whose first forwarded codeword, dated back over the codewords without
// data before it, left later than the limit after the given time
task automatic wait_start(input int port, input logic [7:0] lanes, input realtime from, input string origin,
                          input realtime limit, input string what, output bit started);
  logic [7:0] pending;
  int         direction;
  realtime    period;
  realtime    deadline;
  realtime    taken;

  direction = (port == 0) ? UP : DOWN;
  period    = clock_period[9 + port];
  pending   = lanes;
  deadline  = from + limit + START_GRACE_CW * CODEWORD_NS;
  while (pending != 8'h00 && $realtime < deadline) begin
    port_edge(port);
    for (int j = 0; j < LANES; j++)
      if (pending[j] && tx_state[j] == TX_SYNCED && tx_header_now[j]) begin
        start_first_at[j] = $realtime - period - quiet_before(direction, tx_k[j]) * CODEWORD_NS;
        pending[j]        = 1'b0;
      end
  end

  started = 1'b1;
  for (int j = 0; j < LANES; j++) begin
    if (!lanes[j])
      continue;
    if (pending[j]) begin
      fail_step($sformatf("%s: lane %0d forwards nothing %0.1f ns after %s, %0.1f ns allowed",
                         what, j, $realtime - from, origin, limit));
      started = 1'b0;
      continue;
    end
    taken = start_first_at[j] - from;
    if (corrupt_now("starttime", j))
      taken += limit;
    $display("%s: lane %0d forwards %0.1f ns after %s, %0.1f ns allowed", what, j, taken, origin, limit);
    if (taken > limit) begin
      fail_step($sformatf("%s: lane %0d first forwards %0.1f ns after %s, %0.1f ns allowed",
                         what, j, taken, origin, limit));
      started = 1'b0;
    end
  end
endtask

// ============================================================================
// Future skip spacing
// ============================================================================
// The schedule of a direction is rewritten from a few codewords past the
// furthest lane on, with the first group after "gap" numbered codewords
// and later groups from "low" to "high" apart. No lane has sent any of the
// rewritten codewords.
task automatic respace_from_gap(input int direction, input int gap, input int low, input int high,
                                output int first_group);
  logic [7:0] sequence_number;
  int         until_skip;
  int         k;

  k = int'($realtime / 1.6) / CW_WORDS + 8;
  while (schedule_type[direction][k - 1] == TYPE_SKIP)
    k++;
  sequence_number = schedule_seq[direction][k - 1];
  until_skip      = gap;
  first_group     = -1;
  while (k < schedule_length) begin
    if (until_skip == 0 && k + 1 < schedule_length) begin
      if (first_group < 0)
        first_group = k;
      schedule_type[direction][k]     = TYPE_SKIP;
      schedule_seq[direction][k]      = sequence_number;
      schedule_type[direction][k + 1] = TYPE_SKIP;
      schedule_seq[direction][k + 1]  = sequence_number;
      k          += 2;
      until_skip = $urandom_range(low, high);
    end else begin
      sequence_number++;
      schedule_type[direction][k] = ($urandom_range(99) < idle_percent) ? TYPE_IDLE : TYPE_DATA;
      schedule_seq[direction][k]  = sequence_number;
      k++;
      if (until_skip > 0)
        until_skip--;
    end
  end
endtask

// Waits until the lane has sent the skip group at codeword k and one more
task automatic wait_lane_past(input int lane, input int k);
  while (rx_word[lane] < (k + group_size(direction_of(lane), k) + 1) * CW_WORDS)
    @(negedge rx_clk[lane]);
endtask

// ============================================================================
// Long transmit resets
// ============================================================================
// A set stopped by a transmit reset must measure again after the release.
// Its measure may not run on while no lane is fed, or the set starts at
// once with up to 64 words past its target and keeps that latency.
localparam int LONG_RESETS       = 4;
localparam int LONG_RESET_WINDOW = 20;

realtime long_reset_ns [LONG_RESETS] = '{130.0, 160.0, 200.0, 600.0};

task automatic long_tx_resets();
  for (int length = 0; length < LONG_RESETS; length++)
    for (int port = 0; port < 2; port++) begin
      string      which;
      string      what;
      logic [7:0] lanes;
      int         last_k [LANES];
      realtime    limit;
      realtime    release_time;
      bit         started;

      which = (port == 0) ? "tx_a" : "tx_b";
      what  = $sformatf("port %s after a %0.0f ns transmit reset", port == 0 ? "A" : "B", long_reset_ns[length]);
      lanes = transmitters_of(port);
      wait_ns($urandom_range(25599) / 1000.0);

      disturb(lanes);
      for (int j = 0; j < LANES; j++)
        last_k[j] = (tx_state[j] == TX_SYNCED) ? tx_k[j] : tx_last_k[j];
      drive_reset(which, 1'b0);
      for (int j = 0; j < LANES; j++)
        if (lanes[j])
          tx_last_k[j] = last_k[j];
      wait_ns(long_reset_ns[length]);
      drive_reset(which, 1'b1);
      release_time = $realtime;
      limit        = start_limit(port, START_FILL_MIN);
      clear_latency(port);
      watch_latency[port] = 1'b1;

      wait_start(port, lanes, release_time, "the release", limit, what, started);
      if (started)
        settle(lanes, 4000.0, what);
      repeat (LONG_RESET_WINDOW * CW_WORDS)
        port_edge(port);
      watch_latency[port] = 1'b0;
      $display("%s: latency mean %0.2f ns, max %0.2f ns over %0d codewords", what,
               watch_latency_count[port] == 0 ? 0.0 : watch_latency_sum[port] / watch_latency_count[port],
               watch_latency_max[port], watch_latency_count[port]);
      if (corrupt_now("longreset", port))
        watch_latency_max[port] += LATENCY_LIMIT;
      if (watch_latency_max[port] > LATENCY_LIMIT)
        fail_step($sformatf("%s: latency %0.2f ns, over the %0.1f ns limit",
                           what, watch_latency_max[port], LATENCY_LIMIT));
    end
endtask

// ============================================================================
// Receive reset inside a transmit reset
// ============================================================================
// The lowest lane of the up set is reset while port A is held in transmit
// reset, with lane 5 24 words behind it. The measure may begin on lane 5
// alone, and lane 4 then returns as the reference past the target. The set
// must still start within the time table and feed every lane of port A
// the same codeword. Each case gives the length of the receive reset and
// the time from the transmit reset's assertion to its release.
localparam int      RELOCK_CASES  = 4;
localparam realtime RELOCK_TX_NS  = 832.0;
localparam int      RELOCK_WINDOW = 30;

realtime relock_rx_ns   [RELOCK_CASES] = '{30.0, 70.0, 100.0, 130.0};
realtime relock_into_ns [RELOCK_CASES] = '{10.0, 40.0, 80.0, 120.0};

task automatic rx_reset_in_tx_reset(input int lane);
  logic [7:0] lanes;
  logic [7:0] partners;
  string      name;
  string      what;
  int         last_k [LANES];
  realtime    limit;
  realtime    release_time;
  bit         started;

  name     = $sformatf("%0d", lane);
  lanes    = transmitters_of(0);
  partners = partners_of(lane);
  reg_write(ADDR_START_FILL, START_FILL_MIN);
  $display("lane %0d stream %0d words ahead of lane 5", lane, rx_word[lane] - rx_word[5]);
  for (int step = 0; step < RELOCK_CASES; step++) begin
    what = $sformatf("up set after rx_rst_n[%0d] for %0.0f ns, released %0.0f ns into a %0.0f ns tx_rst_n_a",
                     lane, relock_rx_ns[step], relock_into_ns[step], RELOCK_TX_NS);
    wait_ns(200.0 + $urandom_range(25599) / 1000.0);

    disturb(lanes);
    disturb_receiver(partners);
    for (int j = 0; j < LANES; j++)
      last_k[j] = (tx_state[j] == TX_SYNCED) ? tx_k[j] : tx_last_k[j];
    drive_reset(name, 1'b0);
    wait_ns(relock_rx_ns[step] - relock_into_ns[step]);
    drive_reset("tx_a", 1'b0);
    for (int j = 0; j < LANES; j++)
      if (lanes[j])
        tx_last_k[j] = last_k[j];
    wait_ns(relock_into_ns[step]);
    drive_reset(name, 1'b1);
    mark_stale(lane, partners);
    wait_ns(RELOCK_TX_NS - relock_into_ns[step]);
    drive_reset("tx_a", 1'b1);
    release_time = $realtime;

    // Lane 5 lies more than a codeword behind lane 4
    limit = start_limit(0, START_FILL_MIN);
    wait_start(0, lanes, release_time, "the release", limit, what, started);
    if (!started)
      continue;
    settle(lanes, 4000.0, what);
    clear_stale(partners);
    compare_set(0, lanes, RELOCK_WINDOW, what);
  end
endtask

// ============================================================================
// Start fill and skew together
// ============================================================================
// Lane 3 relocks 44 words behind lane 2, and the down set restarts on
// START_FILL 31, so lane 2, the reference, must hold 75 words past its
// target before the set can start. Skip groups come 100 to 120 codewords
// apart from here on, and the first restart is released just after a
// group, so no skip codeword lengthens the measure. The second restart is
// held by CTRL.ENABLE at 0 and timed from the write of 1.
localparam int  FILL_SKEW_WORDS  = 44;
localparam int  FILL_SKEW_WINDOW = 30;
localparam int  START_FILL_TOP   = 31;

task automatic skewed_fill_starts();
  logic [7:0] lanes;
  logic [7:0] partners;
  string      what;
  realtime    limit;
  realtime    from;
  bit         started;
  int         group;

  lanes    = transmitters_of(1);
  partners = partners_of(3);
  disturb_receiver(partners);
  relock(3, rx_skew[2] + FILL_SKEW_WORDS);
  respace_from_gap(DOWN, 4, 100, 120, group);
  reg_write(ADDR_START_FILL, START_FILL_TOP);

  // Transmit reset released after a skip group of lane 2
  what = $sformatf("down set on START_FILL %0d with lane 3 %0d words behind lane 2, after a transmit reset",
                   START_FILL_TOP, FILL_SKEW_WORDS);
  wait_lane_past(2, group);
  disturb(lanes | partners);
  pulse_reset("tx_b", tx_reset_ns);
  from  = $realtime;
  limit = start_limit(1, START_FILL_TOP);
  wait_start(1, lanes, from, "the release", limit, what, started);
  if (started) begin
    settle(lanes | partners, 4000.0, what);
    compare_set(1, lanes, FILL_SKEW_WINDOW, what);
  end

  // Stopped with ENABLE at 0, then started by its write
  what = $sformatf("down set on START_FILL %0d with lane 3 %0d words behind lane 2, after CTRL.ENABLE",
                   START_FILL_TOP, FILL_SKEW_WORDS);
  set_enable(1'b0);
  disturb(lanes | partners);
  pulse_reset("tx_b", tx_reset_ns);
  wait_ns(200.0);
  set_enable(1'b1);
  from  = $realtime;
  limit = start_limit(1, START_FILL_TOP);
  wait_start(1, lanes, from, "the write of ENABLE", limit, what, started);
  if (started) begin
    settle(lanes | partners, 4000.0, what);
    compare_set(1, lanes, FILL_SKEW_WINDOW, what);
  end
  reg_write(ADDR_START_FILL, START_FILL_MIN);
endtask

// ============================================================================
// Lane beyond the skew limit at power-up
// ============================================================================
// Lane 5 runs 120 words behind lane 4 and starts first, and CTRL is written
// right after a power-on reset, before either lane has lock. The up set
// must start with lane 4 through the fallback, within the time of lock, the
// time table and the 80 words of the fallback, and lane 5 must stay in
// TRAIN, so its partner lane 1 never forwards. Skip groups come 100 to 120
// codewords apart, so at most one falls in the measure.
localparam int      FAR_WORDS       = 120;
localparam int      FAR_FALLBACK    = 80;
localparam int      FAR_LOCK_CW     = 8;
localparam realtime FAR_LEAD_NS     = 100.0;
localparam int      FAR_WINDOW      = 40;

task automatic far_lane_start();
  logic [31:0] value;
  realtime     limit;
  realtime     deadline;
  bit          started;
  string       what;
  int          group;

  what = $sformatf("up set with lane 5 %0d words behind lane 4 from power-up", FAR_WORDS);
  for (int i = 2; i <= 5; i++)
    rx_force_off[i] = 1'b1;
  power_on_reset();
  configure(1'b0);
  disturb(TRANSMIT_SYM & 8'hF0);

  // Down set lanes level, up set lane 5 far behind and first
  respace_from_gap(UP, 30, 100, 120, group);
  rx_skew[2]    = rx_skew[3];
  rx_skew[5]    = rx_skew[4] + FAR_WORDS;
  rx_late_ns[5] = 20;
  rx_late_ns[4] = 20 + int'(FAR_LEAD_NS);
  tx_no_forward[1] = 1'b1;
  for (int i = 2; i <= 5; i++)
    rx_force_off[i] = 1'b0;

  deadline = $realtime + 2000.0;
  while (!rx_started[4] && $realtime < deadline)
    @(posedge hclk);
  if (!rx_started[4]) begin
    fail_step($sformatf("%s: lane 4 receives no stream", what));
    return;
  end
  limit = FAR_LOCK_CW * CODEWORD_NS + start_limit(0, FAR_FALLBACK);
  wait_start(0, 8'b0000_0001, rx_start_ns[4], "lane 4's stream began", limit, what, started);

  // Lane 5 stays out of the set
  repeat (FAR_WINDOW) begin
    repeat (CW_WORDS)
      port_edge(0);
    if (lane_state[11:10] === STATE_RUN) begin
      fail_step($sformatf("%s: lane_state %h, lane 5 in RUN beyond the skew limit", what, lane_state));
      break;
    end
  end
  reg_read(ADDR_LANE_STAT + 8'(4 * 5), value);
  if (value[21:20] === STATE_RUN)
    fail_step($sformatf("%s: LANE_STAT_5 %h, lane 5 in RUN beyond the skew limit", what, value));
  tx_no_forward[1] = 1'b0;
endtask

// ============================================================================
// Lane at the skew limit from power-up
// ============================================================================
// Lane 2 runs 48 words behind lane 3, and lane 3's stream starts later, so
// the down set's measure begins on lane 2 alone and lane 3 misses its
// target. A skip group falls in that measure, so lane 2 reaches the
// fallback's 80 words before the measure gives up, and the set starts with
// lane 2 alone. START_FILL 31 and CTRL are written right after a power-on
// reset. Both lanes must then forward aligned, with no buffer overflow.
//
// Lane 3 joins with its fill at the top of the range, and whether the
// join meets a word written in the cycle before depends on the phases of
// the clocks. rx_clk[2] is moved 0.4 ns and tx_clk_b 1.2 ns later, which
// puts lane 2's headers 77.2 ns after lane 3's, and each further power-up
// moves rx_clk[2], rx_clk[3] and tx_clk_b another fifth of a core_clk
// period against core_clk.
localparam int      NEAR_WORDS       = 48;
localparam int      NEAR_CASES       = 5;
localparam realtime NEAR_LEAD_NS     = 80.0;
localparam realtime NEAR_SETTLE_NS   = 4000.0;
localparam int      NEAR_WINDOW      = 30;
localparam realtime NEAR_RX_SHIFT_NS = 0.4;
localparam realtime NEAR_TX_SHIFT_NS = 1.2;

// One half period made longer, so every later edge of the clock comes later
task automatic delay_clock(input int c, input realtime shift);
  realtime period;

  period = clock_period[c];
  @(negedge clock_line[c]);
  clock_period[c] = period + 2.0 * shift;
  @(posedge clock_line[c]);
  clock_period[c] = period;
endtask

// Every codeword of a set compared across its transmitters. A start through
// the fallback leaves the level above the high mark, so drops are allowed.
task automatic compare_aligned(input int port, input logic [7:0] lanes, input int codewords, input string what);
  realtime deadline;

  watch_set_mask[port]  = lanes;
  watch_set_count[port] = 0;
  watch_set[port]       = 1'b1;
  deadline = $realtime + (codewords + 20) * CODEWORD_NS;
  while (watch_set_count[port] < codewords && $realtime < deadline)
    @(posedge hclk);
  watch_set[port] = 1'b0;
  if (watch_set_count[port] < codewords)
    fail_step($sformatf("%s: %0d codewords of the set compared, %0d expected", what, watch_set_count[port], codewords));
endtask

task automatic near_limit_power_up();
  logic [31:0] value;
  logic [7:0]  lanes;
  string       what;
  int          group;
  int          k;
  bit          forwarding;

  for (int step = 0; step < NEAR_CASES; step++) begin
    what = $sformatf("down set with lane 2 %0d words behind lane 3 from power-up on START_FILL %0d, case %0d",
                     NEAR_WORDS, START_FILL_TOP, step);
    for (int i = 2; i <= 3; i++)
      rx_force_off[i] = 1'b1;
    power_on_reset();
    sets_enabled = 1'b1;
    reg_write(ADDR_START_FILL, START_FILL_TOP);
    reg_write(ADDR_CTRL, 32'h1);
    wait_config(1'b0, 4000.0, what);
    set_sources(1'b0);
    lanes = transmitters_of(1);

    // Phases, streams and the skip group in lane 2's measure
    if (step == 0) begin
      delay_clock(1 + 2, NEAR_RX_SHIFT_NS);
      delay_clock(10, NEAR_TX_SHIFT_NS);
    end else begin
      delay_clock(1 + 2, clock_period[0] / NEAR_CASES);
      delay_clock(1 + 3, clock_period[0] / NEAR_CASES);
      delay_clock(10, clock_period[0] / NEAR_CASES);
    end
    respace_from_gap(DOWN, 0, 20, 30, group);
    rx_skew[2]    = rx_skew[3] + NEAR_WORDS;
    rx_late_ns[2] = 20;
    rx_late_ns[3] = 20 + int'(NEAR_LEAD_NS);
    for (int i = 2; i <= 3; i++)
      rx_force_off[i] = 1'b0;

    settle(lanes, NEAR_SETTLE_NS, what);
    k = rx_last_k[2] - 1;
    $display("%s: lane 2 header of codeword %0d %0.1f ns after lane 3's", what, k, rx_arrival[2][k] - rx_arrival[3][k]);
    forwarding = 1'b1;
    for (int j = 0; j < LANES; j++)
      if (lanes[j] && tx_state[j] != TX_SYNCED)
        forwarding = 1'b0;
    if (forwarding)
      compare_aligned(1, lanes, NEAR_WINDOW, what);
    for (int i = 2; i <= 3; i++) begin
      reg_read(ADDR_LANE_STAT + 8'(4 * i), value);
      if (corrupt_now("nearoverflow", i))
        value[17] = 1'b1;
      if (value[17] !== 1'b0 || value[21:20] !== STATE_RUN)
        fail_step($sformatf("%s: LANE_STAT_%0d %h, RUN without overflow expected", what, i, value));
    end
  end
  reg_write(ADDR_START_FILL, START_FILL_MIN);
endtask
