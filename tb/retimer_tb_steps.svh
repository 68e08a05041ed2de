// ----------------------------------------------------------------------------
// retimer_tb_steps.svh  Lost header and set restart steps of the runs
// ----------------------------------------------------------------------------

// ============================================================================
// Partners of a disturbed lane
// ============================================================================
function automatic int next_codeword(input int j);
  if (tx_group[j])
    return tx_group_k[j] + group_size(direction_of(tx_source[j]), tx_group_k[j]);
  return tx_k[j] + 1;
endfunction

// Waits until every lane of the mask has dropped out of step or expects the
// given codeword or a later one at its next header
task automatic wait_partners(input logic [7:0] mask, input int codeword, input string what);
  logic [7:0] waiting;
  realtime    deadline;

  deadline = $realtime + 4000.0;
  do begin
    @(posedge hclk);
    waiting = '0;
    for (int j = 0; j < LANES; j++)
      if (mask[j] && tx_state[j] == TX_SYNCED && next_codeword(j) < codeword)
        waiting[j] = 1'b1;
  end while (waiting != '0 && $realtime < deadline);
  if (waiting != '0)
    fail_step($sformatf("%s: lanes %b still before codeword %0d after 4000 ns", what, waiting, codeword));
endtask

// ============================================================================
// Lost header on a running lane
// ============================================================================
// The word that starts a header is skipped, so the next two payload words
// each land on a slot boundary. The lane keeps lock, leaves its set at that
// codeword, is measured again and rejoins, and its partners forward again.
task automatic lose_header(input int lane);
  logic [7:0]  partners;
  logic [31:0] value;
  int          lost;
  int          shown;

  partners = partners_of(lane);
  reg_write(ADDR_LANE_STAT + 8'(4 * lane), 32'h0);

  do begin
    @(negedge rx_clk[lane]);
    #0.1;
  end while (rx_word[lane] % CW_WORDS != 0);
  lost = rx_word[lane] / CW_WORDS;
  rx_slip[lane] = 1'b1;

  // The partners forward every codeword before the lost one whole. Filler
  // for an idle or skip codeword equals that codeword, so the leave shows
  // only at the first data codeword from the lost one on, which can reach
  // the partners several codewords after the loss when the reader trails
  // the lane.
  shown = lost;
  while (shown + 1 < CODEWORDS && schedule_type[direction_of(lane)][shown] != TYPE_DATA)
    shown++;
  $display("lane %0d: header of codeword %0d lost, its partners %b show filler by codeword %0d",
           lane, lost, partners, shown);
  wait_partners(partners, lost, $sformatf("codeword %0d of lane %0d before its lost header", lost - 1, lane));
  disturb_receiver(partners);
  wait_partners(partners, shown + 1, $sformatf("filler for lane %0d after its lost header", lane));
  settle(partners, 4000.0, $sformatf("lane %0d rejoins after a lost header", lane));

  reg_read(ADDR_LANE_STAT + 8'(4 * lane), value);
  if (value[16] !== 1'b1 || value[7:0] != 1 || value[15:8] == 0)
    fail_step($sformatf("LANE_STAT_%0d %h after a lost header: lock, one bad codeword and alignment errors expected",
                       lane, value));
endtask

// ============================================================================
// Transmit reset at a skip group
// ============================================================================
// The reset comes six words before the first skip header of a group reaches
// the reference lane's PHY pins, so the set stops between the data header
// before the group and the second skip header. Its new measure ignores both
// skips and targets four sequence numbers past the data or idle header after
// the group, and the set starts again at that codeword. Every lane of the
// port must forward it first.
localparam int SKIP_LEAD_WORDS = 6;

task automatic tx_reset_at_skip(input int port, input int reference);
  string   which;
  string   name;
  int      direction;
  int      header_word;
  int      group;
  int      after;
  int      target;
  int      last_k [LANES];
  int      first_k [LANES];
  logic [7:0] lanes;
  logic [7:0] pending;
  realtime deadline;

  which     = (port == 0) ? "tx_a" : "tx_b";
  name      = (port == 0) ? "port A" : "port B";
  direction = direction_of(reference);
  lanes     = TRANSMIT_ASYM & ((port == 0) ? 8'h0F : 8'hF0);

  // Next skip group far enough ahead, and the codeword that the set must restart on
  group = rx_word[reference] / CW_WORDS + 2;
  while (group + 12 < CODEWORDS
         && !(schedule_type[direction][group] == TYPE_SKIP && schedule_type[direction][group - 1] != TYPE_SKIP))
    group++;
  after = group;
  while (after < CODEWORDS && schedule_type[direction][after] == TYPE_SKIP)
    after++;
  target = after;
  while (target < CODEWORDS
         && !(schedule_type[direction][target] != TYPE_SKIP
              && schedule_seq[direction][target] == 8'(schedule_seq[direction][after] + 8'd4)))
    target++;
  if (target + 16 >= CODEWORDS || schedule_type[direction][target] != TYPE_DATA) begin
    fail_step($sformatf("%s: no data codeword four numbers past skip group %0d to restart on", name, group));
    return;
  end

  // A header is complete in the word that carries its last bit
  header_word = group * CW_WORDS + ((rx_bit_offset[reference] == 0) ? 0 : 1);
  do begin
    @(negedge rx_clk[reference]);
    #0.1;
  end while (rx_word[reference] < header_word - SKIP_LEAD_WORDS);

  disturb(lanes);
  for (int j = 0; j < LANES; j++)
    last_k[j] = (tx_state[j] == TX_SYNCED) ? tx_k[j] : tx_last_k[j];
  drive_reset(which, 1'b0);
  for (int j = 0; j < LANES; j++)
    if (lanes[j])
      tx_last_k[j] = last_k[j];
  wait_ns(tx_reset_ns);
  drive_reset(which, 1'b1);

  // First codeword forwarded on each lane of the port
  pending  = lanes;
  deadline = $realtime + TX_REFEED_LIMIT + 400.0;
  while (pending != 8'h00 && $realtime < deadline) begin
    port_edge(port);
    for (int j = 0; j < LANES; j++)
      if (pending[j] && tx_state[j] == TX_SYNCED) begin
        first_k[j] = tx_k[j];
        pending[j] = 1'b0;
      end
  end
  for (int j = 0; j < LANES; j++) begin
    if (!lanes[j])
      continue;
    if (pending[j])
      fail_step($sformatf("%s: lane %0d forwards nothing after a transmit reset at skip group %0d", name, j, group));
    else if (first_k[j] != target)
      fail_step($sformatf("%s: lane %0d restarts on codeword %0d (seq %0d), expected codeword %0d (seq %0d), four numbers past the data header after skip group %0d of lane %0d",
                         name, j, first_k[j], schedule_seq[direction][first_k[j]], target,
                         schedule_seq[direction][target], group, reference));
  end
  $display("%s: transmit reset %0d words before skip group %0d of lane %0d, restarted on codeword %0d",
           name, SKIP_LEAD_WORDS, group, reference, target);
  settle(lanes, 4000.0, $sformatf("%s after a transmit reset at a skip group", name));
endtask

// ============================================================================
// Transmit reset at one word of the codeword phase
// ============================================================================
// tx_rst_n falls mid-cycle after the edge that launched word "position" of
// the reference lane's codeword. It is registered in tx_port and again at
// each lane, so the lanes take it on the third tx_clk edge after the fall and
// must still launch a header due on the second (after word 14). No lane of
// the port may count an underflow.
//
// The lane's status crossing drops an underflow that comes as the reset
// reaches the core, so whether one is counted depends on where the core_clk
// edges fall. A slot other than -1 holds the fall until it lies in that fifth
// of the core_clk cycle. Successive codewords step through all five, because
// 16 tx_clk cycles are 27.2 core_clk cycles.
localparam int CORE_SLOTS         = 5;
localparam int LAST_BOUNDARY_WORD = CW_WORDS - 2;

realtime core_rise_time = 0.0;

always @(posedge core_clk)
  core_rise_time = $realtime;

function automatic int core_slot();
  int slot;

  slot = int'($floor(($realtime - core_rise_time) / clock_period[0] * CORE_SLOTS));
  return (slot < CORE_SLOTS) ? slot : CORE_SLOTS - 1;
endfunction

task automatic tx_reset_at_word(input int port, input int position, input int slot);
  string       which;
  string       name;
  string       place;
  int          reference;
  int          last_k [LANES];
  logic [7:0]  lanes;
  logic [31:0] value;
  realtime     deadline;

  which     = (port == 0) ? "tx_a" : "tx_b";
  name      = (port == 0) ? "port A" : "port B";
  place     = (slot < 0) ? $sformatf("word %0d", position)
                         : $sformatf("word %0d, core_clk fifth %0d", position, slot);
  lanes     = TRANSMIT_ASYM & ((port == 0) ? 8'h0F : 8'hF0);
  reference = -1;
  for (int j = LANES - 1; j >= 0; j--)
    if (lanes[j])
      reference = j;

  for (int j = 0; j < LANES; j++)
    if (lanes[j])
      reg_write(ADDR_LANE_STAT + 8'(4 * j), 32'h0);
  repeat (4 * CW_WORDS)
    port_edge(port);

  // Mid-cycle after the launch of the chosen word
  deadline = $realtime + 12 * CW_WORDS * clock_period[9 + port];
  do begin
    if (port == 0)
      @(negedge tx_clk_a);
    else
      @(negedge tx_clk_b);
    #0.1;
  end while (!(tx_state[reference] == TX_SYNCED && tx_pos[reference] == position
               && (slot < 0 || core_slot() == slot))
             && $realtime < deadline);
  if ($realtime >= deadline) begin
    fail_step($sformatf("%s: lane %0d never forwarded %s before a transmit reset", name, reference, place));
    return;
  end

  disturb(lanes);
  for (int j = 0; j < LANES; j++)
    last_k[j] = (tx_state[j] == TX_SYNCED) ? tx_k[j] : tx_last_k[j];
  drive_reset(which, 1'b0);
  for (int j = 0; j < LANES; j++)
    if (lanes[j])
      tx_last_k[j] = last_k[j];
  wait_ns(tx_reset_ns);
  drive_reset(which, 1'b1);
  settle(lanes, 4000.0, $sformatf("%s after a minimum transmit reset at %s", name, place));

  for (int j = 0; j < LANES; j++) begin
    if (!lanes[j])
      continue;
    reg_read(ADDR_LANE_STAT + 8'(4 * j), value);
    if (value[18] !== 1'b0)
      fail_step($sformatf("LANE_STAT_%0d %h: underflow counted from before the minimum transmit reset of %s at %s until its set forwards again",
                         j, value, name, place));
  end
endtask

// ============================================================================
// Rejoin with manual offsets
// ============================================================================
// The lane's headers are left out of 13 codewords, so it loses lock after
// four of them and relocks on the fourth header that returns. Its writer
// stops at the boundary of the first codeword left out and starts again
// exactly 16 codewords later, so its slots keep their place and the offset
// that the lane had at the set start still aligns it. The lane must lead
// the set at offset 0. A join is measured with CTRL.OFFSET_MANUAL set too,
// so it rejoins at offset 0 again.
//
// The slot before the restart holds a codeword from before the loss, so the
// lane joins only once the reader has reached its matched slot. A reader
// that trails the lane by more than a codeword, behind a skewed lane of the
// set, must still wait for it.
localparam int BLANK_CODEWORDS = 13;

task automatic manual_rejoin(input int lane);
  logic [7:0]  partners;
  logic [31:0] control;
  logic [31:0] value;
  logic [2:0]  previous;
  realtime     deadline;

  partners = partners_of(lane);
  reg_read(ADDR_OFFSET + 8'(4 * lane), value);
  if (value[10:8] != 3'd0 || value[2:0] != 3'd0)
    fail_step($sformatf("OFFSET_%0d %h before its rejoin: offset 0 in force and programmed expected", lane, value));
  previous = value[10:8];
  reg_read(ADDR_CTRL, control);
  reg_write(ADDR_CTRL, control | 32'h4);
  disturb_receiver(partners);
  blank_first[lane] = rx_word[lane] / CW_WORDS + 2;
  blank_count[lane] = BLANK_CODEWORDS;

  // Lock lost on the missing headers, and regained after them
  deadline = $realtime + (BLANK_CODEWORDS + 4) * CW_WORDS * 1.6;
  poll_lock(lane, 1'b0, deadline, value);
  if (value[8 + lane] !== 1'b0)
    fail_step($sformatf("STATUS %h: lane %0d still locked after %0d codewords without headers", value, lane, BLANK_CODEWORDS));
  check_offset_clear(lane, "after it left its set on lock loss");
  deadline = $realtime + (BLANK_CODEWORDS + 8) * CW_WORDS * 1.6;
  poll_lock(lane, 1'b1, deadline, value);
  if (value[8 + lane] !== 1'b1)
    fail_step($sformatf("STATUS %h: lane %0d not locked again after its headers returned", value, lane));
  settle(partners, 4000.0, $sformatf("lane %0d rejoin with OFFSET_MANUAL", lane));

  // The rejoin is measured, and the lane's slots kept their place
  reg_read(ADDR_OFFSET + 8'(4 * lane), value);
  if (corrupt_now("manualoffset", lane))
    value[10] = ~value[10];
  if (value[10:8] != previous)
    fail_step($sformatf("OFFSET_%0d %h after a measured rejoin with OFFSET_MANUAL: offset %0d in force, %0d before the loss expected",
                       lane, value, value[10:8], previous));
  reg_write(ADDR_CTRL, control);
  blank_count[lane] = 0;

  // The lock loss is counted, then cleared for the run's own checks
  reg_read(ADDR_LANE_STAT + 8'(4 * lane), value);
  if (value[7:0] < 4)
    fail_step($sformatf("LANE_STAT_%0d %h: fewer than four bad codewords counted for the lock loss", lane, value));
  reg_write(ADDR_LANE_STAT + 8'(4 * lane), 32'h0);
endtask

// ============================================================================
// Lost header inside a skip group
// ============================================================================
// The header word of one skip codeword of the next group of two is sent as
// zero on one lane, as a bit error would leave it. The lane keeps lock,
// leaves its set at that codeword and rejoins, and the other lanes forward
// the group whole.
task automatic cut_skip_group(input int lane, input int place);
  logic [7:0]  partners;
  logic [31:0] value;
  int          direction;
  int          k;

  partners  = partners_of(lane);
  direction = direction_of(lane);
  reg_write(ADDR_LANE_STAT + 8'(4 * lane), 32'h0);
  disturb_receiver(partners);

  k = rx_word[lane] / CW_WORDS + 3;
  while (k + 4 < CODEWORDS && !(schedule_type[direction][k] == TYPE_SKIP
                                && schedule_type[direction][k - 1] != TYPE_SKIP
                                && group_size(direction, k) == 2))
    k++;
  blank_first[lane] = k + place;
  blank_count[lane] = 1;
  while (rx_word[lane] < (k + 2) * CW_WORDS)
    @(posedge hclk);
  wait_dropped(partners);
  settle(partners, 4000.0, $sformatf("lane %0d after the header of skip %0d of the group at codeword %0d previous lost",
                                     lane, place + 1, k));
  blank_count[lane] = 0;

  reg_read(ADDR_LANE_STAT + 8'(4 * lane), value);
  if (value[16] !== 1'b1 || value[7:0] != 1 || value[15:8] == 0)
    fail_step($sformatf("LANE_STAT_%0d %h after a lost skip header: lock, one bad codeword and alignment errors expected",
                       lane, value));
  reg_write(ADDR_LANE_STAT + 8'(4 * lane), 32'h0);
  $display("lane %0d: header of skip %0d of the group at codeword %0d lost, lane rejoined", lane, place + 1, k);
endtask

// ============================================================================
// Lost header at the first skip of a group
// ============================================================================
// The header of the first skip codeword of the next group of two is sent as
// zero on a lane of the up set that runs ahead of the set's latest lane. Its
// writer holds, so the lane reads down to its leave at that group with a
// fill of zero. The clocks have no offset, so the set must not repeat the
// group. The partner of the latest lane, the only one at zero deskew offset,
// must keep the latency bound from the leave until well after the rejoin.
localparam int LEAVE_COMPARE_CODEWORDS = 32;

task automatic leave_at_skip(input int lane, input int latest);
  logic [7:0]  partners;
  logic [31:0] counts_before;
  logic [31:0] counts_after;
  logic [31:0] value;
  int          k;
  int          shown;

  partners = partners_of(lane);
  reg_write(ADDR_LANE_STAT + 8'(4 * lane), 32'h0);
  reg_read(ADDR_DROP_REPEAT, counts_before);

  // Next group of two, with its first header blanked
  k = rx_word[lane] / CW_WORDS + 2;
  while (k + 4 < CODEWORDS && !(schedule_type[UP][k] == TYPE_SKIP
                                && schedule_type[UP][k - 1] != TYPE_SKIP
                                && group_size(UP, k) == 2))
    k++;
  blank_first[lane] = k;
  blank_count[lane] = 1;
  shown = k;
  while (shown + 1 < CODEWORDS && schedule_type[UP][shown] != TYPE_DATA)
    shown++;
  $display("lane %0d: header of skip codeword %0d lost, first of its group; DROP_REPEAT %h", lane, k, counts_before);

  // Whole codewords up to the group, then filler from it
  wait_partners(partners, k, $sformatf("codeword %0d of lane %0d before its lost skip header", k - 1, lane));
  disturb_receiver(partners);
  clear_latency(0);
  watch_latency_lanes = partners_of(latest);
  watch_latency[0]    = 1'b1;
  wait_partners(partners, shown + 1, $sformatf("filler for lane %0d after its lost skip header", lane));
  blank_count[lane] = 0;

  reg_read(ADDR_DROP_REPEAT, counts_after);
  if (counts_after[31:24] != counts_before[31:24])
    fail_step($sformatf("port A: DROP_REPEAT %h after %h, %0d repeats for the group at codeword %0d that lane %0d left at with a fill of zero",
                       counts_after, counts_before, counts_after[31:24] - counts_before[31:24], k, lane));

  // Rejoin, then the set compared whole
  settle(partners, 4000.0, $sformatf("lane %0d rejoins after its lost skip header", lane));
  reg_read(ADDR_LANE_STAT + 8'(4 * lane), value);
  if (value[16] !== 1'b1 || value[7:0] != 1 || value[15:8] == 0)
    fail_step($sformatf("LANE_STAT_%0d %h after a lost skip header: lock, one bad codeword and alignment errors expected",
                       lane, value));
  compare_up_set(partners, LEAVE_COMPARE_CODEWORDS, $sformatf("up set after lane %0d left at skip codeword %0d", lane, k));

  watch_latency[0]    = 1'b0;
  watch_latency_lanes = 8'hFF;
  $display("port A from the leave of lane %0d: latency from lane %0d mean %0.2f ns, max %0.2f ns over %0d codewords",
           lane, latest, watch_latency_count[0] == 0 ? 0.0 : watch_latency_sum[0] / watch_latency_count[0],
           watch_latency_max[0], watch_latency_count[0]);
  if (watch_latency_count[0] == 0)
    fail_step($sformatf("port A: nothing forwarded from lane %0d after lane %0d left", latest, lane));
  if (watch_latency_max[0] > LATENCY_LIMIT)
    fail_step($sformatf("port A: latency %0.2f ns from lane %0d after lane %0d left at skip codeword %0d, over the %0.1f ns limit",
                       watch_latency_max[0], latest, lane, k, LATENCY_LIMIT));
endtask

// ============================================================================
// Lost header at a boundary read down to a fill of zero
// ============================================================================
// The latest lane of the up set sends no valid word from the header of the
// first skip codeword of a group on, for longer than the set holds of it, so
// the set reads the lane down to a fill of zero at that boundary and waits
// there. The header then comes as zero, so the lane's writer flags the lost
// header while the set waits at the boundary, and the lane leaves in the
// cycle in which the loss is flagged. Its level is left out of the low mark's
// test, and the other lanes fill while the set waits, so the group must not
// be repeated. CTRL.ENABLE is 0 throughout, so that no join repeat of the
// lane can enter the count. Every transmitter of port A runs dry in the wait.
localparam int EMPTY_PAUSE_WORDS     = 2 * CW_WORDS;
localparam int EMPTY_AFTER_CODEWORDS = 8;

task automatic lost_at_empty_boundary(input int lane);
  logic [7:0]  transmitters;
  logic [31:0] counts_before;
  logic [31:0] counts_after;
  logic [31:0] value;
  int          k;

  transmitters = TRANSMIT_ASYM & 8'h0F;
  set_enable(1'b0);
  disturb_receiver(partners_of(lane));
  disturb(transmitters);
  for (int j = 0; j < LANES; j++)
    if (transmitters[j] || j == lane)
      reg_write(ADDR_LANE_STAT + 8'(4 * j), 32'h0);
  reg_read(ADDR_DROP_REPEAT, counts_before);

  // Pause from the next group's first header, which then comes as zero
  k = rx_word[lane] / CW_WORDS + 2;
  while (k + 4 < CODEWORDS && !(schedule_type[UP][k] == TYPE_SKIP
                                && schedule_type[UP][k - 1] != TYPE_SKIP
                                && group_size(UP, k) == 2))
    k++;
  do begin
    @(negedge rx_clk[lane]);
    #0.1;
  end while (rx_word[lane] < k * CW_WORDS);
  if (rx_word[lane] != k * CW_WORDS) begin
    fail_step($sformatf("lane %0d: word %0d reached before the pause at the header of skip codeword %0d",
                       lane, rx_word[lane], k));
    return;
  end
  blank_first[lane] = k;
  blank_count[lane] = 1;
  rx_pause[lane]    = EMPTY_PAUSE_WORDS;
  $display("lane %0d: no valid word for %0d words from the header of skip codeword %0d, first of its group, then that header lost; DROP_REPEAT %h",
           lane, EMPTY_PAUSE_WORDS, k, counts_before);
  wait (rx_pause[lane] == 0);
  repeat (EMPTY_AFTER_CODEWORDS * CW_WORDS)
    @(negedge rx_clk[lane]);
  blank_count[lane] = 0;

  reg_read(ADDR_DROP_REPEAT, counts_after);
  if (counts_after[31:24] != counts_before[31:24])
    fail_step($sformatf("port A: DROP_REPEAT %h after %h, %0d repeats for the group at codeword %0d that lane %0d left at with a fill of zero in the cycle its lost header was flagged",
                       counts_after, counts_before, counts_after[31:24] - counts_before[31:24], k, lane));

  // The case took place: one lost header with lock kept, and a set that ran
  // dry while it waited
  reg_read(ADDR_LANE_STAT + 8'(4 * lane), value);
  if (value[16] !== 1'b1 || value[7:0] != 1)
    fail_step($sformatf("LANE_STAT_%0d %h after its pause and lost header: lock and one bad codeword expected",
                       lane, value));
  for (int j = 0; j < LANES; j++)
    if (transmitters[j]) begin
      reg_read(ADDR_LANE_STAT + 8'(4 * j), value);
      if (value[18] !== 1'b1)
        fail_step($sformatf("LANE_STAT_%0d %h: no underflow while the set waited for lane %0d at a fill of zero",
                           j, value, lane));
    end

  set_enable(1'b1);
  settle(transmitters, 4000.0, $sformatf("lane %0d rejoins after its lost header at a fill of zero", lane));
endtask

// ============================================================================
// Offset read-back outside a running set
// ============================================================================
// A read that starts within 20 core cycles of a leave may still return the
// offset, so the read waits that long and first confirms from LANE_STAT_i
// that the lane is out of RUN.
localparam int OFFSET_SETTLE_CYCLES = 20;

task automatic check_offset_clear(input int lane, input string what);
  logic [31:0] value;

  repeat (OFFSET_SETTLE_CYCLES)
    @(posedge core_clk);
  reg_read(ADDR_LANE_STAT + 8'(4 * lane), value);
  if (value[21:20] === STATE_RUN) begin
    fail_step($sformatf("LANE_STAT_%0d %h %s: lane in RUN, expected out of its set", lane, value, what));
    return;
  end
  reg_read(ADDR_OFFSET + 8'(4 * lane), value);
  if (corrupt_now("offsetclear", lane))
    value[9] = 1'b1;
  if (value[10:8] != 3'd0)
    fail_step($sformatf("OFFSET_%0d %h %s: offset %0d shown, zero expected while the lane is not read by a running set",
                       lane, value, what, value[10:8]));
endtask

// ============================================================================
// Late join and the return to minimum fill
// ============================================================================
// The lane loses lock on garbage and comes back one word behind the latest
// lane of its set, so it joins after one skip group is repeated for it. The
// next skip group is dropped to pay the repeat back, which brings the level
// to minimum fill without a restart, and the latency bound holds again. The
// lane then leaves once more and returns at its own skew. The offset in
// force reads zero from each leave until the join.
localparam int JOIN_WINDOW_WORDS  = 100 * CW_WORDS;
localparam int JOIN_RETURN_WORDS  = (SKIP_SPACING + 2 + 4) * CW_WORDS;
localparam int GARBAGE_START_WORD = 4;

// Lock lost on garbage, and regained with the stream at a new skew
task automatic regain_lock(input int lane, input int skew);
  logic [31:0] value;

  // Garbage that starts inside a header would leave the marker with random
  // fields in the aligned word, so it starts a few words into a codeword
  do begin
    @(negedge rx_clk[lane]);
    #0.1;
  end while (rx_word[lane] % CW_WORDS != GARBAGE_START_WORD);
  rx_garbage[lane] = 1'b1;
  poll_lock(lane, 1'b0, $realtime + 1000.0, value);
  if (value[8 + lane] !== 1'b0)
    fail_step($sformatf("STATUS %h: lane %0d still locked on garbage", value, lane));
  check_offset_clear(lane, "right after the lane left its set");

  rx_skew[lane]    = skew;
  rx_garbage[lane] = 1'b0;
  poll_lock(lane, 1'b1, $realtime + 1000.0, value);
  if (value[8 + lane] !== 1'b1)
    fail_step($sformatf("STATUS %h: lane %0d not locked again after the garbage", value, lane));
endtask

// As above, for a lane that waits to join
task automatic relock(input int lane, input int skew);
  regain_lock(lane, skew);
  check_offset_clear(lane, "while the lane waits to join");
endtask

task automatic late_join(input int lane, input int latest);
  logic [7:0]  partners;
  logic [31:0] value;
  string       name;
  int          port;
  int          own_skew;
  int          repeats_before;
  int          drops_before;
  realtime     deadline;
  realtime     repeat_time;
  realtime     drop_time;

  partners = partners_of(lane);
  port     = (lane < 4) ? 1 : 0;
  name     = (port == 0) ? "A" : "B";
  own_skew = rx_skew[lane];
  reg_read(ADDR_OFFSET + 8'(4 * lane), value);
  $display("OFFSET_%0d %h before the lane leaves its set", lane, value);

  // One word behind the latest lane: one repeat, then the join
  disturb_receiver(partners);
  repeats_before = port_repeats[port];
  drops_before   = port_drops[port];
  relock(lane, rx_skew[latest] + 1);
  deadline = $realtime + 2 * (SKIP_SPACING + 2) * CW_WORDS * 1.6;
  while (port_repeats[port] == repeats_before && $realtime < deadline)
    @(posedge hclk);
  repeat_time = $realtime;
  settle(partners, 2000.0, $sformatf("lane %0d joining one word behind lane %0d", lane, latest));
  if (port_repeats[port] - repeats_before != 1 || port_drops[port] != drops_before)
    fail_step($sformatf("port %s: %0d repeats and %0d drops before lane %0d joined one word behind lane %0d, one repeat expected",
                       name, port_repeats[port] - repeats_before, port_drops[port] - drops_before, lane, latest));
  reg_read(ADDR_OFFSET + 8'(4 * lane), value);
  $display("OFFSET_%0d %h after the lane joined one word behind lane %0d", lane, value, latest);

  // The first skip group after the join pays the repeat back
  deadline = repeat_time + JOIN_RETURN_WORDS * 1.6;
  while (port_drops[port] == drops_before && $realtime < deadline)
    @(posedge hclk);
  drop_time = $realtime;
  if (port_drops[port] == drops_before)
    fail_step($sformatf("port %s: no skip dropped at the first skip group after the join repeat for lane %0d (%0.0f ns), so the level stays a codeword above minimum fill",
                       name, lane, drop_time - repeat_time));
  else
    $display("FIGURE late_join_settle_ns %0.1f", drop_time - repeat_time);

  // Latency at minimum fill again
  clear_latency(port);
  watch_latency[port] = 1'b1;
  repeat (JOIN_WINDOW_WORDS)
    port_edge(port);
  watch_latency[port] = 1'b0;
  $display("port %s after the late join of lane %0d: latency mean %0.2f ns, max %0.2f ns over %0d codewords",
           name, lane, watch_latency_count[port] == 0 ? 0.0 : watch_latency_sum[port] / watch_latency_count[port],
           watch_latency_max[port], watch_latency_count[port]);
  $display("FIGURE late_join_latency_ns %0.2f", watch_latency_max[port]);
  if (watch_latency_count[port] == 0)
    fail_step($sformatf("port %s: no codeword forwarded after the late join", name));
  if (watch_latency_max[port] > LATENCY_LIMIT)
    fail_step($sformatf("port %s: latency %0.2f ns after the late join of lane %0d, over the %0.1f ns limit",
                       name, watch_latency_max[port], lane, LATENCY_LIMIT));

  // Back at its own skew
  disturb_receiver(partners);
  relock(lane, own_skew);
  settle(partners, 4000.0, $sformatf("lane %0d back at its own skew", lane));
  reg_read(ADDR_OFFSET + 8'(4 * lane), value);
  $display("OFFSET_%0d %h after the lane joined at its own skew", lane, value);
endtask

// ============================================================================
// Offset in force
// ============================================================================
// OFFSET_i[10:8] of a lane that LANE_STAT_i shows in RUN. Callers read it at
// least 20 core cycles after the lane's join, outside the window in which
// either value may be returned.
task automatic read_offset_in_force(input int lane, input string what, output logic [2:0] offset);
  logic [31:0] value;

  offset = 3'd0;
  reg_read(ADDR_LANE_STAT + 8'(4 * lane), value);
  if (value[21:20] !== STATE_RUN) begin
    fail_step($sformatf("LANE_STAT_%0d %h %s: lane not in RUN, so no offset in force", lane, value, what));
    return;
  end
  reg_read(ADDR_OFFSET + 8'(4 * lane), value);
  offset = value[10:8];
  $display("OFFSET_%0d %h %s", lane, value, what);
endtask

// ============================================================================
// Lost header with manual offsets
// ============================================================================
// The lane loses one header and keeps lock while CTRL.OFFSET_MANUAL is set.
// Every codeword that arrives while its writer holds is dropped, so its
// later slots move back by one codeword or more and less than a buffer, and
// its programmed offset no longer aligns it. The rejoin is measured, so
// every codeword of the set must match afterwards and the offset in force
// must differ from the one before the loss.
task automatic manual_lost_header(input int lane);
  logic [7:0]  partners;
  logic [31:0] control;
  logic [2:0]  previous;
  logic [2:0]  current;

  partners = partners_of(lane);
  read_offset_in_force(lane, "before its header is lost", previous);
  reg_read(ADDR_CTRL, control);
  reg_write(ADDR_CTRL, control | 32'h4);

  lose_header(lane);
  compare_up_set(partners, 100, $sformatf("up set after lane %0d lost a header with OFFSET_MANUAL", lane));

  read_offset_in_force(lane, "after its rejoin on a lost header", current);
  if (corrupt_now("lostoffset", lane))
    current = previous;
  if (current == previous)
    fail_step($sformatf("OFFSET_%0d: offset %0d in force both before a lost header and after the rejoin with OFFSET_MANUAL, so the rejoin was not measured",
                       lane, current));
  reg_write(ADDR_CTRL, control);
  reg_write(ADDR_LANE_STAT + 8'(4 * lane), 32'h0);
endtask
