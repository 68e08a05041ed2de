// ----------------------------------------------------------------------------
// retimer_tb_lanes.svh  Lane outputs, states and skip spacing checks
// ----------------------------------------------------------------------------

// ============================================================================
// Skip spacing at every transmitter
// ============================================================================
// Every header at a transmitting lane's pins counts, whether the lane sends
// its own codewords, filler or the set's stream, so a change between them
// is counted across. The count starts with the first header of an output
// stream. A stream ends with the port's transmit reset, which clears the
// own codeword counters, while the lane receives, when it is disabled (two
// codewords without a header) and during a power-on reset. A core reset
// ends no stream, because the transmitters send on through it.
localparam int OUT_SILENT_WORDS = 2 * CW_WORDS;

int out_since_skip [LANES] = '{default: 0};
int out_silent     [LANES] = '{default: 0};

task automatic take_output_header(input int j, input logic [63:0] word);
  if (in_reset || port_quiet[j / 4] || lane_dir[j] !== 1'b1 || out_silent[j] > OUT_SILENT_WORDS) begin
    out_since_skip[j] = 0;
    out_silent[j]     = 0;
    return;
  end
  if ($isunknown(word) || !is_header(word)) begin
    out_silent[j]++;
    return;
  end
  out_silent[j] = 0;
  if (word[41:40] == TYPE_SKIP) begin
    if (out_since_skip[j] > SKIP_SPACING)
      $display("lane %0d: skip codeword after %0d other codewords at the output", j, out_since_skip[j]);
    out_since_skip[j] = 0;
    return;
  end
  out_since_skip[j] += corrupt_now("spacing", j) ? SKIP_SPACING : 1;
  if (out_since_skip[j] == SKIP_SPACING + 1)
    fail_now($sformatf("lane %0d: %0d codewords without a skip codeword at phy_tx_data, more than %0d (own, filler and forwarded codewords counted alike, %s seq %0d last)",
                       j, out_since_skip[j], SKIP_SPACING, kind_name(word[41:40]), word[39:32]));
endtask

always @(negedge tx_clk_a)
  for (int q = 0; q < 4; q++)
    take_output_header(q, phy_tx_data[64 * q +: 64]);

always @(negedge tx_clk_b)
  for (int q = 4; q < 8; q++)
    take_output_header(q, phy_tx_data[64 * q +: 64]);

// Codewords from the next unsent one on get skip groups at a new spacing.
// The sequence numbers run on, and the first group keeps the new spacing
// from the last group already sent. A group that starts before codeword
// lone_until is one skip codeword, as in build_schedule.
task automatic respace_schedule(input int direction, input int low, input int high);
  logic [7:0] sequence_number;
  int         first;
  int         since;
  int         until_skip;
  int         k;

  first = int'($realtime / 1.6) / CW_WORDS;
  for (int i = 0; i < LANES; i++)
    if (direction_of(i) == direction && rx_word[i] / CW_WORDS > first)
      first = rx_word[i] / CW_WORDS;
  first += 2;
  while (first < CODEWORDS && schedule_type[direction][first - 1] == TYPE_SKIP)
    first++;
  since = 0;
  while (first - 1 - since >= 0 && schedule_type[direction][first - 1 - since] != TYPE_SKIP)
    since++;

  skip_spacing_lo[direction] = low;
  skip_spacing_hi[direction] = high;
  sequence_number = schedule_seq[direction][first - 1];
  until_skip      = $urandom_range(low, high) - since;
  if (until_skip < 0)
    until_skip = 0;
  k = first;
  while (k < schedule_length) begin
    if (until_skip == 0 && k < lone_until[direction]) begin
      schedule_type[direction][k] = TYPE_SKIP;
      schedule_seq[direction][k]  = sequence_number;
      k++;
      until_skip = $urandom_range(low, high);
    end else if (until_skip == 0 && k + 1 < schedule_length) begin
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
  $display("%s direction: skip groups every %0d to %0d codewords from codeword %0d", direction == DOWN ? "down" : "up",
           low, high, first);
endtask

// Core resets with the sets running, each followed by CTRL.ENABLE written
// 0 to 600 ns after its release, repeated at 1.5 to 3 us. Each reset is
// placed just before a skip group of the up set reaches the receivers, and
// ENABLE is written once the group has arrived, so the set restarts past
// it and port A sends its own codewords while the group goes by. The
// transmitters change from the set's stream to their own codewords and
// back, and neither change may stretch the skip spacing at the pins.
localparam int      RESTART_ROUNDS = 4;
localparam realtime RESTART_RESET  = 50.0;
localparam realtime RESTART_LEAD   = 2 * CW_WORDS * 1.6;

// Earliest time at which codeword k reaches a receiver of the direction,
// counted on from the last header that arrived
function automatic realtime predicted_arrival(input int direction, input int k);
  realtime earliest;
  realtime arrival;

  earliest = 1.0e12;
  for (int i = 0; i < LANES; i++)
    if (direction_of(i) == direction && lane_dir[i] === 1'b0 && rx_mode[i] == RX_STREAM && rx_last_k[i] >= 0) begin
      arrival = rx_arrival[i][rx_last_k[i]] + (k - rx_last_k[i]) * CW_WORDS * clock_period[1 + i];
      if (arrival < earliest)
        earliest = arrival;
    end
  return earliest;
endfunction

task automatic core_restarts_spacing();
  realtime earliest;
  realtime latest;
  realtime reset_at;
  realtime release_time;
  realtime write_at;
  realtime group_at;
  int      group;

  respace_schedule(DOWN, 100, 126);
  respace_schedule(UP, 100, 126);
  earliest = $realtime;
  latest   = $realtime + 3000.0;
  for (int round = 0; round < RESTART_ROUNDS; round++) begin

    // Next group of the up set that can be covered
    group = 0;
    for (int i = 0; i < LANES; i++)
      if (direction_of(i) == UP && rx_last_k[i] >= group)
        group = rx_last_k[i] + 1;
    do begin
      while (group + 1 < CODEWORDS
             && !(schedule_type[UP][group] == TYPE_SKIP && schedule_type[UP][group - 1] != TYPE_SKIP))
        group++;
      group_at = predicted_arrival(UP, group);
      if (group_at - RESTART_LEAD < earliest)
        group++;
    end while (group_at - RESTART_LEAD < earliest && group + 1 < CODEWORDS);
    reset_at = group_at - RESTART_LEAD;
    if (reset_at > latest)
      reset_at = latest;
    if (reset_at > $realtime)
      wait_ns(reset_at - $realtime);

    disturb(8'hFF);
    pulse_reset("core", RESTART_RESET);
    release_time = $realtime;
    write_at     = group_at + CW_WORDS * 1.6;
    if (write_at > release_time + 600.0)
      write_at = release_time + 600.0;
    wait_bridge(2000.0);
    if ($realtime < write_at)
      wait_ns(write_at - $realtime);
    $display("core restart %0d: reset of %0.0f ns released at %0.1f ns, CTRL.ENABLE written %0.1f ns later, up set skip group at codeword %0d due at %0.1f ns",
             round, RESTART_RESET, release_time, $realtime - release_time, group, group_at);
    sets_enabled = 1'b1;
    reg_write(ADDR_CTRL, 32'h1);
    set_sources(1'b0);
    earliest = reset_at + 1500.0;
    latest   = reset_at + 3000.0;
  end
  wait_ns(earliest - $realtime);
  settle(TRANSMIT_SYM, 4000.0, "sets after the core restarts");
  wait_ns(200.0);
endtask

// ============================================================================
// Lane direction against lane state and transmit data
// ============================================================================
// lane_dir[i] may change only while lane i is OFF and its phy_tx_data is
// zero. The state is judged on the core_clk samples on both sides of the
// change, and the data on the last port sample before it and the first
// after it, because the transmit side learns a new direction some tx_clk
// cycles later. The step below arms the check, and nothing is judged
// during a power-on reset.
bit          dir_watch       = 1'b0;
bit          dir_known       = 1'b0;
logic [7:0]  dir_last;
logic [15:0] dir_state_last;
logic [63:0] dir_tx_last  [LANES];
int          dir_tx_after [LANES] = '{default: 0};

always @(negedge core_clk) begin
  if (!dir_watch || in_reset || $isunknown({lane_dir, lane_state})) begin
    dir_known = 1'b0;
  end else begin
    for (int i = 0; i < LANES; i++) begin
      if (!dir_known || lane_dir[i] === dir_last[i])
        continue;
      if (corrupt_now("dirstate", i))
        dir_state_last[2 * i +: 2] = STATE_RUN;
      if (dir_state_last[2 * i +: 2] !== STATE_OFF || lane_state[2 * i +: 2] !== STATE_OFF)
        fail_now($sformatf("lane %0d: lane_dir %b to %b while lane_state goes from %0d to %0d on that core_clk edge, expected OFF on both sides",
                           i, dir_last[i], lane_dir[i], dir_state_last[2 * i +: 2], lane_state[2 * i +: 2]));
      if (dir_tx_last[i] !== '0)
        fail_now($sformatf("lane %0d: lane_dir %b to %b while phy_tx_data is %h, expected zero",
                           i, dir_last[i], lane_dir[i], dir_tx_last[i]));
      dir_tx_after[i] = 1;
    end
    dir_last       = lane_dir;
    dir_state_last = lane_state;
    dir_known      = 1'b1;
  end
end

task automatic take_dir_data(input int port);
  for (int q = 0; q < 4; q++) begin
    int j;

    j = 4 * port + q;
    dir_tx_last[j] = phy_tx_data[64 * j +: 64];
    if (dir_tx_after[j] > 0) begin
      dir_tx_after[j]--;
      if (dir_watch && !in_reset && dir_tx_last[j] !== '0)
        fail_now($sformatf("lane %0d: phy_tx_data %h on the first tx_clk cycle after lane_dir changed to %b, expected zero",
                           j, dir_tx_last[j], lane_dir[j]));
    end
  end
endtask

always @(negedge tx_clk_a)
  take_dir_data(0);

always @(negedge tx_clk_b)
  take_dir_data(1);

// Both sets running in the asymmetric configuration, then a core reset of
// 60 ns. Lanes 2 and 6 switch back to the symmetric directions.
localparam realtime DIR_RESET = 60.0;

task automatic core_reset_directions();
  logic [7:0] directions;

  directions = lane_dir;
  if (directions !== TRANSMIT_ASYM)
    fail_step($sformatf("core reset of the directions: lane_dir %b before the reset, expected %b", directions, TRANSMIT_ASYM));
  dir_watch = 1'b1;
  disturb(8'hFF);
  pulse_reset("core", DIR_RESET);
  wait_bridge(2000.0);
  if (lane_dir !== TRANSMIT_SYM)
    fail_step($sformatf("core reset of the directions: lane_dir %b after the reset, expected %b", lane_dir, TRANSMIT_SYM));
  configure(1'b1);
  settle(TRANSMIT_ASYM, 4000.0, "sets after a core reset of 60 ns");
  dir_watch = 1'b0;
  wait_ns(200.0);
endtask

// ============================================================================
// Lane states of transmitters that forward nothing
// ============================================================================
// A transmitter that sends its own idle codewords or filler is in TRAIN, at
// lane_state and in LANE_STAT_i[21:20]. The other lanes of the mask given
// as running must be in RUN.
task automatic expect_states(input logic [7:0] training, input logic [7:0] running, input string what);
  logic [31:0] value;
  logic [1:0]  expected;

  for (int i = 0; i < LANES; i++) begin
    if (!training[i] && !running[i])
      continue;
    expected = training[i] ? STATE_TRAIN : STATE_RUN;
    reg_read(ADDR_LANE_STAT + 8'(4 * i), value);
    if (corrupt_now("trainstate", i))
      value[21:20] = STATE_RUN;
    if (lane_state[2 * i +: 2] !== expected || value[21:20] !== expected)
      fail_step($sformatf("%s: lane %0d %s, in state %0d at lane_state and %0d in LANE_STAT_%0d, expected %s",
                         what, i, lane_dir[i] === 1'b1 ? (tx_state[i] == TX_SYNCED ? "forwards" : "forwards nothing")
                                                         : "receives",
                         lane_state[2 * i +: 2], value[21:20], i, training[i] ? "TRAIN" : "RUN"));
  end
endtask

// Every receiver's far end is silent when ENABLE is written, so no set can
// start and every transmitter sends its own idle codewords
localparam realtime SILENT_WAIT = 600.0;

task automatic enable_with_silent_partners();
  for (int i = 0; i < LANES; i++)
    rx_force_off[i] = 1'b1;
  wait_ns(100.0);
  sets_enabled = 1'b1;
  reg_write(ADDR_CTRL, 32'h1);
  wait_ns(SILENT_WAIT);
  for (int j = 0; j < LANES; j++)
    if (lane_dir[j] === 1'b1 && tx_state[j] == TX_SYNCED)
      fail_step($sformatf("ENABLE with every partner silent: lane %0d forwards", j));
  expect_states(8'hFF, 8'h00, "ENABLE with every partner silent");
  reg_write(ADDR_CTRL, 32'h0);
  for (int i = 0; i < LANES; i++)
    rx_force_off[i] = 1'b0;
endtask

// Lane 0 is mapped to a lane of the other port that transmits, so it sends
// idle codewords while the rest of the symmetric configuration runs
task automatic map_to_transmitter();
  logic [15:0] idle_map;
  realtime     deadline;

  idle_map      = xbar_map;
  idle_map[1:0] = 2'd2;
  disturb(8'b0000_0001);
  reg_write(ADDR_XBAR_MAP, {16'd0, idle_map});
  reg_write(ADDR_XBAR_APPLY, 32'd1);
  deadline = $realtime + 2000.0;
  while (tx_state[0] != TX_FREE && $realtime < deadline)
    @(posedge hclk);
  wait_ns(4 * CW_WORDS * 1.6);
  if (tx_state[0] != TX_FREE)
    fail_step("map of lane 0 to transmitting lane 6: lane 0 still forwards");
  expect_states(8'b0000_0001, TRANSMIT_SYM & 8'b1111_1110, "lane 0 mapped to transmitting lane 6");
  reg_write(ADDR_XBAR_MAP, {16'd0, xbar_map});
  reg_write(ADDR_XBAR_APPLY, 32'd1);
  settle(8'b0000_0001, 4000.0, "lane 0 mapped back");
endtask

// Reversal to the asymmetric configuration with lane 6 never locking: lane
// 2 transmits filler for it while the up set runs on lanes 4 and 5 and the
// down set on lane 3. The identity map is put in force first, so that every
// other transmitter forwards. The request written back ends the wait and
// reverses again.
localparam logic [15:0] IDENTITY_MAP = 16'hE4E4;

task automatic reversal_without_lock();
  realtime deadline;

  // Each transmitter takes its new source at a codeword boundary
  if (xbar_map != IDENTITY_MAP) begin
    for (int j = 0; j < LANES; j++)
      if (TRANSMIT_SYM[j] && source_of(j, IDENTITY_MAP) != tx_source[j])
        tx_source_alt[j] = source_of(j, IDENTITY_MAP);
    reg_write(ADDR_XBAR_MAP, {16'd0, IDENTITY_MAP});
    reg_write(ADDR_XBAR_APPLY, 32'd1);
    wait_ns(800.0);
    xbar_map = IDENTITY_MAP;
    for (int j = 0; j < LANES; j++)
      if (TRANSMIT_SYM[j] && tx_source[j] != source_of(j, IDENTITY_MAP))
        fail_step($sformatf("lane %0d still forwards lane %0d after the identity map was applied", j, tx_source[j]));
    set_sources(1'b0);
  end

  rx_garbage[6] = 1'b1;
  disturb(8'b0100_0100);
  reg_write(ADDR_CTRL, 32'h3);
  deadline = $realtime + 4000.0;
  while (lane_dir !== TRANSMIT_ASYM && $realtime < deadline)
    @(posedge hclk);
  if (lane_dir !== TRANSMIT_ASYM)
    fail_step($sformatf("reversal without lock on lane 6: lane_dir %b after 4000 ns", lane_dir));
  set_sources(1'b1);
  wait_ns(8 * CW_WORDS * 1.6);
  if (tx_state[2] == TX_SYNCED)
    fail_step("reversal without lock on lane 6: lane 2 forwards");
  expect_states(8'b0100_0100, 8'b1011_1011, "lane 2 sending filler for lane 6 without lock");

  reg_write(ADDR_CTRL, 32'h1);
  wait_config(1'b0, 8000.0, "reversal back from lane 6 without lock");
  rx_garbage[6] = 1'b0;
  set_sources(1'b0);
  settle(TRANSMIT_SYM, 4000.0, "after the reversal back from lane 6 without lock");
  wait_ns(200.0);
endtask

// ============================================================================
// Set stopped by a transmit reset while ENABLE is 0
// ============================================================================
// The stopped set's writers run on, so no alignment error may be counted,
// and once ENABLE is written to 1 the set starts within the time of a set
// start. The time table of a start gives 12 codewords with one skip group
// in the measure. Two more are allowed, because the bridge write and a
// second group in the measure can each add to it. The set's first header
// is taken as the first forwarded data codeword less the idle and skip
// codewords just before it, because the checker places a set's stream only
// from its first data codeword.
localparam int      STOP_ROUNDS      = 3;
localparam realtime STOP_START_LIMIT = 14 * CW_WORDS * 1.6;

task automatic stop_while_disabled(input int port);
  logic [7:0]  lanes;
  logic [7:0]  receivers;
  logic [31:0] value;
  realtime     length;
  realtime     delay;
  realtime     enable_time;
  realtime     first_time;
  realtime     start;
  int          lead;
  int          first_k;
  int          direction;

  direction = (port == 0) ? UP : DOWN;
  lanes     = transmitters_of(port);
  receivers = '0;
  for (int i = 0; i < LANES; i++)
    if (direction_of(i) == direction && lane_dir[i] === 1'b0)
      receivers[i] = 1'b1;

  for (int round = 0; round < STOP_ROUNDS; round++) begin
    for (int i = 0; i < LANES; i++)
      if (receivers[i])
        reg_write(ADDR_LANE_STAT + 8'(4 * i), 32'h0);
    set_enable(1'b0);
    disturb(lanes);
    length = 26 + $urandom_range(69);
    pulse_reset((port == 0) ? "tx_a" : "tx_b", length);
    case (round)
      0:       delay = $urandom_range(200);
      1:       delay = 300 + $urandom_range(1200);
      default: delay = 1500 + $urandom_range(4500);
    endcase
    wait_ns(delay);

    set_enable(1'b1);
    enable_time = $realtime;
    first_k     = -1;
    first_time  = -1.0;
    fork
      settle(lanes, 4000.0, $sformatf("port %s after a transmit reset with CTRL.ENABLE at 0, round %0d",
                                      port == 0 ? "A" : "B", round));
      while (first_k < 0 && $realtime < enable_time + 4000.0) begin
        port_edge(port);
        for (int j = 0; j < LANES; j++)
          if (lanes[j] && first_k < 0 && tx_state[j] == TX_SYNCED && tx_synced_count[j] == 1) begin
            first_k    = tx_k[j];
            first_time = $realtime - clock_period[9 + port];
          end
      end
    join
    lead = 0;
    while (first_k - lead - 1 >= 0 && schedule_type[direction][first_k - lead - 1] != TYPE_DATA)
      lead++;
    start = first_time - lead * CW_WORDS * 1.6;
    if (corrupt_now("stopstart", port))
      start += 10 * STOP_START_LIMIT;
    $display("port %s: transmit reset of %0.0f ns, CTRL.ENABLE written %0.0f ns after it, set started at most %0.1f ns after the write (%0d codewords before its first data)",
             port == 0 ? "A" : "B", length, delay, start - enable_time, lead);
    if (first_k < 0)
      fail_step($sformatf("port %s: no data codeword forwarded 4000 ns after CTRL.ENABLE was written %0.0f ns after a transmit reset of %0.0f ns",
                         port == 0 ? "A" : "B", delay, length));
    else if (start - enable_time > STOP_START_LIMIT)
      fail_step($sformatf("port %s: set started %0.1f ns after CTRL.ENABLE was written %0.0f ns after a transmit reset of %0.0f ns, %0.1f ns allowed",
                         port == 0 ? "A" : "B", start - enable_time, delay, length, STOP_START_LIMIT));

    for (int i = 0; i < LANES; i++) begin
      if (!receivers[i])
        continue;
      reg_read(ADDR_LANE_STAT + 8'(4 * i), value);
      if (corrupt_now("stopalign", i))
        value[9] = 1'b1;
      if (value[15:8] != 0 || value[7:0] != 0)
        fail_step($sformatf("LANE_STAT_%0d %h: %0d alignment errors and %0d bad codewords with no word lost, after a transmit reset of %0.0f ns with CTRL.ENABLE at 0 for %0.0f ns after it",
                           i, value, value[15:8], value[7:0], length, delay));
    end
    wait_ns(200.0);
  end
endtask

// ============================================================================
// Set stopped by its receivers while ENABLE is 0
// ============================================================================
// Every receiver of the set is reset at once while CTRL.ENABLE is 0, so the
// set stops with no lane running and no writer enabled, while its
// transmitters still hold its last words and return their credits. Once the
// receivers have relocked and ENABLE is written to 1, the set must start
// again.
localparam realtime RELOCK_WAIT_NS = 400.0;

task automatic stop_by_receivers(input int port);
  logic [7:0] lanes;
  logic [7:0] receivers;
  int         direction;

  direction = (port == 0) ? UP : DOWN;
  lanes     = transmitters_of(port);
  receivers = '0;
  for (int i = 0; i < LANES; i++)
    if (direction_of(i) == direction && lane_dir[i] === 1'b0)
      receivers[i] = 1'b1;

  set_enable(1'b0);
  disturb(lanes);
  for (int i = 0; i < LANES; i++)
    if (receivers[i])
      drive_reset($sformatf("%0d", i), 1'b0);
  wait_ns(rx_reset_ns);
  @(posedge hclk);
  #0.1;
  for (int i = 0; i < LANES; i++)
    if (receivers[i])
      drive_reset($sformatf("%0d", i), 1'b1);
  wait_ns(RELOCK_WAIT_NS);

  set_enable(1'b1);
  settle(lanes, 4000.0, $sformatf("port %s after every receiver of its set was reset with CTRL.ENABLE at 0",
                                 port == 0 ? "A" : "B"));
endtask

// ============================================================================
// Words lost inside one codeword
// ============================================================================
// A running lane loses words 4, 8 and 12 of one data codeword, so its next
// header arrives three words early. That is one bad codeword, and the
// writer skips three words to the next slot boundary, each an alignment
// error.
localparam int LOST_PLACES [3] = '{4, 8, 12};

task automatic lose_three_words(input int lane);
  logic [7:0]  partners;
  logic [31:0] value;
  int          direction;
  int          k;
  realtime     deadline;

  partners  = partners_of(lane);
  direction = direction_of(lane);
  reg_write(ADDR_LANE_STAT + 8'(4 * lane), 32'h0);
  disturb_receiver(partners);

  deadline = $realtime + 40 * CW_WORDS * 1.6;
  do begin
    @(negedge rx_clk[lane]);
    #0.1;
    k = rx_word[lane] / CW_WORDS;
  end while (!(rx_word[lane] % CW_WORDS == LOST_PLACES[0] && schedule_type[direction][k] == TYPE_DATA)
             && $realtime < deadline);
  if ($realtime >= deadline) begin
    fail_step($sformatf("lane %0d: no data codeword to lose three words from", lane));
    return;
  end
  foreach (LOST_PLACES[n]) begin
    while (rx_word[lane] % CW_WORDS != LOST_PLACES[n]) begin
      @(negedge rx_clk[lane]);
      #0.1;
    end
    rx_slip[lane] = 1'b1;
    wait (rx_slip[lane] == 1'b0);
    #0.1;
  end
  $display("lane %0d: words 4, 8 and 12 of data codeword %0d lost", lane, k);
  wait_ns(2 * CW_WORDS * 1.6);
  settle(partners, 4000.0, $sformatf("partners of lane %0d after three words lost in one codeword", lane));

  reg_read(ADDR_LANE_STAT + 8'(4 * lane), value);
  if (corrupt_now("threewords", lane))
    value[15:8] = 8'd1;
  if (value[7:0] != 1 || value[15:8] != 3 || value[16] !== 1'b1)
    fail_step($sformatf("LANE_STAT_%0d %h: %0d bad codewords and %0d alignment errors after words 4, 8 and 12 of one codeword were lost, 1 and 3 expected with lock",
                       lane, value, value[7:0], value[15:8]));
  reg_write(ADDR_LANE_STAT + 8'(4 * lane), 32'h0);
endtask
