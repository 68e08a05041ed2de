// ----------------------------------------------------------------------------
// retimer_tb_settings.svh  Held settings, credit floor, offsets and held lanes
// ----------------------------------------------------------------------------

// ============================================================================
// Common steps
// ============================================================================
function automatic logic [7:0] transmitters_of(input int port);
  logic [7:0] lanes;

  lanes = '0;
  for (int q = 0; q < 4; q++)
    if (lane_dir[4 * port + q] === 1'b1)
      lanes[4 * port + q] = 1'b1;
  return lanes;
endfunction

// Codeword at the pins of a forwarding lane of the port outside the mask
function automatic int port_codeword(input int port, input logic [7:0] skip);
  for (int q = 0; q < 4; q++)
    if (!skip[4 * port + q] && lane_dir[4 * port + q] === 1'b1 && tx_state[4 * port + q] == TX_SYNCED)
      return tx_k[4 * port + q];
  return -1;
endfunction

task automatic restart_port(input int port, input string what);
  logic [7:0] lanes;

  lanes = transmitters_of(port);
  disturb(lanes);
  pulse_reset((port == 0) ? "tx_a" : "tx_b", tx_reset_ns);
  settle(lanes, 4000.0, what);
endtask

task automatic port_latency(input int port, input int codewords, input string what,
                            output real mean, output real worst);
  clear_latency(port);
  watch_latency[port] = 1'b1;
  repeat (codewords * CW_WORDS)
    port_edge(port);
  watch_latency[port] = 1'b0;
  mean  = (watch_latency_count[port] == 0) ? 0.0 : watch_latency_sum[port] / watch_latency_count[port];
  worst = watch_latency_max[port];
  if (watch_latency_count[port] == 0)
    fail_step($sformatf("port %s: no codeword forwarded %s", port == 0 ? "A" : "B", what));
  $display("port %s %s: latency mean %0.2f ns, max %0.2f ns over %0d codewords",
           port == 0 ? "A" : "B", what, mean, worst, watch_latency_count[port]);
endtask

// ============================================================================
// Buffer settings held from the set start
// ============================================================================
// START_FILL is written to 11 before a lane joins one word behind the
// latest lane of its set. The set keeps its start value, so the join gets
// one repeat and the next group pays it back, as late_join checks. A
// transmit reset then restarts the set on the new value, 8 words deeper
// than before, with no decision at the next skip group.
localparam int  SETTINGS_WINDOW = 30;
localparam real DEEPER_NS       = 8 * 1.6;
localparam real DEEPER_SLACK    = 1.5 * 1.6;

task automatic wait_past_group(input int port, input string what);
  int      direction;
  int      group;
  int      now;
  realtime deadline;

  direction = (port == 0) ? UP : DOWN;
  now       = port_codeword(port, 8'h00);
  group     = now + 1;
  while (group < CODEWORDS && schedule_type[direction][group] != TYPE_SKIP)
    group++;
  deadline = $realtime + (group - now + 4) * CW_WORDS * 1.6 + 200.0;
  while (port_codeword(port, 8'h00) <= group + group_size(direction, group) && $realtime < deadline)
    port_edge(port);
  if ($realtime >= deadline)
    fail_step($sformatf("%s: port %s never forwarded past the skip group at codeword %0d",
                       what, port == 0 ? "A" : "B", group));
endtask

task automatic late_join_new_settings(input int lane, input int latest);
  int  port;
  int  drops_before;
  int  repeats_before;
  real base_mean;
  real base_max;
  real deep_mean;
  real deep_max;

  port = (lane < 4) ? 1 : 0;
  port_latency(port, SETTINGS_WINDOW, "at the start fill", base_mean, base_max);
  reg_write(ADDR_START_FILL, START_FILL_MIN + 8);
  late_join(lane, latest);

  // The next start takes the new value
  drops_before   = port_drops[port];
  repeats_before = port_repeats[port];
  restart_port(port, "set restarted after START_FILL was written to 11");
  port_latency(port, SETTINGS_WINDOW, "after the restart on START_FILL 11", deep_mean, deep_max);
  wait_past_group(port, "restart on START_FILL 11");
  if (corrupt_now("deeper", lane))
    deep_mean += 4.0;
  $display("FIGURE restart_deeper_ns %0.2f", deep_mean - base_mean);
  if (deep_mean - base_mean < DEEPER_NS - DEEPER_SLACK || deep_mean - base_mean > DEEPER_NS + DEEPER_SLACK)
    fail_step($sformatf("port %s: mean latency %0.2f ns after a restart on START_FILL 11, %0.2f ns before at 3, expected %0.1f ns deeper",
                       port == 0 ? "A" : "B", deep_mean, base_mean, DEEPER_NS));
  if (port_drops[port] != drops_before || port_repeats[port] != repeats_before)
    fail_step($sformatf("port %s: %0d drops and %0d repeats after the restart on START_FILL 11, none expected",
                       port == 0 ? "A" : "B", port_drops[port] - drops_before, port_repeats[port] - repeats_before));
  check_drop_repeat();

  // Back to the start fill of the latency bound
  reg_write(ADDR_START_FILL, START_FILL_MIN);
  restart_port(port, "set restarted at the start fill again");
endtask

// Lane 2 comes back as a receiver 40 words behind lane 3. The down set is
// restarted at the start fill, which also clears the debt of lane 2's join
// repeats, and then on START_FILL 31. That start comes when lane 2 holds 31
// words past its target header and lane 3 holds 71, so every word leaves 28
// words later than after the restart on 3, and the next skip group brings
// no decision.
localparam int  WIDE_SKEW_WORDS = 40;
localparam int  START_FILL_MAX  = 31;
localparam real DEEPEST_NS      = (START_FILL_MAX - START_FILL_MIN) * 1.6;

task automatic skewed_start_fill_max();
  logic [31:0] counted_before;
  logic [31:0] counted_after;
  int  drops_before;
  int  repeats_before;
  real base_mean;
  real base_max;
  real deep_mean;
  real deep_max;

  // Symmetric, with lane 2 behind
  rx_follow[2] = 1'b1;
  rx_skew[2]   = rx_skew[3] + WIDE_SKEW_WORDS;
  disturb(8'b0000_0100);
  reg_write(ADDR_CTRL, 32'h1);
  wait_config(1'b0, 6000.0, "reversal to symmetric with lane 2 40 words behind lane 3");
  set_sources(1'b0);
  wait_synced(TRANSMIT_SYM, 4000.0, "down set with lane 2 40 words behind lane 3");
  tx_disturbed[2] = 1'b0;

  // Restart at the start fill, then at its largest value
  restart_port(1, "down set restarted with lane 2 40 words behind lane 3");
  port_latency(1, SETTINGS_WINDOW, "at the start fill, lane 2 40 words behind lane 3", base_mean, base_max);
  reg_write(ADDR_START_FILL, START_FILL_MAX);
  drops_before   = port_drops[1];
  repeats_before = port_repeats[1];
  reg_read(ADDR_DROP_REPEAT, counted_before);
  restart_port(1, "down set restarted on START_FILL 31");
  port_latency(1, SETTINGS_WINDOW, "after the restart on START_FILL 31", deep_mean, deep_max);
  wait_past_group(1, "restart on START_FILL 31");
  reg_read(ADDR_DROP_REPEAT, counted_after);
  if (corrupt_now("deepest", 3))
    deep_mean += 4.0;
  $display("FIGURE start_fill_max_deeper_ns %0.2f", deep_mean - base_mean);
  if (deep_mean - base_mean < DEEPEST_NS - DEEPER_SLACK || deep_mean - base_mean > DEEPEST_NS + DEEPER_SLACK)
    fail_step($sformatf("port B: mean latency %0.2f ns after a restart on START_FILL 31 with lane 2 40 words behind lane 3, %0.2f ns at 3, expected %0.1f ns deeper",
                       deep_mean, base_mean, DEEPEST_NS));
  if (port_drops[1] != drops_before || port_repeats[1] != repeats_before)
    fail_step($sformatf("port B: %0d drops and %0d repeats after the restart on START_FILL 31, none expected",
                       port_drops[1] - drops_before, port_repeats[1] - repeats_before));
  if (counted_after[15:0] != counted_before[15:0])
    fail_step($sformatf("DROP_REPEAT %h after the restart on START_FILL 31, %h before, no change of the down set's counts expected",
                       counted_after, counted_before));

  reg_write(ADDR_START_FILL, START_FILL_MIN);
  restart_port(1, "down set restarted at the start fill again");
endtask

// ============================================================================
// Credit floor and transmit underflow
// ============================================================================
task automatic check_credit_clamp();
  reg_write(ADDR_CREDITS, 32'd5);
  reg_expect(ADDR_CREDITS, 32'hFFFF_FFFF, CREDITS_LOWEST, "CREDITS 5 clamps to the floor");
  reg_write(ADDR_CREDITS, 32'd2);
  reg_expect(ADDR_CREDITS, 32'hFFFF_FFFF, CREDITS_LOWEST, "CREDITS 2 clamps to the floor");
  reg_write(ADDR_CREDITS, 32'd0);
  reg_expect(ADDR_CREDITS, 32'hFFFF_FFFF, CREDITS_LOWEST, "CREDITS 0 clamps to the floor");
  reg_write(ADDR_CREDITS, 32'd12);
  reg_expect(ADDR_CREDITS, 32'hFFFF_FFFF, (FIFO_DEPTH < 12) ? FIFO_DEPTH : 12, "CREDITS 12");
  reg_write(ADDR_CREDITS, 32'd31);
  reg_expect(ADDR_CREDITS, 32'hFFFF_FFFF, FIFO_DEPTH, "CREDITS 31 clamps to the depth");
endtask

// A write of 2 reads back the floor, and lane 7 runs on after its port's
// reset with no underflow
localparam int FLOOR_WINDOW = 100;

task automatic credits_floor_restart();
  logic [31:0] value;

  disturb(8'b1000_0000);
  reg_write(ADDR_LANE_STAT + 8'(4 * 7), 32'h0);
  reg_write(ADDR_CREDITS, 32'd2);
  reg_expect(ADDR_CREDITS, 32'hFFFF_FFFF, CREDITS_LOWEST, "CREDITS 2 clamps to the floor");
  pulse_reset("tx_b", tx_reset_ns);
  settle(8'b1000_0000, 4000.0, "lane 7 after its port's reset with CREDITS written to 2");
  repeat (FLOOR_WINDOW * CW_WORDS)
    port_edge(1);
  reg_read(ADDR_LANE_STAT + 8'(4 * 7), value);
  if (value[18] !== 1'b0)
    fail_step($sformatf("LANE_STAT_7 %h: underflow in %0d codewords after a transmit reset with CREDITS written to 2",
                       value, FLOOR_WINDOW));
  check_states(TRANSMIT_ASYM, "after CREDITS written to 2");
  reg_write(ADDR_CREDITS, CREDITS_LOWEST);
endtask

// Lane 3 sends words with valid low for longer than its set holds, so the
// set stops reading and lane 7 runs out of words inside a codeword. Such a
// pause breaks the receive rule of one invalid word at a time, and it still
// reaches the underflow flag now that CREDITS cannot go below the credit loop.
localparam int PAUSE_WORDS = 24;

task automatic underflow_on_pause();
  logic [31:0] value;

  restart_port(1, "down set restarted before lane 3 pauses");
  reg_write(ADDR_LANE_STAT + 8'(4 * 7), 32'h0);
  disturb(8'b1000_0000);
  do begin
    @(negedge rx_clk[3]);
    #0.1;
  end while (rx_word[3] % CW_WORDS != 6);
  rx_pause[3] = PAUSE_WORDS;
  wait (rx_pause[3] == 0);
  repeat (2 * CW_WORDS)
    port_edge(1);
  reg_read(ADDR_LANE_STAT + 8'(4 * 7), value);
  if (corrupt_now("underflow", 7))
    value[18] = 1'b0;
  if (value[18] !== 1'b1)
    fail_step($sformatf("LANE_STAT_7 %h: no underflow after lane 3 sent no valid word for %0d cycles", value, PAUSE_WORDS));
  settle(8'b1000_0000, 4000.0, "lane 7 after lane 3 paused");
  reg_write(ADDR_LANE_STAT + 8'(4 * 7), 32'h0);
  reg_read(ADDR_LANE_STAT + 8'(4 * 7), value);
  if (value[18] !== 1'b0)
    fail_step($sformatf("LANE_STAT_7 %h: underflow still set after a write", value));
endtask

// ============================================================================
// Up set restarted on offsets read back
// ============================================================================
// After each reversal to the asymmetric configuration lane 6 writes from
// an arbitrary slot, so its offset can take any of the 16 values. The
// offsets in force are read back, written as the programmed ones with
// CTRL.OFFSET_MANUAL set, and port A is reset. The set must start again
// with all three lanes, within the time of a set start and at its latency.
// Rounds go on past five until one has an offset outside -4 to +3.
localparam int OFFSET_ROUNDS     = 5;
localparam int OFFSET_ROUNDS_MAX = 10;
localparam int OFFSET_WINDOW     = 30;

// OFFSET_i[11:8] of a lane that LANE_STAT_i shows in RUN, read at least 20
// core cycles after its join
task automatic read_offset_running(input int lane, input string what, output logic [3:0] offset);
  logic [31:0] value;

  offset = 4'd0;
  reg_read(ADDR_LANE_STAT + 8'(4 * lane), value);
  if (value[21:20] !== STATE_RUN) begin
    fail_step($sformatf("LANE_STAT_%0d %h %s: lane not in RUN, so no offset in force", lane, value, what));
    return;
  end
  reg_read(ADDR_OFFSET + 8'(4 * lane), value);
  offset = value[11:8];
  $display("OFFSET_%0d %h %s", lane, value, what);
endtask

task automatic check_offset_fields();
  logic [31:0] value;

  reg_write(ADDR_OFFSET + 8'd8, 32'hFFFF_FFFD);
  reg_expect(ADDR_OFFSET + 8'd8, 32'hFFFF_FFFF, 32'hD, "OFFSET_2 programmed, none in force");
  for (int i = 0; i < LANES; i++) begin
    reg_write(ADDR_OFFSET + 8'(4 * i), 32'h8);
    reg_read(ADDR_OFFSET + 8'(4 * i), value);
    if (value !== 32'h8)
      fail_step($sformatf("OFFSET_%0d reads %h after a write of 0x8, expected 0x8", i, value));
    reg_write(ADDR_OFFSET + 8'(4 * i), 32'h0);
  end
endtask

task automatic reverse_twice(input int round);
  disturb(8'b0000_0100);
  reg_write(ADDR_CTRL, 32'h1);
  wait_config(1'b0, 6000.0, $sformatf("reversal to symmetric before offset round %0d", round));
  set_sources(1'b0);
  wait_synced(TRANSMIT_SYM, 4000.0, $sformatf("symmetric before offset round %0d", round));
  tx_disturbed[2] = 1'b0;
  wait_ns($urandom_range(200));
  disturb(8'b0100_0000);
  reg_write(ADDR_CTRL, 32'h3);
  wait_config(1'b1, 6000.0, $sformatf("reversal to asymmetric before offset round %0d", round));
  set_sources(1'b1);
  wait_synced(TRANSMIT_ASYM, 4000.0, $sformatf("asymmetric before offset round %0d", round));
  tx_disturbed[6] = 1'b0;
endtask

task automatic restart_on_read_offsets(input int round, output bit outside);
  logic [7:0]  lanes;
  logic [7:0]  receivers;
  logic [7:0]  pending;
  logic [3:0]  programmed [LANES];
  logic [3:0]  relative;
  logic [3:0]  offset;
  logic [31:0] control;
  logic [31:0] value;
  int          last_k [LANES];
  int          first_k [LANES];
  realtime     first_at [LANES];
  realtime     release_time;
  realtime     deadline;
  int          drops_before;
  int          repeats_before;
  real         mean;
  real         worst;
  string       what;

  lanes     = TRANSMIT_ASYM & 8'h0F;
  receivers = ~TRANSMIT_ASYM & 8'hF0;
  what      = $sformatf("up set restart on read-back offsets, round %0d", round);

  // Offsets in force, written back as programmed
  outside = 1'b0;
  for (int i = 0; i < LANES; i++)
    if (receivers[i])
      read_offset_running(i, $sformatf("before %s", what), programmed[i]);
  for (int i = 0; i < LANES; i++)
    if (receivers[i]) begin
      relative = programmed[i] - programmed[4];
      if (relative >= 4'd4 && relative <= 4'd11)
        outside = 1'b1;
      reg_write(ADDR_OFFSET + 8'(4 * i), 32'(programmed[i]));
    end
  reg_read(ADDR_CTRL, control);
  reg_write(ADDR_CTRL, control | 32'h4);
  for (int j = 0; j < LANES; j++)
    if (lanes[j])
      reg_write(ADDR_LANE_STAT + 8'(4 * j), 32'h0);
  drops_before   = port_unpaid_drops[0];
  repeats_before = port_repeats[0];

  // Minimum transmit reset of port A
  disturb(lanes);
  for (int j = 0; j < LANES; j++)
    last_k[j] = (tx_state[j] == TX_SYNCED) ? tx_k[j] : tx_last_k[j];
  drive_reset("tx_a", 1'b0);
  for (int j = 0; j < LANES; j++)
    if (lanes[j])
      tx_last_k[j] = last_k[j];
  wait_ns(tx_reset_ns);
  drive_reset("tx_a", 1'b1);
  release_time = $realtime;

  // Every lane fed again on one codeword within the time of a set start
  pending  = lanes;
  deadline = release_time + TX_REFEED_LIMIT + 400.0;
  while (pending != 8'h00 && $realtime < deadline) begin
    port_edge(0);
    for (int j = 0; j < LANES; j++)
      if (pending[j] && tx_state[j] == TX_SYNCED) begin
        first_k[j]  = tx_k[j];
        first_at[j] = $realtime - clock_period[9];
        pending[j]  = 1'b0;
      end
  end
  for (int j = 0; j < LANES; j++) begin
    if (!lanes[j])
      continue;
    if (pending[j])
      fail_step($sformatf("%s: lane %0d forwards nothing %0.1f ns after the release", what, j, TX_REFEED_LIMIT + 400.0));
    else if (first_at[j] - release_time > TX_REFEED_LIMIT)
      fail_step($sformatf("%s: lane %0d fed again %0.1f ns after the release, %0.1f ns allowed",
                         what, j, first_at[j] - release_time, TX_REFEED_LIMIT));
    else if (first_k[j] != first_k[0])
      fail_step($sformatf("%s: lane %0d starts on codeword %0d and lane 0 on codeword %0d, so the set did not start with every lane",
                         what, j, first_k[j], first_k[0]));
  end
  settle(lanes, 4000.0, what);
  port_latency(0, OFFSET_WINDOW, what, mean, worst);
  if (worst > LATENCY_LIMIT)
    fail_step($sformatf("%s: latency %0.2f ns, over the %0.1f ns limit", what, worst, LATENCY_LIMIT));

  // In force from the set's pointer, which the start placed at lane 4
  for (int i = 0; i < LANES; i++)
    if (receivers[i]) begin
      read_offset_running(i, $sformatf("after %s", what), offset);
      if (corrupt_now("offsetback", i))
        offset = ~offset;
      if (offset != 4'(programmed[i] - programmed[4]))
        fail_step($sformatf("%s: OFFSET_%0d offset %0d in force, %0d programmed and %0d for lane 4, so %0d expected",
                           what, i, offset, programmed[i], programmed[4], 4'(programmed[i] - programmed[4])));
    end
  for (int j = 0; j < LANES; j++)
    if (lanes[j]) begin
      reg_read(ADDR_LANE_STAT + 8'(4 * j), value);
      if (value[18] !== 1'b0)
        fail_step($sformatf("%s: LANE_STAT_%0d %h, underflow", what, j, value));
    end
  if (port_unpaid_drops[0] != drops_before || port_repeats[0] != repeats_before)
    fail_step($sformatf("%s: %0d drops beyond the join repeats and %0d repeats with no clock offset", what,
                       port_unpaid_drops[0] - drops_before, port_repeats[0] - repeats_before));
  reg_write(ADDR_CTRL, control);
endtask

task automatic offsets_after_reversals();
  int outside_rounds;
  bit outside;
  int round;

  outside_rounds = 0;
  round          = 0;
  while (round < OFFSET_ROUNDS || (outside_rounds == 0 && round < OFFSET_ROUNDS_MAX)) begin
    if (round > 0)
      reverse_twice(round);
    wait_ns(200.0);
    restart_on_read_offsets(round, outside);
    if (outside)
      outside_rounds++;
    round++;
  end
  $display("up set restarted on read-back offsets in %0d rounds, %0d with an offset outside -4 to +3",
           round, outside_rounds);
  if (outside_rounds == 0)
    fail_step($sformatf("no round of %0d gave an up set offset outside -4 to +3 codewords, so the fourth bit was not tried",
                       round));
endtask

// ============================================================================
// Joins after a wait past the matched slot
// ============================================================================
int first_forward_k [LANES];

function automatic int next_data(input int direction, input int k);
  while (k < CODEWORDS && schedule_type[direction][k] != TYPE_DATA)
    k++;
  return k;
endfunction

function automatic int next_numbered(input int direction, input int k);
  while (k < CODEWORDS && schedule_type[direction][k] == TYPE_SKIP)
    k++;
  return k;
endfunction

// Codeword k advanced by a number of codewords that carry a sequence number
function automatic int numbers_after(input int direction, input int k, input int count);
  while (k < CODEWORDS && count > 0) begin
    k++;
    if (schedule_type[direction][k] != TYPE_SKIP)
      count--;
  end
  return k;
endfunction

// The first data codeword that lane j forwards from now on
task automatic note_first_forward(input int j, input realtime limit);
  realtime deadline;

  first_forward_k[j] = -1;
  deadline = $realtime + limit;
  while ($realtime < deadline) begin
    port_edge(j / 4);
    if (tx_state[j] == TX_SYNCED && tx_synced_count[j] == 1) begin
      first_forward_k[j] = tx_k[j];
      return;
    end
  end
endtask

// Lane 3 starts six words behind lane 2 with a skip group every 16
// codewords, and its stream starts so that its match comes 8 to 15
// codewords before the next group. The first skip of that group is
// repeated for it, and it must join there, so the first data codeword
// that its partner forwards is the first after the group.
localparam int LATE_LEAD_CODEWORDS = 19;

task automatic start_before_group(input int lane, input int reference, input int partner);
  int direction;
  int group;

  direction = direction_of(reference);
  group     = rx_word[reference] / CW_WORDS + LATE_LEAD_CODEWORDS + 1;
  while (group + 4 < CODEWORDS
         && !(schedule_type[direction][group] == TYPE_SKIP && schedule_type[direction][group - 1] != TYPE_SKIP))
    group++;
  while (rx_word[reference] < (group - LATE_LEAD_CODEWORDS) * CW_WORDS)
    @(negedge rx_clk[reference]);
  $display("lane %0d starts at codeword %0d of lane %0d, %0d codewords before the skip group at %0d",
           lane, rx_word[reference] / CW_WORDS, reference, LATE_LEAD_CODEWORDS, group);
  fork
    note_first_forward(partner, 60 * CW_WORDS * 1.6);
  join_none
endtask

task automatic check_join_at_repeat(input int lane, input int partner);
  int direction;
  int group;
  int expected;

  direction = direction_of(lane);
  group     = port_first_repeat_k[partner / 4];
  if (group < 0) begin
    fail_step($sformatf("lane %0d joined with no repeat", lane));
    return;
  end
  expected = next_data(direction, group + group_size(direction, group));
  $display("lane %0d: repeat at the skip group at codeword %0d, first data codeword forwarded %0d, %0d expected",
           lane, group, first_forward_k[partner], expected);
  if (first_forward_k[partner] != expected)
    fail_step($sformatf("lane %0d six words late: its partner lane %0d first forwards codeword %0d, expected %0d, the first data codeword after the skip group at %0d repeated for it",
                       lane, partner, first_forward_k[partner], expected, group));
endtask

// The lane loses a header while CTRL.ENABLE is 0, is measured again and
// waits with its fill in range. ENABLE stays at 0 until the set reads
// about ten codewords past the lane's matched codeword, which the measure
// takes four numbers past the first data or idle header that the reference
// lane writes after the leave. Once ENABLE is 1 the lane must join at the
// next boundary. The set reads up to a codeword ahead of its pins, and the
// write reaches the reader a few core cycles after the bus transfer ends,
// so the join comes no later than three codewords past the set's codeword
// at the pins when the transfer ends.
localparam int HELD_PAST_CODEWORDS = 8;

task automatic join_after_enable(input int lane);
  logic [7:0]  partners;
  logic [31:0] control;
  int          partner;
  int          port;
  int          direction;
  int          lost;
  int          target;
  int          now;
  int          latest;
  realtime     deadline;

  partners  = partners_of(lane);
  partner   = -1;
  for (int j = LANES - 1; j >= 0; j--)
    if (partners[j])
      partner = j;
  port      = partner / 4;
  direction = direction_of(lane);
  reg_write(ADDR_LANE_STAT + 8'(4 * lane), 32'h0);
  reg_read(ADDR_CTRL, control);
  reg_write(ADDR_CTRL, control & ~32'h1);
  disturb_receiver(partners);

  // Header word skipped
  do begin
    @(negedge rx_clk[lane]);
    #0.1;
  end while (rx_word[lane] % CW_WORDS != 0);
  lost = rx_word[lane] / CW_WORDS;
  rx_slip[lane] = 1'b1;
  target = numbers_after(direction, next_numbered(direction, lost + 2), 4);
  wait_dropped(partners);

  // No join while ENABLE is 0
  deadline = $realtime + (target + HELD_PAST_CODEWORDS - lost + 8) * CW_WORDS * 1.6;
  while (port_codeword(port, partners) < target + HELD_PAST_CODEWORDS && $realtime < deadline)
    port_edge(port);
  for (int j = 0; j < LANES; j++)
    if (partners[j] && tx_state[j] == TX_SYNCED)
      fail_step($sformatf("lane %0d: partner lane %0d forwards again while CTRL.ENABLE is 0", lane, j));

  // Join at the next boundary once ENABLE is 1
  fork
    note_first_forward(partner, 20 * CW_WORDS * 1.6);
  join_none
  reg_write(ADDR_CTRL, control);
  now    = port_codeword(port, partners);
  latest = next_data(direction, now + 3);
  settle(partners, 4000.0, $sformatf("lane %0d rejoin once CTRL.ENABLE is 1", lane));
  $display("lane %0d: header lost at codeword %0d, target about %0d, ENABLE set at set codeword %0d, first codeword forwarded %0d, %0d at the latest",
           lane, lost, target, now, first_forward_k[partner], latest);
  if (first_forward_k[partner] < 0 || first_forward_k[partner] > latest)
    fail_step($sformatf("lane %0d: joined on codeword %0d after CTRL.ENABLE rose at set codeword %0d, expected at the next boundary (data codeword %0d at the latest)",
                       lane, first_forward_k[partner], now, latest));
  check_drop_repeat();
endtask

// ============================================================================
// Drops while a lane is held out
// ============================================================================
// The early lane relocks 15 words ahead of the held lane and the set
// starts again, which leaves the early lane 16 to 18 words above the low
// mark with no join debt. Its receive clock then runs 600 ppm fast against
// the port, the held lane loses a header and CTRL.ENABLE stays at 0. From
// a plain start the level would take about 240 us to reach the writer's
// limit, so the case starts this near the high mark instead. Once the
// early lane's level passes the high mark a skip must be dropped, with no
// overflow, and the held lane must rejoin aligned once ENABLE is 1.
localparam int  EARLY_WORDS      = 15;
localparam real HELD_PPM         = 300.0;
localparam real HELD_DRIFT_WORDS = 7.0;

task automatic set_enable(input bit level);
  logic [31:0] control;

  reg_read(ADDR_CTRL, control);
  control[0] = level;
  reg_write(ADDR_CTRL, control);
endtask

// Receive clocks of one direction fast and its transmit port slow by the
// same offset, or both nominal again. A stream that starts while they are
// offset counts its words from a shifted time line, so no lane of the
// direction may lose lock or be reset until they are nominal.
task automatic set_drift(input int direction, input real ppm);
  int port;

  port = (direction == DOWN) ? 1 : 0;
  for (int i = 0; i < LANES; i++)
    if (direction_of(i) == direction)
      clock_period[1 + i] = offset_period(1.6, ppm);
  clock_period[9 + port] = offset_period(1.6, -ppm);
endtask

// Every codeword of a set compared across its transmitters, with no skip
// repeated and no drop beyond the join repeats before it
task automatic compare_set(input int port, input logic [7:0] lanes, input int codewords, input string what);
  int      drops_before;
  int      repeats_before;
  realtime deadline;

  drops_before          = port_unpaid_drops[port];
  repeats_before        = port_repeats[port];
  watch_set_mask[port]  = lanes;
  watch_set_count[port] = 0;
  watch_set[port]       = 1'b1;
  deadline = $realtime + (codewords + 20) * CW_WORDS * 1.6;
  while (watch_set_count[port] < codewords && $realtime < deadline)
    @(posedge hclk);
  watch_set[port] = 1'b0;
  if (watch_set_count[port] < codewords)
    fail_step($sformatf("%s: %0d codewords of the set compared, %0d expected", what, watch_set_count[port], codewords));
  if (port_unpaid_drops[port] != drops_before || port_repeats[port] != repeats_before)
    fail_step($sformatf("%s: %0d drops beyond the join repeats before them and %0d repeats with no clock offset",
                       what, port_unpaid_drops[port] - drops_before, port_repeats[port] - repeats_before));
endtask

task automatic drops_while_held(input int held, input int early);
  logic [7:0]  partners;
  logic [7:0]  lanes;
  logic [31:0] value;
  int          port;
  int          direction;
  int          drops_before;
  int          repeats_before;
  realtime     start;
  realtime     deadline;

  direction = direction_of(held);
  port      = (direction == DOWN) ? 1 : 0;

  // Early lane ahead, and a set start with no debt
  partners = partners_of(early);
  disturb_receiver(partners);
  relock(early, rx_skew[held] - EARLY_WORDS);
  settle(partners, 4000.0, $sformatf("lane %0d %0d words ahead of lane %0d", early, EARLY_WORDS, held));
  restart_port(port, $sformatf("set restarted with lane %0d ahead", early));
  lanes    = transmitters_of(port);
  partners = partners_of(held);
  wait_ns(200.0);

  // Drift with the lane held out
  reg_write(ADDR_LANE_STAT + 8'(4 * held), 32'h0);
  reg_write(ADDR_LANE_STAT + 8'(4 * early), 32'h0);
  set_enable(1'b0);
  drops_before   = port_drops[port];
  repeats_before = port_repeats[port];
  set_drift(direction, HELD_PPM);
  start = $realtime;
  disturb_receiver(partners);
  do begin
    @(negedge rx_clk[held]);
    #0.1;
  end while (rx_word[held] % CW_WORDS != 0);
  rx_slip[held] = 1'b1;
  deadline = start + HELD_DRIFT_WORDS / (2.0 * HELD_PPM * 1.0e-6) * 1.6 + 16 * CW_WORDS * 1.6;
  while (port_drops[port] == drops_before && $realtime < deadline)
    port_edge(port);
  repeat (2 * CW_WORDS)
    port_edge(port);
  $display("port %s: %0d drops in %0.0f ns with lane %0d held out and %0.2f words of drift",
           port == 0 ? "A" : "B", port_drops[port] - drops_before, $realtime - start, held,
           drift_words(port, start));
  if (port_drops[port] == drops_before)
    fail_step($sformatf("port %s: no skip dropped in %0.0f ns with lane %0d held out by CTRL.ENABLE at 0, lane %0d %0d words ahead and %0.2f words of drift",
                       port == 0 ? "A" : "B", $realtime - start, held, early, EARLY_WORDS, drift_words(port, start)));
  if (port_repeats[port] != repeats_before)
    fail_step($sformatf("port %s: %0d repeats with lane %0d held out and the receive clock fast",
                       port == 0 ? "A" : "B", port_repeats[port] - repeats_before, held));
  for (int i = 0; i < LANES; i++)
    if (i == held || i == early) begin
      reg_read(ADDR_LANE_STAT + 8'(4 * i), value);
      if (corrupt_now("heldoverflow", i))
        value[17] = 1'b1;
      if (value[17] !== 1'b0)
        fail_step($sformatf("LANE_STAT_%0d %h: buffer overflow with lane %0d held out", i, value, held));
    end
  check_drop_repeat();

  // Rejoin once ENABLE is 1
  set_drift(direction, 0.0);
  set_enable(1'b1);
  settle(partners, 4000.0, $sformatf("lane %0d rejoin once CTRL.ENABLE is 1 after the drops", held));
  compare_set(port, lanes, 50, $sformatf("set after lane %0d rejoined", held));
  check_drop_repeat();
endtask
