// ----------------------------------------------------------------------------
// retimer_tb_port.svh  Port restarts, deep credits and read pauses
// ----------------------------------------------------------------------------

// ============================================================================
// Codeword lengths at the transmit pins
// ============================================================================
// Each transmitting lane's codewords are measured from header to header.
// WHOLE_SET fails a short codeword that belonged to the set, which is a data
// codeword, filler beside the set's data, or a header that continues the
// set's numbering on that lane within eight boundaries of the port's last
// data header. An own idle codeword may be cut by a restart, and it is known
// by the port's own counters, which advance at every boundary from the
// transmit reset. WHOLE_ALL fails every short codeword.
localparam int WHOLE_OFF      = 0;
localparam int WHOLE_SET      = 1;
localparam int WHOLE_ALL      = 2;
localparam int WHOLE_DATA_AGE = 8;

int         whole_mode     [2] = '{WHOLE_OFF, WHOLE_OFF};
string      whole_what     [2] = '{"", ""};
int         whole_cuts     [2] = '{0, 0};
int         whole_words    [LANES];
logic [1:0] whole_kind     [LANES];
logic [7:0] whole_seq      [LANES];
bit         whole_of_set   [LANES];
int         whole_data_age [2] = '{1000, 1000};
int         whole_gap      [2] = '{0, 0};
bit         whole_own_known[2] = '{1'b0, 1'b0};
bit         whole_own_first[2] = '{1'b1, 1'b1};
int         whole_own_count[2] = '{0, 0};

initial
  for (int j = 0; j < LANES; j++)
    whole_words[j] = -1;

task automatic whole_port(input int port);
  logic [63:0] word [4];
  bit          header [4];
  bit          boundary;
  bit          data_seen;
  logic [7:0]  data_seq;
  logic [9:0]  own;
  logic [9:0]  own_before;

  // A transmit reset clears the own counters
  if (in_reset || port_quiet[port]) begin
    for (int q = 0; q < 4; q++)
      whole_words[4 * port + q] = -1;
    whole_own_known[port] = 1'b0;
    whole_own_first[port] = 1'b1;
    whole_gap[port]       = 0;
    return;
  end

  boundary  = 1'b0;
  data_seen = 1'b0;
  data_seq  = '0;
  for (int q = 0; q < 4; q++) begin
    int j;

    j         = 4 * port + q;
    word[q]   = phy_tx_data[64 * j +: 64];
    header[q] = lane_dir[j] === 1'b1 && !$isunknown(word[q]) && is_header(word[q]);
    if (lane_dir[j] !== 1'b1)
      whole_words[j] = -1;
    if (header[q]) begin
      boundary = 1'b1;
      if (word[q][41:40] == TYPE_DATA) begin
        data_seen = 1'b1;
        data_seq  = word[q][39:32];
      end
    end
  end

  // The own count is lost once the port shows no boundary for a codeword
  whole_gap[port]++;
  if (whole_gap[port] > CW_WORDS)
    whole_own_known[port] = 1'b0;
  if (!boundary) begin
    for (int q = 0; q < 4; q++)
      if (whole_words[4 * port + q] >= 0)
        whole_words[4 * port + q]++;
    return;
  end
  whole_gap[port] = 0;
  if (whole_own_first[port]) begin
    whole_own_first[port] = 1'b0;
    for (int q = 0; q < 4; q++)
      if (header[q] && word[q][41:40] == TYPE_IDLE && word[q][39:32] <= OWN_EARLY) begin
        whole_own_count[port] = word[q][39:32];
        whole_own_known[port] = 1'b1;
      end
  end
  own        = own_expected(whole_own_count[port]);
  own_before = own_expected(whole_own_count[port] - 1);
  whole_data_age[port] = data_seen ? 0 : whole_data_age[port] + 1;

  for (int q = 0; q < 4; q++) begin
    int         j;
    logic [1:0] kind;
    logic [7:0] number;
    bit         follows;

    j = 4 * port + q;
    if (!header[q]) begin
      if (whole_words[j] >= 0)
        whole_words[j]++;
      continue;
    end
    kind   = word[q][41:40];
    number = word[q][39:32];

    // The codeword that this header ends
    if (whole_words[j] >= 0 && whole_words[j] != CW_WORDS && whole_mode[port] != WHOLE_OFF
        && (whole_mode[port] == WHOLE_ALL || whole_of_set[j])) begin
      string owner;
      string own_there;

      owner     = "a";
      own_there = "unknown";
      if (whole_of_set[j])
        owner = "the set's";
      if (whole_own_known[port])
        own_there = $sformatf("%s seq %0d", kind_name(own_before[9:8]), own_before[7:0]);
      whole_cuts[port]++;
      fail_step($sformatf("port %s: lane %0d ends %s codeword %s seq %0d after %0d words, %s (own codeword there %s)",
                          port == 0 ? "A" : "B", j, owner, kind_name(whole_kind[j]), whole_seq[j],
                          whole_words[j], whole_what[port], own_there));
    end

    // The codeword that it starts
    follows = whole_of_set[j] && whole_data_age[port] <= WHOLE_DATA_AGE
              && ((kind == TYPE_SKIP) ? number == whole_seq[j] : number == 8'(whole_seq[j] + 8'd1));
    if (whole_own_known[port] && {kind, number} == own)
      whole_of_set[j] = 1'b0;
    else
      whole_of_set[j] = kind == TYPE_DATA || (data_seen && number == data_seq) || follows;
    whole_kind[j]  = kind;
    whole_seq[j]   = number;
    whole_words[j] = 1;
  end
  whole_own_count[port]++;
endtask

always @(negedge tx_clk_a)
  whole_port(0);

always @(negedge tx_clk_b)
  whole_port(1);

task automatic whole_start(input int port, input int mode, input string what);
  whole_what[port] = what;
  whole_cuts[port] = 0;
  whole_mode[port] = mode;
endtask

task automatic whole_stop(input int port);
  whole_mode[port] = WHOLE_OFF;
endtask

// ============================================================================
// Set lanes against each other
// ============================================================================
// At every boundary each lane of the mask forwards, and all carry one
// codeword of their set. Sampled after the checker, as take_set is.
bit         align_on       [2] = '{1'b0, 1'b0};
logic [7:0] align_mask     [2] = '{8'h00, 8'h00};
int         align_count    [2] = '{0, 0};
int         align_missing  [2] = '{0, 0};
int         align_split    [2] = '{0, 0};
string      align_first    [2] = '{"", ""};

task automatic align_take(input int port);
  int reference;
  bit boundary;

  boundary = 1'b0;
  for (int j = 0; j < LANES; j++)
    if (align_mask[port][j] && tx_header_now[j])
      boundary = 1'b1;
  if (!boundary)
    return;
  align_count[port]++;
  reference = -1;
  for (int j = 0; j < LANES; j++) begin
    if (!align_mask[port][j])
      continue;
    if (lane_dir[j] !== 1'b1 || !tx_header_now[j] || tx_state[j] != TX_SYNCED) begin
      align_missing[port]++;
      if (align_first[port] == "")
        align_first[port] = $sformatf("at %0.1f ns lane %0d sends %s seq %0d, not the set's codeword",
                                      $realtime, j, tx_header_now[j] ? kind_name(tx_header_type[j]) : "no header",
                                      tx_header_seq[j]);
      continue;
    end
    if (reference < 0) begin
      reference = j;
    end else if (tx_k[j] != tx_k[reference]) begin
      align_split[port]++;
      if (align_first[port] == "")
        align_first[port] = $sformatf("at %0.1f ns lane %0d sends codeword %0d (%s seq %0d) while lane %0d sends codeword %0d (%s seq %0d)",
                                      $realtime, j, tx_k[j], kind_name(tx_header_type[j]), tx_header_seq[j],
                                      reference, tx_k[reference], kind_name(tx_header_type[reference]),
                                      tx_header_seq[reference]);
    end
  end
endtask

always @(posedge tx_clk_a)
  if (align_on[0])
    align_take(0);

always @(posedge tx_clk_b)
  if (align_on[1])
    align_take(1);

// Every fed lane of both ports is watched from now on
task automatic align_start();
  for (int port = 0; port < 2; port++) begin
    align_mask[port]    = '0;
    align_count[port]   = 0;
    align_missing[port] = 0;
    align_split[port]   = 0;
    align_first[port]   = "";
    for (int q = 0; q < 4; q++)
      if (lane_dir[4 * port + q] === 1'b1 && tx_state[4 * port + q] == TX_SYNCED && !tx_disturbed[4 * port + q])
        align_mask[port][4 * port + q] = 1'b1;
  end
  align_on = '{1'b1, 1'b1};
endtask

task automatic align_stop(input string what);
  align_on = '{1'b0, 1'b0};
  for (int port = 0; port < 2; port++) begin
    if (align_mask[port] == '0)
      continue;
    if (align_missing[port] != 0 || align_split[port] != 0)
      fail_step($sformatf("port %s %s: lanes %b miss the set's codeword at %0d and differ at %0d of %0d boundaries, first %s",
                          port == 0 ? "A" : "B", what, align_mask[port], align_missing[port], align_split[port],
                          align_count[port], align_first[port]));
    else if (align_count[port] == 0)
      fail_step($sformatf("port %s %s: no boundary of the set seen", port == 0 ? "A" : "B", what));
  end
endtask

// Underflow of every transmitter in the mask since its last clear
task automatic check_underflow(input logic [7:0] lanes, input string what);
  logic [31:0] value;

  for (int j = 0; j < LANES; j++) begin
    if (!lanes[j])
      continue;
    reg_read(ADDR_LANE_STAT + 8'(4 * j), value);
    if (value[18] !== 1'b0)
      fail_step($sformatf("LANE_STAT_%0d %h: transmit underflow %s", j, value, what));
  end
endtask

task automatic clear_lane_stats(input logic [7:0] lanes);
  for (int j = 0; j < LANES; j++)
    if (lanes[j])
      reg_write(ADDR_LANE_STAT + 8'(4 * j), 32'h0);
endtask

// ============================================================================
// Reversal that drains the last running lane of a set
// ============================================================================
// One or two receivers of a set are reset and relock, and a reversal is
// written while they wait to join, so the lane that the reversal drains may
// be the set's last running one. The set may then stop and start again on
// the relocked lanes, but only once its last codewords have left the port
// whole, and the restarted phase may cut only the port's own idle codewords.
// The wait from the release to the write is swept over the relock and the
// measure.
localparam realtime DRAIN_RESET_NS  = 40.0;
localparam int      DRAIN_ROUNDS    = 4;
localparam int      DRAIN_CODEWORDS = 12;

task automatic drain_last_lane(input bit to_asym, input realtime wait_after);
  logic [7:0] reset_lanes;
  logic [7:0] released;
  logic [7:0] fed;
  string      target;
  string      what;
  int         port;

  reset_lanes = to_asym ? 8'b0000_1000 : 8'b0011_0000;
  released    = to_asym ? 8'b0100_0000 : 8'b0000_0100;
  port        = to_asym ? 1 : 0;
  fed         = transmit_mask(to_asym) & ((port == 0) ? 8'h0F : 8'hF0);
  target      = "symmetric";
  if (to_asym)
    target = "asymmetric";
  what        = $sformatf("in the reversal to %s written %0.0f ns after the receive reset of lanes %b",
                          target, wait_after, reset_lanes);

  for (int i = 0; i < LANES; i++)
    if (reset_lanes[i])
      disturb_receiver(partners_of(i));
  disturb(released);
  for (int i = 0; i < LANES; i++)
    if (reset_lanes[i])
      drive_reset($sformatf("%0d", i), 1'b0);
  wait_ns(DRAIN_RESET_NS);
  for (int i = 0; i < LANES; i++)
    if (reset_lanes[i])
      drive_reset($sformatf("%0d", i), 1'b1);
  wait_ns(wait_after);

  whole_start(port, WHOLE_SET, what);
  reg_write(ADDR_CTRL, {30'd0, to_asym, 1'b1});
  wait_config(to_asym, 6000.0, what);
  set_sources(to_asym);
  settle(fed, 4000.0, $sformatf("port %s %s", port == 0 ? "A" : "B", what));
  repeat (DRAIN_CODEWORDS * CW_WORDS)
    port_edge(port);
  whole_stop(port);
  for (int j = 0; j < LANES; j++)
    if (released[j])
      tx_disturbed[j] = 1'b0;
  $display("port %s %s: %0d codewords of the set cut short", port == 0 ? "A" : "B", what, whole_cuts[port]);
endtask

// From the asymmetric configuration, the up form and then the down form
task automatic drain_sweep();
  for (int round = 0; round < DRAIN_ROUNDS; round++) begin
    realtime wait_after;

    wait_after = 60.0 + round * 190.0 / (DRAIN_ROUNDS - 1) + $urandom_range(20);
    drain_last_lane(1'b0, wait_after);
    drain_last_lane(1'b1, wait_after);
  end
endtask

// ============================================================================
// Deep credits and reversals
// ============================================================================
// CREDITS is written to DEPTH - 1 and to DEPTH before ENABLE, after a core
// reset, and four reversals follow 2 us apart in symmetric traffic. Every
// transmitter that a reversal adds to a set must send the set's codewords on
// the boundaries of the others.
localparam int      DEEP_REVERSALS = 4;
localparam realtime DEEP_SPACING   = 2000.0;
localparam int      DEEP_WINDOW    = 30;

task automatic deep_credits();
  for (int turn = 0; turn < 2; turn++) begin
    int credits;

    credits = FIFO_DEPTH - 1 + turn;
    disturb(8'hFF);
    pulse_reset("core", core_reset_ns);
    wait_bridge(2000.0);
    reg_write(ADDR_CREDITS, credits);
    reg_expect(ADDR_CREDITS, 32'hFFFF_FFFF, credits, $sformatf("CREDITS %0d before ENABLE", credits));
    configure(1'b0);
    settle(TRANSMIT_SYM, 4000.0, $sformatf("sets started with CREDITS %0d", credits));
    for (int reversal = 1; reversal <= DEEP_REVERSALS; reversal++) begin
      bit      asym;
      realtime written;
      string   what;

      asym    = reversal % 2;
      what    = $sformatf("after reversal %0d with CREDITS %0d", reversal, credits);
      written = $realtime;
      disturb(asym ? 8'b0100_0000 : 8'b0000_0100);
      reg_write(ADDR_CTRL, {30'd0, asym, 1'b1});
      wait_config(asym, 6000.0, what);
      set_sources(asym);
      settle(transmit_mask(asym), 4000.0, what);
      align_start();
      repeat (DEEP_WINDOW * CW_WORDS)
        port_edge(0);
      align_stop(what);
      if ($realtime < written + DEEP_SPACING)
        wait_ns(written + DEEP_SPACING - $realtime);
    end
  end
  reg_write(ADDR_CREDITS, CREDITS_LOWEST);
endtask

// ============================================================================
// Read pauses at the smallest depth
// ============================================================================
// The set's reads pause for a crossbar hold, for a skip decision with a lane
// waiting to join, and for a receive word with valid low. No fed lane may
// then send its own idle codeword in the set's stream or count an
// underflow. The steps start in the symmetric configuration.
localparam int  PAUSE_APPLIES  = 8;
localparam int  PAUSE_STEADY   = 40;
localparam int  PAUSE_WINDOW   = 12;
localparam real PAUSE_PPM      = 300.0;

task automatic pause_window();
  repeat (PAUSE_WINDOW * CW_WORDS)
    port_edge(0);
endtask

task automatic apply_map(input logic [15:0] map, input string what);
  for (int j = 0; j < LANES; j++)
    if (TRANSMIT_SYM[j])
      tx_source_alt[j] = (source_of(j, map) != tx_source[j]) ? source_of(j, map) : -1;
  reg_write(ADDR_XBAR_MAP, {16'd0, map});
  align_start();
  reg_write(ADDR_XBAR_APPLY, 32'd1);
  pause_window();
  align_stop(what);
  xbar_map = map;
  for (int j = 0; j < LANES; j++)
    if (TRANSMIT_SYM[j] && tx_source[j] != source_of(j, map))
      fail_step($sformatf("lane %0d forwards lane %0d %s, expected lane %0d", j, tx_source[j], what,
                         source_of(j, map)));
  set_sources(1'b0);
endtask

task automatic read_pauses();
  logic [15:0] swapped;
  real         period;

  disturb(8'b0000_0100);
  reg_write(ADDR_CTRL, 32'h1);
  wait_config(1'b0, 6000.0, "reversal to symmetric before the read pauses");
  set_sources(1'b0);
  settle(TRANSMIT_SYM, 4000.0, "sets after the reversal to symmetric");
  clear_lane_stats(TRANSMIT_SYM);

  // Crossbar holds with the map in force, then with each set's lanes
  // swapped. A hold lasts until both readers reach a boundary, so one port
  // is restarted before each hold to move the two sets' boundaries apart.
  for (int turn = 0; turn < PAUSE_APPLIES; turn++) begin
    wait_ns($urandom_range(400));
    restart_port(turn % 2, $sformatf("set restarted before XBAR_APPLY %0d", turn));
    apply_map(xbar_map, $sformatf("after XBAR_APPLY %0d with the map in force", turn));
  end
  swapped = {xbar_map[13:12], xbar_map[15:14], xbar_map[11:4], xbar_map[1:0], xbar_map[3:2]};
  apply_map(swapped, "after XBAR_APPLY with each set's lanes swapped");
  apply_map(16'hE4E4, "after XBAR_APPLY back to the identity");
  check_underflow(TRANSMIT_SYM, "after the crossbar holds");

  // Holds in steady traffic from a start after power-on, without restarts,
  // at spacings that meet the two sets at every phase. The stream checker
  // flags an own codeword inside a set's stream.
  power_on_reset();
  configure(1'b0);
  wait_synced(TRANSMIT_SYM, 4000.0, "sets started for the steady crossbar holds");
  wait_ns(1000.0);
  for (int turn = 0; turn < PAUSE_STEADY; turn++) begin
    reg_write(ADDR_XBAR_APPLY, 32'd1);
    wait_ns(200.0 + $urandom_range(100));
  end
  check_underflow(TRANSMIT_SYM, "after the steady crossbar holds");

  // Skip groups while lane 5 waits to join, receivers 600 ppm above port A
  // and core_clk 300 ppm slow
  clear_lane_stats(TRANSMIT_SYM);
  period = clock_period[0];
  set_drift(UP, PAUSE_PPM);
  clock_period[0] = offset_period(period, -PAUSE_PPM);
  disturb_receiver(partners_of(5));
  align_start();
  pulse_reset("5", rx_reset_ns);
  settle(partners_of(5), 4000.0, "lane 5 joining with the clocks offset");
  align_stop("while lane 5 waited to join with the clocks offset");
  set_drift(UP, 0.0);
  clock_period[0] = period;
  check_underflow(TRANSMIT_SYM, "after skip groups with lane 5 waiting");

  // One word with valid low on each lane of the up set just after a start
  clear_lane_stats(TRANSMIT_SYM);
  restart_port(0, "up set restarted before the valid gaps");
  align_start();
  for (int i = 4; i < 6; i++) begin
    rx_gaps[i] = 1;
    wait (rx_gaps[i] == 0);
    repeat (2 * CW_WORDS)
      @(negedge rx_clk[i]);
  end
  pause_window();
  align_stop("after one-word valid gaps at the start fill");
  check_underflow(TRANSMIT_SYM, "after one-word valid gaps at the start fill");

  // Holds and drops at one boundary
  pauses_at_drops();
endtask

// ============================================================================
// Read pauses that meet a skip drop
// ============================================================================
// Every receive clock runs 300 ppm fast and both transmit clocks 300 ppm
// slow, with skip groups every 5 to 20 codewords, while XBAR_APPLY is
// written back to back with the map in force. The readers then hold at
// nearly every boundary, so each drop meets a hold. A reversal next places
// its step-4 hold among dropped groups. No fed lane may send its own
// codeword in the set's stream or count an underflow.
//
// At 300 ppm a level rises by a word in 2.7 us, so the levels are first
// raised at 20,000 ppm while every skip group is a single codeword, which
// is never dropped. From a restart a raise of 56 words leaves each set 36
// to 40 words above its high mark, so three groups in a row are dropped.
// Each reversal is given 36 words more, which is two or three drops.
localparam real PAUSE_RAISE_PPM    = 20000.0;
localparam real PAUSE_RAISE_WORDS  = 56.0;
localparam real PAUSE_RAISE_AGAIN  = 36.0;
localparam int  PAUSE_DROPS        = 3;
localparam int  PAUSE_LONE_SPACING = 10;

task automatic raise_levels(input real words);
  lone_until = '{CODEWORDS, CODEWORDS};
  respace_schedule(DOWN, PAUSE_LONE_SPACING, PAUSE_LONE_SPACING);
  respace_schedule(UP, PAUSE_LONE_SPACING, PAUSE_LONE_SPACING);
  lone_until = '{0, 0};
  set_drift(DOWN, PAUSE_RAISE_PPM);
  set_drift(UP, PAUSE_RAISE_PPM);
  wait_ns(words / (2.0 * PAUSE_RAISE_PPM * 1.0e-6) * 1.6);
  set_drift(DOWN, PAUSE_PPM);
  set_drift(UP, PAUSE_PPM);
endtask

task automatic holds_at_drops();
  int      drops_before [2];
  int      seen [2];
  realtime deadline;

  restart_port(0, "up set restarted before the holds at drops");
  restart_port(1, "down set restarted before the holds at drops");
  clear_lane_stats(TRANSMIT_SYM);
  raise_levels(PAUSE_RAISE_WORDS);

  // Pairs again, with holds from before the first of them is read
  drops_before = port_drops;
  align_start();
  respace_schedule(DOWN, 5, 20);
  respace_schedule(UP, 5, 20);
  deadline = $realtime + 2.0 * PAUSE_DROPS * 20 * CW_WORDS * 1.6;
  while ((port_drops[0] - drops_before[0] < PAUSE_DROPS || port_drops[1] - drops_before[1] < PAUSE_DROPS)
         && $realtime < deadline)
    reg_write(ADDR_XBAR_APPLY, 32'd1);
  wait_not_busy("after the holds at drops");
  pause_window();
  align_stop("after XBAR_APPLY back to back at 300 ppm with drops");
  for (int port = 0; port < 2; port++) begin
    seen[port] = port_drops[port] - drops_before[port];
    $display("port %s: %0d drops met the back to back crossbar holds", port == 0 ? "A" : "B", seen[port]);
    if (seen[port] < PAUSE_DROPS)
      fail_step($sformatf("port %s: %0d drops during the back to back crossbar holds, %0d expected",
                          port == 0 ? "A" : "B", seen[port], PAUSE_DROPS));
  end
  check_underflow(TRANSMIT_SYM, "after XBAR_APPLY back to back at 300 ppm with drops");
endtask

// Skip groups of two after every codeword reach the readers while the
// reversal goes through its steps, so every third boundary is a dropped
// group until the levels are below the high mark
task automatic reversal_at_drops(input bit to_asym);
  logic [7:0] released;
  logic [7:0] fed;
  string      what;

  what     = $sformatf("in the reversal to %s with its hold among dropped groups", to_asym ? "asymmetric" : "symmetric");
  released = to_asym ? 8'b0100_0000 : 8'b0000_0100;
  fed      = transmit_mask(to_asym);
  clear_lane_stats(transmit_mask(!to_asym));
  raise_levels(PAUSE_RAISE_AGAIN);
  disturb(released);
  align_start();
  respace_schedule(DOWN, 1, 1);
  respace_schedule(UP, 1, 1);
  reg_write(ADDR_CTRL, {30'd0, to_asym, 1'b1});
  wait_config(to_asym, 6000.0, what);
  align_stop(what);
  set_sources(to_asym);
  settle(fed, 4000.0, what);
  check_underflow(fed & transmit_mask(!to_asym), what);
endtask

task automatic pauses_at_drops();
  holds_at_drops();
  reversal_at_drops(1'b1);
  reversal_at_drops(1'b0);
  set_drift(DOWN, 0.0);
  set_drift(UP, 0.0);
endtask

// ============================================================================
// Drops that meet crossbar holds in drift
// ============================================================================
// XBAR_APPLY is written back to back with the map in force, so both
// readers of the symmetric configuration hold at most boundaries. Each set
// runs in cycles of its own. It is restarted at its start fill, and its
// receive clocks run 300 ppm slow and its transmit clock 300 ppm fast until
// a repeat at the low mark adds a codeword. The offsets are then reversed
// until the level passes the high mark and a group is dropped. At 600 ppm
// the level moves a word in 2.7 us, so held boundaries meet it for many
// skip groups while it first reads above the high mark in single cycles.
// Groups a few codewords apart meet it there soonest, so every other cycle
// spaces them by 3 and the rest by 2 to 4 or 5 to 20 in turn. No boundary may
// pause the reads for more than the three core cycles that the transmit
// FIFO covers at a depth of 8: no fed lane may send its own codeword in the
// set's stream or count an underflow.
localparam realtime HOLD_RUN_NS    = 220000.0;
localparam realtime HOLD_FALL_NS   = 20000.0;
localparam realtime HOLD_RISE_NS   = 30000.0;
localparam realtime HOLD_END_NS    = HOLD_RUN_NS + HOLD_FALL_NS + HOLD_RISE_NS + 10000.0;
localparam real     HOLD_PPM       = 300.0;
localparam int      HOLD_DROPS_MIN = 5;

int      hold_drops_seen [2] = '{0, 0};
bit      hold_cleared    [2] = '{1'b1, 1'b1};
bit      hold_check_due  [2] = '{1'b0, 1'b0};
realtime hold_drop_ns    [2] = '{0.0, 0.0};
bit      hold_port_done  [2] = '{1'b0, 1'b0};

// The port's next repeat or drop, or a failure at the limit
task automatic hold_wait_decision(input int port, input bit drop, input realtime limit, input string what,
                                  output bit seen);
  int      count;
  realtime deadline;

  count    = drop ? port_drops[port] : port_repeats[port];
  deadline = $realtime + limit;
  while ((drop ? port_drops[port] : port_repeats[port]) == count && $realtime < deadline)
    port_edge(port);
  seen = (drop ? port_drops[port] : port_repeats[port]) != count;
  if (!seen)
    fail_step($sformatf("port %s: no skip %s within %0.0f ns %s", port == 0 ? "A" : "B",
                        drop ? "dropped" : "repeated", limit, what));
endtask

task automatic hold_cycles(input int port);
  string set_name;
  int    direction;
  int    cycle;
  bit    seen;

  set_name  = (port == 0) ? "up" : "down";
  direction = (port == 0) ? UP : DOWN;
  cycle     = 0;
  while ($realtime < HOLD_RUN_NS) begin
    string what;

    what = $sformatf("in cycle %0d of the %s set", cycle, set_name);
    if (cycle > 0) begin
      restart_port(port, $sformatf("%s set restarted for cycle %0d", set_name, cycle));
      hold_cleared[port] = 1'b0;
      wait (hold_cleared[port]);
    end
    case (cycle % 4)
      1:       respace_schedule(direction, 2, 4);
      3:       respace_schedule(direction, 5, 20);
      default: respace_schedule(direction, 3, 3);
    endcase

    // Down to the low mark, where a repeat adds a codeword
    set_drift(direction, -HOLD_PPM);
    hold_wait_decision(port, 1'b0, HOLD_FALL_NS, $sformatf("with the receive clocks slow %s", what), seen);

    // Up past the high mark
    set_drift(direction, HOLD_PPM);
    if (seen)
      hold_wait_decision(port, 1'b1, HOLD_RISE_NS, $sformatf("with the receive clocks fast %s", what), seen);
    if (seen) begin
      hold_drops_seen[port]++;
      hold_drop_ns[port]   = $realtime;
      hold_check_due[port] = 1'b1;
      wait (!hold_check_due[port]);
    end
    cycle++;
  end
  hold_port_done[port] = 1'b1;
endtask

// The bus has one master, so the loop that writes XBAR_APPLY also clears
// each port's LANE_STAT after a restart and reads it after each drop
task automatic hold_applies();
  logic [31:0] value;

  while (!hold_port_done[0] || !hold_port_done[1]) begin
    reg_write(ADDR_XBAR_APPLY, 32'd1);
    for (int port = 0; port < 2; port++) begin
      if (!hold_cleared[port]) begin
        clear_lane_stats(transmitters_of(port));
        hold_cleared[port] = 1'b1;
      end
      if (!hold_check_due[port])
        continue;
      for (int j = 4 * port; j < 4 * port + 4; j++) begin
        if (!TRANSMIT_SYM[j])
          continue;
        reg_read(ADDR_LANE_STAT + 8'(4 * j), value);
        if (value[18] !== 1'b0)
          fail_step($sformatf("LANE_STAT_%0d %h: transmit underflow on port %s (%s set) at the drop seen at %0.1f ns with XBAR_APPLY back to back",
                              j, value, port == 0 ? "A" : "B", port == 0 ? "up" : "down", hold_drop_ns[port]));
      end
      hold_check_due[port] = 1'b0;
    end
  end
endtask

task automatic run_hold_drops();
  power_on_reset();
  configure(1'b0);
  wait_synced(TRANSMIT_SYM, 4000.0, "set start");
  clear_lane_stats(TRANSMIT_SYM);
  fork
    hold_cycles(0);
    hold_cycles(1);
    hold_applies();
  join
  wait_not_busy("after XBAR_APPLY back to back");
  set_drift(DOWN, 0.0);
  set_drift(UP, 0.0);
  pause_window();
  check_underflow(TRANSMIT_SYM, "after the drops with XBAR_APPLY back to back");
  for (int port = 0; port < 2; port++) begin
    $display("port %s: %0d drops with XBAR_APPLY back to back", port == 0 ? "A" : "B", hold_drops_seen[port]);
    if (hold_drops_seen[port] < HOLD_DROPS_MIN)
      fail_step($sformatf("port %s: %0d drops with XBAR_APPLY back to back, at least %0d expected",
                          port == 0 ? "A" : "B", hold_drops_seen[port], HOLD_DROPS_MIN));
  end
endtask

// Steps that a depth run adds after the workload, by +steps=NAME
task automatic depth_steps();
  string steps;

  if (!$value$plusargs("steps=%s", steps))
    return;
  case (steps)
    "credits": deep_credits();
    "pauses":  read_pauses();
    default:   fail_step($sformatf("+steps=%s: credits or pauses expected", steps));
  endcase
endtask

// ============================================================================
// Core reset with the restart toggle set
// ============================================================================
// Each set starts once after a core reset, so its restart toggle is 1, and
// core_rst_n is then asserted alone at one of several places of a tx_clk_a
// cycle. The core reset clears the toggle, and the synchronizer of the core
// reset in each tx_port is made one or two cycles slow while every other
// crossing keeps its nominal delay. No transmitter may send a codeword
// shorter than 16 words from the assertion until ENABLE is written again.
localparam int      TOGGLE_PLACES = 6;
localparam realtime TOGGLE_HOLD   = 200.0;

task automatic core_reset_toggle();
  int chosen;

`ifdef CROSSING_DELAY
  crossing_delay_pkg::choose_none();
  chosen = crossing_delay_pkg::choose("u_tx_port_a.u_core_rst_sync")
           + crossing_delay_pkg::choose("u_tx_port_b.u_core_rst_sync");
`else
  chosen = 0;
`endif
  if (chosen == 0)
    $display("note: no core reset synchronizer of a tx_port reads the delay mode, so the core resets below keep its nominal delay");

  // Toggles cleared from an unknown state, outside the check
  disturb(8'hFF);
  pulse_reset("core", core_reset_ns);
  wait_bridge(2000.0);
  set_crossings(CROSSINGS_CHOSEN, "for the core resets with the restart toggle set");

  for (int extra = 1; extra <= 2; extra++)
    for (int place = 0; place < TOGGLE_PLACES; place++) begin
      string what;

`ifdef CROSSING_DELAY
      crossing_delay_pkg::chosen_extra = extra;
`endif
      what = $sformatf("during a core reset %0d/%0d of a tx_clk_a cycle after its edge, core reset synchronizers %0d cycles slow",
                       place, TOGGLE_PLACES, extra);

      // One set start on each port since the last core reset
      configure(1'b0);
      settle(TRANSMIT_SYM, 4000.0, $sformatf("sets started before the core reset %s", what));
      wait_ns(TOGGLE_HOLD);

      // The assertion at its place in the tx_clk_a cycle
      @(posedge tx_clk_a);
      wait_ns(0.05 + place * clock_period[9] / TOGGLE_PLACES);
      disturb(8'hFF);
      whole_start(0, WHOLE_ALL, what);
      whole_start(1, WHOLE_ALL, what);
      drive_reset("core", 1'b0);
      wait_ns(core_reset_ns);
      drive_reset("core", 1'b1);
      wait_bridge(2000.0);
      wait_ns(TOGGLE_HOLD);
      whole_stop(0);
      whole_stop(1);
    end
  set_crossings(CROSSINGS_NOMINAL, "after the core resets with the restart toggle set");
endtask
