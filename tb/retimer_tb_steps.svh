// ----------------------------------------------------------------------------
// retimer_tb_steps.svh  Lost header and set restart steps of the runs
// ----------------------------------------------------------------------------

// ============================================================================
// Lost header on a running lane
// ============================================================================
// The word that starts a header is skipped, so the next two payload words
// each land on a slot boundary. The lane keeps lock, leaves its set at that
// codeword, is measured again and rejoins, and its partners forward again.
task automatic lose_header(input int lane);
  logic [7:0]  partners;
  logic [31:0] value;

  partners = partners_of(lane);
  reg_write(ADDR_LANE_STAT + 8'(4 * lane), 32'h0);
  disturb_receiver(partners);

  do begin
    @(negedge rx_clk[lane]);
    #0.1;
  end while (rx_word[lane] % CW_WORDS != 0);
  rx_slip[lane] = 1'b1;
  wait_dropped(partners);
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
// Rejoin at a programmed offset
// ============================================================================
// The lane's headers are left out of 13 codewords, so it loses lock after
// four of them and relocks on the fourth header that returns. Its writer
// stops at the boundary of the first codeword left out and starts again
// exactly 16 codewords later, so its slots keep their place and the offset
// that the lane had at the set start still aligns it. The lane must lead
// the set at offset 0, and with every OFFSET_i equal it rejoins at 0 again.
//
// The fill alone decides a join at a programmed offset, and the slot before
// the restart holds a codeword from before the loss. The set's lanes must
// therefore arrive within a few words of each other, so that the reader
// reaches the restart slot before the lane can join.
localparam int BLANK_CODEWORDS = 13;

task automatic manual_rejoin(input int lane);
  logic [7:0]  partners;
  logic [31:0] control;
  logic [31:0] value;
  realtime     deadline;

  partners = partners_of(lane);
  reg_read(ADDR_OFFSET + 8'(4 * lane), value);
  if (value[10:8] != 3'd0 || value[2:0] != 3'd0)
    fail_step($sformatf("OFFSET_%0d %h before its rejoin: offset 0 in force and programmed expected", lane, value));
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
  deadline = $realtime + (BLANK_CODEWORDS + 8) * CW_WORDS * 1.6;
  poll_lock(lane, 1'b1, deadline, value);
  if (value[8 + lane] !== 1'b1)
    fail_step($sformatf("STATUS %h: lane %0d not locked again after its headers returned", value, lane));
  settle(partners, 4000.0, $sformatf("lane %0d rejoin with OFFSET_MANUAL", lane));

  // Offset in force is OFFSET_lane less OFFSET of the set's first lane
  reg_read(ADDR_OFFSET + 8'(4 * lane), value);
  if (corrupt_now("manualoffset", lane))
    value[10] = ~value[10];
  if (value[10:8] != 3'd0)
    fail_step($sformatf("OFFSET_%0d %h after a rejoin with OFFSET_MANUAL and every OFFSET_i zero: offset %0d in force, 0 expected",
                       lane, value, value[10:8]));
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
  settle(partners, 4000.0, $sformatf("lane %0d after the header of skip %0d of the group at codeword %0d was lost",
                                     lane, place + 1, k));
  blank_count[lane] = 0;

  reg_read(ADDR_LANE_STAT + 8'(4 * lane), value);
  if (value[16] !== 1'b1 || value[7:0] != 1 || value[15:8] == 0)
    fail_step($sformatf("LANE_STAT_%0d %h after a lost skip header: lock, one bad codeword and alignment errors expected",
                       lane, value));
  reg_write(ADDR_LANE_STAT + 8'(4 * lane), 32'h0);
  $display("lane %0d: header of skip %0d of the group at codeword %0d lost, lane rejoined", lane, place + 1, k);
endtask
