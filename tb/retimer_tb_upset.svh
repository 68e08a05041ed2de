// ----------------------------------------------------------------------------
// retimer_tb_upset.svh  Join repeat payback and settings written in traffic
// ----------------------------------------------------------------------------

// ============================================================================
// Skip decisions of each port
// ============================================================================
// The group of each port's latest repeat, the drops counted before it and
// the group of the first drop after it, taken on the rising edge after the
// checker has counted each decision
int decision_repeats [2] = '{0, 0};
int decision_drops   [2] = '{0, 0};
int last_repeat_k    [2] = '{-1, -1};
int drops_at_repeat  [2] = '{0, 0};
int first_payback_k  [2] = '{-1, -1};

task automatic note_decisions(input int port);
  if (port_repeats[port] != decision_repeats[port]) begin
    decision_repeats[port] = port_repeats[port];
    last_repeat_k[port]    = port_group_k[port];
    drops_at_repeat[port]  = port_drops[port];
    first_payback_k[port]  = -1;
  end
  if (port_drops[port] != decision_drops[port]) begin
    decision_drops[port] = port_drops[port];
    if (first_payback_k[port] < 0)
      first_payback_k[port] = port_group_k[port];
  end
endtask

always @(posedge tx_clk_a)
  note_decisions(0);

always @(posedge tx_clk_b)
  note_decisions(1);

// First codeword of the next skip group after the group at codeword k
function automatic int next_group(input int direction, input int k);
  int next;

  next = k + group_size(direction, k);
  while (next < CODEWORDS && schedule_type[direction][next] != TYPE_SKIP)
    next++;
  return next;
endfunction

// ============================================================================
// Join repeat paid back
// ============================================================================
// A lane that rejoins at the skew it had while it ran sits at the level of
// the set, so each repeat made while it waited leaves every level a codeword
// above that. The levels are then at or above the return mark, and the
// skip groups that follow the join must be dropped, one for each repeat,
// from the first group on. The set is then back at minimum fill, and a lane
// set without skew must forward within the latency bound again.
localparam int PAYBACK_WINDOW_WORDS = 100 * CW_WORDS;

task automatic check_payback(input int port, input int lane, input int repeats_before, input int drops_before,
                             input string what);
  string   name;
  int      direction;
  int      repeats;
  int      repeat_k;
  int      paid_from;
  int      paid_before;
  int      first_drop_k;
  int      expected_k;
  int      drops_after;
  int      repeats_after;
  realtime deadline;

  name      = (port == 0) ? "A" : "B";
  direction = (port == 0) ? UP : DOWN;
  repeats   = port_repeats[port] - repeats_before;

  // The payback can start before this check looks, so the drops are split
  // at the latest join repeat, and the first drop's group is the one noted
  // when it was counted
  note_decisions(port);
  repeat_k    = last_repeat_k[port];
  paid_from   = (repeats > 0) ? drops_at_repeat[port] : port_drops[port];
  paid_before = port_drops[port] - paid_from;
  if (paid_from != drops_before)
    fail_step($sformatf("port %s: %0d skips dropped while lane %0d waited to join, %s",
                       name, paid_from - drops_before, lane, what));
  if (repeats > JOIN_DEBT_MAX) begin
    fail_step($sformatf("port %s: %0d repeats for lane %0d, %s, at most %0d expected",
                       name, repeats, lane, what, JOIN_DEBT_MAX));
    return;
  end

  // One drop for each repeat, from the first group after the last repeat
  first_drop_k = (port_drops[port] != paid_from) ? first_payback_k[port] : -1;
  deadline     = $realtime + (repeats + 1) * JOIN_RETURN_WORDS * 1.6;
  while (port_drops[port] - paid_from < repeats && $realtime < deadline) begin
    port_edge(port);
    if (first_drop_k < 0 && port_drops[port] != paid_from)
      first_drop_k = port_group_k[port];
  end
  if (repeats > 0) begin
    expected_k = next_group(direction, repeat_k);
    if (corrupt_now("payback", lane))
      first_drop_k++;
    $display("port %s: %0d repeats for lane %0d %s, the last at skip group %0d, first drop at group %0d, %0d drops before the check looked",
             name, repeats, lane, what, repeat_k, first_drop_k, paid_before);
    if (port_drops[port] - paid_from != repeats)
      fail_step($sformatf("port %s: %0d skips dropped after %0d repeats for lane %0d %s, so the set stays %0d words above minimum fill",
                         name, port_drops[port] - paid_from, repeats, lane, what,
                         CW_WORDS * (repeats - (port_drops[port] - paid_from))));
    else if (first_drop_k != expected_k)
      fail_step($sformatf("port %s: first drop after the repeat for lane %0d %s at skip group %0d, expected at the next group, %0d",
                         name, lane, what, first_drop_k, expected_k));
  end

  // Minimum fill again, with no further decision
  drops_after   = port_drops[port];
  repeats_after = port_repeats[port];
  clear_latency(port);
  watch_latency[port] = 1'b1;
  repeat (PAYBACK_WINDOW_WORDS)
    port_edge(port);
  watch_latency[port] = 1'b0;
  if (corrupt_now("paybacklatency", lane))
    watch_latency_max[port] += 10.0;
  $display("port %s after lane %0d %s: latency mean %0.2f ns, max %0.2f ns over %0d codewords",
           name, lane, what, watch_latency_count[port] == 0 ? 0.0 : watch_latency_sum[port] / watch_latency_count[port],
           watch_latency_max[port], watch_latency_count[port]);
  if (watch_latency_count[port] == 0)
    fail_step($sformatf("port %s: no codeword forwarded after lane %0d %s", name, lane, what));
  if (watch_latency_max[port] > LATENCY_LIMIT)
    fail_step($sformatf("port %s: latency %0.2f ns after lane %0d %s and its payback, over the %0.1f ns limit",
                       name, watch_latency_max[port], lane, what, LATENCY_LIMIT));
  if (port_drops[port] != drops_after || port_repeats[port] != repeats_after)
    fail_step($sformatf("port %s: %0d drops and %0d repeats at minimum fill after lane %0d %s, none expected",
                       name, port_drops[port] - drops_after, port_repeats[port] - repeats_after, lane, what));
  check_drop_repeat();
endtask

// ============================================================================
// Rejoins one word behind at minimum fill
// ============================================================================
// Both lanes of the set run at one skew, so every lane reads at offset zero,
// and skip groups come every 18 to 25 codewords. A lane that comes back one
// word behind the other sits 16 to 18 words above the low mark after its
// join repeat, so the next group must be dropped, and the set must then stay
// at minimum fill with no further decision and within the latency bound.
// Where the level lies in that range depends on the phase of the port's
// transmit clock, so the set is restarted before each rejoin with tx_clk
// moved a sixth of its period later, and the lanes take turns. The six
// restarts move it one whole period, back to the phase of the run.
localparam int      BEHIND_ROUNDS     = 6;
localparam int      BEHIND_SPACING_LO = 18;
localparam int      BEHIND_SPACING_HI = 25;
localparam int      BEHIND_WINDOW     = 60;
localparam realtime BEHIND_WAIT_NS    = 2 * (BEHIND_SPACING_HI + 2) * CW_WORDS * 1.6;

// One rejoin at a skew: its join repeat, the drop at the first skip group
// after it, then minimum fill with no decision and within the latency bound
// for a window of codewords. Where the repeat is optional, a lane that joins
// without one must bring no drop.
task automatic rejoin_paid(input int lane, input int skew, input int window, input bit repeat_optional,
                           input string what);
  logic [7:0] partners;
  string      name;
  int         port;
  int         direction;
  int         repeats_before;
  int         drops_before;
  int         repeats;
  int         repeat_k;
  int         expected_k;
  realtime    deadline;

  partners  = partners_of(lane);
  port      = (lane < 4) ? 1 : 0;
  direction = (port == 0) ? UP : DOWN;
  name      = (port == 0) ? "A" : "B";

  // One repeat, then the join
  disturb_receiver(partners);
  repeats_before = port_repeats[port];
  drops_before   = port_drops[port];
  regain_lock(lane, skew);
  if (!repeat_optional)
    check_offset_clear(lane, "while the lane waits to join");
  deadline = $realtime + BEHIND_WAIT_NS;
  while (port_repeats[port] == repeats_before && $realtime < deadline
         && (!repeat_optional || lane_state[2 * lane +: 2] !== STATE_RUN))
    @(posedge hclk);
  settle(partners, 2000.0, $sformatf("join of %s", what));
  note_decisions(port);
  repeat_k = last_repeat_k[port];
  repeats  = port_repeats[port] - repeats_before;
  if (repeats > 1 || (repeats == 0 && !repeat_optional) || port_drops[port] != drops_before)
    fail_step($sformatf("port %s: %0d repeats and %0d drops before the join of %s, %s expected",
                       name, repeats, port_drops[port] - drops_before, what,
                       repeat_optional ? "at most one repeat" : "one repeat"));

  // Drop at the first group after the join repeat
  if (repeats == 1) begin
    expected_k = next_group(direction, repeat_k);
    deadline   = $realtime + BEHIND_WAIT_NS;
    while (port_drops[port] == drops_before && $realtime < deadline)
      port_edge(port);
    note_decisions(port);
    if (port_drops[port] == drops_before)
      fail_step($sformatf("port %s: no skip dropped at group %0d, the first skip group after the join repeat at group %0d for %s, so a debt of %0d stays and the level a codeword above minimum fill",
                         name, expected_k, repeat_k, what, port_join_debt[port]));
    else if (first_payback_k[port] != expected_k)
      fail_step($sformatf("port %s: first drop at group %0d, expected at group %0d, the first skip group after the join repeat at group %0d for %s",
                         name, first_payback_k[port], expected_k, repeat_k, what));
  end else begin
    $display("port %s: %s joined without a repeat", name, what);
  end

  // Minimum fill, with no decision while the clocks run at one rate
  repeats_before = port_repeats[port];
  drops_before   = port_drops[port];
  clear_latency(port);
  watch_latency[port] = 1'b1;
  repeat (window * CW_WORDS)
    port_edge(port);
  watch_latency[port] = 1'b0;
  note_decisions(port);
  $display("port %s after the join of %s: latency mean %0.2f ns, max %0.2f ns over %0d codewords",
           name, what, watch_latency_count[port] == 0 ? 0.0 : watch_latency_sum[port] / watch_latency_count[port],
           watch_latency_max[port], watch_latency_count[port]);
  if (port_repeats[port] != repeats_before || port_drops[port] != drops_before)
    fail_step($sformatf("port %s: %0d repeats and %0d drops in %0d codewords after the drop for %s, the last at group %0d, none expected with no clock offset",
                       name, port_repeats[port] - repeats_before, port_drops[port] - drops_before, window,
                       what, port_group_k[port]));
  if (watch_latency_count[port] == 0)
    fail_step($sformatf("port %s: no codeword forwarded after the drop for %s", name, what));
  if (watch_latency_max[port] > LATENCY_LIMIT)
    fail_step($sformatf("port %s: latency %0.2f ns after the drop for %s, over the %0.1f ns limit",
                       name, watch_latency_max[port], what, LATENCY_LIMIT));
endtask

task automatic rejoin_behind(input int lane, input int latest);
  logic [7:0] partners;
  int         own_skew;

  partners = partners_of(lane);
  own_skew = rx_skew[lane];
  rejoin_paid(lane, rx_skew[latest] + 1, BEHIND_WINDOW, 1'b0, $sformatf("lane %0d one word behind lane %0d", lane, latest));

  // Back at its own skew
  disturb_receiver(partners);
  relock(lane, own_skew);
  settle(partners, 4000.0, $sformatf("lane %0d back at its own skew", lane));
endtask

task automatic rejoins_behind(input int port, input int first, input int second);
  logic [7:0] lanes;
  int         direction;
  int         spacing_lo;
  int         spacing_hi;
  int         first_skew;

  direction  = (port == 0) ? UP : DOWN;
  spacing_lo = skip_spacing_lo[direction];
  spacing_hi = skip_spacing_hi[direction];
  first_skew = rx_skew[first];
  respace_schedule(direction, BEHIND_SPACING_LO, BEHIND_SPACING_HI);
  if (first_skew != rx_skew[second]) begin
    disturb_receiver(partners_of(first));
    relock(first, rx_skew[second]);
    settle(partners_of(first), 4000.0, $sformatf("lane %0d at the skew of lane %0d", first, second));
  end

  // The transmit clock moves during each restart's reset
  for (int round = 0; round < BEHIND_ROUNDS; round++) begin
    lanes = transmitters_of(port);
    disturb(lanes);
    fork
      pulse_reset((port == 0) ? "tx_a" : "tx_b", tx_reset_ns);
      delay_clock(9 + port, clock_period[9 + port] / BEHIND_ROUNDS);
    join
    settle(lanes, 4000.0, $sformatf("set restarted with lanes %0d and %0d at one skew, round %0d", first, second, round));
    if (round % 2 == 0)
      rejoin_behind(second, first);
    else
      rejoin_behind(first, second);
  end

  // The run's own skews and spacing again
  if (first_skew != rx_skew[first]) begin
    disturb_receiver(partners_of(first));
    relock(first, first_skew);
    settle(partners_of(first), 4000.0, $sformatf("lane %0d back at its skew of the run", first));
  end
  respace_schedule(direction, spacing_lo, spacing_hi);
  restart_port(port, $sformatf("set restarted after the rejoins of lanes %0d and %0d", first, second));

  // The lock losses are counted, then cleared for the run's own checks
  reg_write(ADDR_LANE_STAT + 8'(4 * first), 32'h0);
  reg_write(ADDR_LANE_STAT + 8'(4 * second), 32'h0);
endtask

// ============================================================================
// Rejoins at each CREDITS value
// ============================================================================
// The marks are tested on the level, the fill plus the credits in use, so
// at a higher CREDITS fewer of a set's words lie in its SRAMs at the return
// mark, and a debt drop still needs the second skip codeword written. The
// sets are started on each value from the reset value to DEPTH, written
// before ENABLE after a core reset. On each set a lane then rejoins one word
// behind the other and next at its own skew, and each join repeat must be
// dropped at the first skip group after it, with DROP_REPEAT counting what
// the port carried and no underflow at its transmitters. The lanes of a
// set take turns, and both transmit clocks move a part of their period at
// each value, so the levels meet the marks at new phases. A window of 30
// codewords holds at least one skip group. Below 11 credits fewer words
// are in use at minimum fill, so the lane may hold enough to join without a
// repeat, and it then brings no drop.
localparam int JOIN_CREDITS_TRIED  = 4;
localparam int JOIN_CREDITS_WINDOW = 30;
localparam int JOIN_REPEAT_CREDITS = 11;

task automatic start_on_credits(input int credits, input realtime shift);
  disturb(8'hFF);
  pulse_reset("core", core_reset_ns);
  fork
    pulse_reset("tx_a", tx_reset_ns);
    pulse_reset("tx_b", tx_reset_ns);
    delay_clock(9, shift);
    delay_clock(10, shift);
  join
  wait_bridge(2000.0);
  reg_write(ADDR_CREDITS, credits);
  reg_expect(ADDR_CREDITS, 32'hFFFF_FFFF, credits, $sformatf("CREDITS %0d before ENABLE", credits));
  configure(1'b0);
  settle(TRANSMIT_SYM, 4000.0, $sformatf("sets started on CREDITS %0d", credits));
endtask

// DROP_REPEAT holds the down set's drops and repeats in its low half and
// the up set's in its high half
task automatic rejoins_on_credits(input int credits, input int turn);
  for (int port = 1; port >= 0; port--) begin
    logic [31:0] counted_before;
    logic [31:0] counted_after;
    string       set_name;
    string       what;
    int          lane;
    int          other;
    int          own_skew;
    int          drops_before;
    int          repeats_before;
    int          drops_counted;
    int          repeats_counted;

    set_name = (port == 0) ? "up" : "down";
    lane     = (port == 0) ? 5 - turn % 2 : 3 - turn % 2;
    other    = (port == 0) ? 4 + turn % 2 : 2 + turn % 2;
    own_skew = rx_skew[lane];
    what     = $sformatf("lane %0d of the %s set", lane, set_name);
    clear_lane_stats(transmitters_of(port));
    reg_read(ADDR_DROP_REPEAT, counted_before);
    drops_before   = port_drops[port];
    repeats_before = port_repeats[port];

    rejoin_paid(lane, rx_skew[other] + 1, JOIN_CREDITS_WINDOW, credits < JOIN_REPEAT_CREDITS,
                $sformatf("%s one word behind lane %0d at CREDITS %0d", what, other, credits));
    rejoin_paid(lane, own_skew, JOIN_CREDITS_WINDOW, credits < JOIN_REPEAT_CREDITS,
                $sformatf("%s at its own skew at CREDITS %0d", what, credits));

    // The register counts what the port carried
    reg_read(ADDR_DROP_REPEAT, counted_after);
    drops_counted   = 8'(counted_after[16 * (1 - port) +: 8] - counted_before[16 * (1 - port) +: 8]);
    repeats_counted = 8'(counted_after[16 * (1 - port) + 8 +: 8] - counted_before[16 * (1 - port) + 8 +: 8]);
    $display("DROP_REPEAT %h after the rejoins of %s at CREDITS %0d: %0d drops and %0d repeats, %0d and %0d seen at port %s",
             counted_after, what, credits, drops_counted, repeats_counted, port_drops[port] - drops_before,
             port_repeats[port] - repeats_before, port == 0 ? "A" : "B");
    if (drops_counted != port_drops[port] - drops_before || repeats_counted != port_repeats[port] - repeats_before)
      fail_step($sformatf("DROP_REPEAT %h after the rejoins of %s at CREDITS %0d, %h before: %0d drops and %0d repeats counted, %0d and %0d seen at port %s",
                         counted_after, what, credits, counted_before, drops_counted, repeats_counted,
                         port_drops[port] - drops_before, port_repeats[port] - repeats_before, port == 0 ? "A" : "B"));
    check_underflow(transmitters_of(port), $sformatf("during the rejoins of %s at CREDITS %0d", what, credits));
  end
endtask

task automatic run_join_credits();
  int wanted [JOIN_CREDITS_TRIED];

  respace_schedule(DOWN, BEHIND_SPACING_LO, BEHIND_SPACING_HI);
  respace_schedule(UP, BEHIND_SPACING_LO, BEHIND_SPACING_HI);
  power_on_reset();

  // Values above DEPTH are clamped as the register clamps them, so at a
  // small depth a value is tried again at new phases
  wanted = '{CREDITS_LOWEST, 13, 16, FIFO_DEPTH};
  foreach (wanted[turn]) begin
    int credits;

    credits = (wanted[turn] > FIFO_DEPTH) ? FIFO_DEPTH : wanted[turn];
    start_on_credits(credits, (turn == 0) ? 0.0 : clock_period[9] / JOIN_CREDITS_TRIED);
    rejoins_on_credits(credits, turn);
  end
  check_states(TRANSMIT_SYM, "after the rejoins");
  reg_write(ADDR_CREDITS, CREDITS_LOWEST);
endtask

// ============================================================================
// Buffer settings written while the sets run
// ============================================================================
// START_FILL and CREDITS take effect at the next set start or join, so a
// running set keeps its marks and credits. Neither write may bring a skip
// decision while no clock is offset and no lane joins. Each value is held
// for a number of skip groups and written back, and both sets are started
// again by a transmit reset of each port before each write, so each write
// meets sets at the level of a set start. The drops and repeats are judged
// over each window alone, at the transmitters and in DROP_REPEAT.
localparam int SETTINGS_HOLD_WORDS = 60 * CW_WORDS;

task automatic restart_sets(input string what);
  disturb(TRANSMIT_ASYM);
  pulse_reset("tx_a", tx_reset_ns);
  pulse_reset("tx_b", tx_reset_ns);
  settle(TRANSMIT_ASYM, 4000.0, what);
endtask

task automatic settings_in_traffic();
  logic [31:0] credits_before;
  logic [31:0] counted_before;
  logic [31:0] counted_after;
  int          drops_before [2];
  int          repeats_before [2];

  restart_sets("sets started again before the settings writes");
  reg_read(ADDR_CREDITS, credits_before);
  for (int turn = 0; turn < 2; turn++) begin
    string what;

    what           = (turn == 0) ? "CREDITS written to 7" : "START_FILL written to 11";
    drops_before   = port_drops;
    repeats_before = port_repeats;
    reg_read(ADDR_DROP_REPEAT, counted_before);
    if (turn == 0)
      reg_write(ADDR_CREDITS, 32'd7);
    else
      reg_write(ADDR_START_FILL, START_FILL_MIN + 8);
    repeat (SETTINGS_HOLD_WORDS)
      port_edge(0);
    if (corrupt_now("settings", turn))
      port_repeats[0]++;
    reg_read(ADDR_DROP_REPEAT, counted_after);
    if (counted_after != counted_before)
      fail_step($sformatf("DROP_REPEAT %h after %s while the sets ran, %h before, no change expected",
                         counted_after, what, counted_before));
    for (int port = 0; port < 2; port++)
      if (port_drops[port] != drops_before[port] || port_repeats[port] != repeats_before[port])
        fail_step($sformatf("port %s: %0d drops and %0d repeats in %0d codewords after %s while its set ran, none expected",
                           port == 0 ? "A" : "B", port_drops[port] - drops_before[port],
                           port_repeats[port] - repeats_before[port], SETTINGS_HOLD_WORDS / CW_WORDS, what));
    if (turn == 0)
      reg_write(ADDR_CREDITS, credits_before);
    else
      reg_write(ADDR_START_FILL, START_FILL_MIN);
    restart_sets($sformatf("sets started again after %s", what));
  end
endtask
