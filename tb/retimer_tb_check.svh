// ----------------------------------------------------------------------------
// retimer_tb_check.svh  Transmit-side checkers of the testbench
// ----------------------------------------------------------------------------

// ============================================================================
// Checker state, one per lane
// ============================================================================
localparam int TX_FREE      = 0;
localparam int TX_SYNCED    = 1;
localparam int PAYLOAD_ZERO = 0;
localparam int PAYLOAD_DATA = 1;
localparam int PAYLOAD_ANY  = 2;
localparam int PAYLOAD_CUT  = 3;
localparam int SKIP_SPACING = 126;
localparam int ZERO_SETTLE  = 40;
localparam int SHORT_MAX    = 2;

bit         tx_framed        [LANES];
bit         tx_rehunt        [LANES];
int         tx_pos           [LANES];
int         tx_state         [LANES];
int         tx_source        [LANES];
int         tx_source_alt    [LANES];
int         tx_k             [LANES];
int         tx_last_k        [LANES];
bit         tx_group         [LANES];
int         tx_group_count   [LANES];
int         tx_group_k       [LANES];
int         tx_payload       [LANES];
bit         tx_disturbed     [LANES];
bit         tx_want_filler   [LANES];
bit         tx_no_forward    [LANES];
int         tx_quiet_run     [LANES];
int         tx_receive_run   [LANES];
int         tx_synced_count  [LANES];
bit         tx_cut_check     [LANES];
int         tx_restarted     [LANES];
longint     tx_forwarded     [LANES];
longint     tx_window_cycles [LANES];
bit         tx_header_now    [LANES];
int         tx_stale_k       [LANES] = '{default: -1};
logic [1:0] tx_header_type   [LANES];
logic [7:0] tx_header_seq    [LANES];
logic [63:0] tx_delayed      [LANES];

// A lane whose set stops inside a data codeword sends zero to the boundary,
// and its first own codeword must then be a skip. Filler ends a codeword
// with zeros too, so the check is armed only where the set has none.
bit         tx_leave_skip    [LANES];
bit         tx_leave_due     [LANES];

// Phase restarts seen on each port, and whether a lane of the port forwards
int      port_restarts   [2] = '{0, 0};
bit      port_forwarding [2] = '{1'b0, 1'b0};

// Own codeword counters of each port, followed from a transmit reset until
// a set may feed the port. OWN_FIRST checks only the first boundary.
localparam int OWN_OFF   = 0;
localparam int OWN_LEARN = 1;
localparam int OWN_RUN   = 2;
localparam int OWN_FIRST = 3;
localparam int OWN_EARLY = 3;

int      own_mode      [2] = '{OWN_OFF, OWN_OFF};
bit      sets_enabled      = 1'b0;
int      own_count     [2] = '{0, 0};

// Skip drops and repeats of the set that feeds each port, counted once a
// cycle over its forwarding lanes
int      port_drops          [2] = '{0, 0};
int      port_repeats        [2] = '{0, 0};
bit      port_drop_now       [2] = '{1'b0, 1'b0};
bit      port_repeat_now     [2] = '{1'b0, 1'b0};
int      port_group_size     [2] = '{0, 0};
int      port_group_k        [2] = '{0, 0};
int      port_first_drop_k   [2] = '{-1, -1};
int      port_first_repeat_k [2] = '{-1, -1};
realtime port_first_repeat   [2] = '{-1.0, -1.0};

// Without a clock offset every repeat is made for a joining lane, and each
// such repeat, up to three, allows one later drop until the set restarts
localparam int JOIN_DEBT_MAX = 3;

int      port_join_debt      [2] = '{0, 0};
int      port_unpaid_drops   [2] = '{0, 0};

// Measurement window
bit      measuring     = 1'b0;
realtime measure_start = 0.0;
realtime measure_end   = 0.0;
realtime latency_max   = 0.0;
realtime latency_sum   = 0.0;
longint  latency_count = 0;

// Word trace of one lane for diagnosis (+trace_lane, +trace_from, +trace_to in ns)
int      trace_lane = -1;
realtime trace_from = 0.0;
realtime trace_to   = 0.0;

// Self-test: one deliberate corruption of what a checker sees
string   corrupt_kind = "";
int      corrupt_lane = 0;
bit      corrupt_done = 1'b0;

function automatic bit corrupt_now(input string kind, input int lane);
  if (corrupt_done || corrupt_kind != kind || corrupt_lane != lane)
    return 1'b0;
  corrupt_done = 1'b1;
  $display("self-test: corrupting %s on lane %0d at %0t", kind, lane, $realtime);
  return 1'b1;
endfunction

function automatic string kind_name(input logic [1:0] kind);
  case (kind)
    TYPE_DATA: return "data";
    TYPE_IDLE: return "idle";
    TYPE_SKIP: return "skip";
    default:   return "bad";
  endcase
endfunction

function automatic bit is_header(input logic [63:0] word);
  return word[31:0] == HDR_MARKER && word[63:42] == '0 && word[41:40] != 2'd3;
endfunction

// Transmitting lane j takes receiving lane sel[j] of the other port
function automatic int source_of(input int lane, input logic [15:0] map);
  int select;

  select = map[2*lane +: 2];
  return (lane < 4) ? 4 + select : select;
endfunction

task automatic reset_checker(input int j);
  tx_framed[j]       = 1'b0;
  tx_rehunt[j]       = 1'b0;
  tx_state[j]        = TX_FREE;
  tx_group[j]        = 1'b0;
  tx_payload[j]      = PAYLOAD_ANY;
  tx_synced_count[j] = 0;
  tx_last_k[j]       = -1;
  tx_restarted[j]    = 0;
endtask

task automatic lose_sync(input int j);
  if (tx_state[j] == TX_SYNCED)
    tx_last_k[j] = tx_k[j];
  tx_state[j]        = TX_FREE;
  tx_group[j]        = 1'b0;
  tx_payload[j]      = PAYLOAD_ANY;
  tx_synced_count[j] = 0;
endtask

// A deviation is an error unless the run has disturbed this lane's source
task automatic deviation(input int j, input string message);
  if (!tx_disturbed[j])
    fail_now($sformatf("lane %0d (from lane %0d): %s", j, tx_source[j], message));
  lose_sync(j);
endtask

// Most recent data codeword of a receive lane with this sequence number
function automatic int find_codeword(input int lane, input logic [7:0] sequence_number);
  int direction;

  direction = direction_of(lane);
  for (int k = rx_last_k[lane]; k >= 0 && k > rx_last_k[lane] - 64; k--)
    if (schedule_type[direction][k] == TYPE_DATA && schedule_seq[direction][k] == sequence_number)
      return k;
  return -1;
endfunction

// ============================================================================
// Header of each transmitted codeword
// ============================================================================
// A skip group is judged by the codeword that follows it on the same lane,
// against its size in the schedule, which may be a single skip codeword.
// A lane that stops forwarding inside a group, because it is released or its
// source leaves, has cut the group short but dropped nothing.
task automatic count_group(input int j, input int group_count, input int group_size);
  if (group_size > 0) begin
    port_group_size[j / 4] = group_size;
    port_group_k[j / 4]    = tx_group_k[j];
  end
  if (group_count == group_size - 1)
    port_drop_now[j / 4] = 1'b1;
  if (group_count == group_size + 1)
    port_repeat_now[j / 4] = 1'b1;
endtask

// Skip codewords of the group that starts at codeword k of a schedule
function automatic int group_size(input int direction, input int k);
  int size;

  size = 0;
  while (k + size < CODEWORDS && schedule_type[direction][k + size] == TYPE_SKIP)
    size++;
  return size;
endfunction

task automatic take_header(input int j, input logic [63:0] word, input realtime launch);
  logic [1:0] kind;
  logic [7:0] sequence_number;
  int         direction;
  int         expect_k;
  int         group_count;
  int         size;

  kind            = word[41:40];
  sequence_number = word[39:32];
  direction       = direction_of(tx_source[j]);
  tx_header_now[j]  = 1'b1;
  tx_header_type[j] = kind;
  tx_header_seq[j]  = sequence_number;

  // First own codeword after the set stopped
  if (tx_leave_due[j]) begin
    tx_leave_due[j] = 1'b0;
    if (corrupt_now("leaveskip", j))
      kind = TYPE_IDLE;
    $display("lane %0d: %s seq %0d at the boundary after its set stopped inside codeword %0d",
             j, kind_name(kind), sequence_number, tx_k[j]);
    if (kind != TYPE_SKIP)
      fail_now($sformatf("lane %0d: %s seq %0d at the boundary after its set stopped inside codeword %0d, a skip expected",
                         j, kind_name(kind), sequence_number, tx_k[j]));
  end

  // Synced: the next codeword of the source, with the skip rules
  if (tx_state[j] == TX_SYNCED) begin
    if (tx_group[j]) begin
      size = group_size(direction, tx_group_k[j]);
      if (kind == TYPE_SKIP && sequence_number == schedule_seq[direction][tx_group_k[j]]) begin
        tx_group_count[j] += corrupt_now("skipcount", j) ? 3 : 1;
        if (tx_group_count[j] > size + 1)
          deviation(j, $sformatf("skip group of %0d at codeword %0d sent %0d times, more than one repeat",
                                 size, tx_group_k[j], tx_group_count[j]));
        else
          tx_payload[j] = PAYLOAD_ZERO;
        return;
      end
      tx_group[j] = 1'b0;
      expect_k    = tx_group_k[j] + size;
      group_count = tx_group_count[j];
    end else begin
      size        = 0;
      expect_k    = tx_k[j] + 1;
      group_count = 0;
    end

    if (expect_k >= CODEWORDS) begin
      fail_now($sformatf("lane %0d: checker ran past the codeword schedule", j));
      return;
    end

    if (schedule_type[direction][expect_k] == TYPE_SKIP) begin
      if (kind == TYPE_SKIP && sequence_number == schedule_seq[direction][expect_k]
          && !corrupt_now("dropgroup", j)) begin
        count_group(j, group_count, size);
        tx_group[j]       = 1'b1;
        tx_group_count[j] = 1;
        tx_group_k[j]     = expect_k;
        tx_k[j]           = expect_k;
        tx_payload[j]     = PAYLOAD_ZERO;
        tx_synced_count[j]++;
        return;
      end
      deviation(j, $sformatf("expected skip group (codeword %0d, seq %0d), seen %s seq %0d; a whole group was dropped or order broke",
                             expect_k, schedule_seq[direction][expect_k], kind_name(kind), sequence_number));
    end else if (kind == schedule_type[direction][expect_k]
                 && sequence_number == schedule_seq[direction][expect_k]) begin
      count_group(j, group_count, size);
      tx_k[j] = expect_k;
      tx_synced_count[j]++;
      tx_payload[j] = (kind == TYPE_DATA) ? PAYLOAD_DATA : PAYLOAD_ZERO;
      if (measuring) begin
        realtime latency;

        latency = launch - rx_arrival[tx_source[j]][expect_k];
        latency_sum += latency;
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
      end
      return;
    end else begin
      deviation(j, $sformatf("expected %s seq %0d (codeword %0d), seen %s seq %0d",
                             kind_name(schedule_type[direction][expect_k]), schedule_seq[direction][expect_k],
                             expect_k, kind_name(kind), sequence_number));
    end
  end

  // Free: own idle or filler codewords until a data codeword names its source
  if (kind == TYPE_DATA) begin
    int k;

    k = find_codeword(tx_source[j], sequence_number);
    if (k < 0 && tx_source_alt[j] >= 0)
      k = find_codeword(tx_source_alt[j], sequence_number);
    if (k < 0) begin
      fail_now($sformatf("lane %0d: data codeword seq %0d was not sent on lane %0d in the last 64 codewords",
                         j, sequence_number, tx_source[j]));
      tx_payload[j] = PAYLOAD_ANY;
      return;
    end
    if (k <= tx_last_k[j])
      fail_now($sformatf("lane %0d: codeword %0d sent again after codeword %0d", j, k, tx_last_k[j]));
    if (tx_stale_k[j] >= 0 && corrupt_now("stale", j))
      k = tx_stale_k[j];
    if (k <= tx_stale_k[j])
      fail_now($sformatf("lane %0d: codeword %0d of lane %0d forwarded after the lane's receive reset, which ended after codeword %0d arrived",
                         j, k, tx_source[j], tx_stale_k[j]));
    if (tx_no_forward[j])
      fail_now($sformatf("lane %0d: forwards codeword %0d of lane %0d, which must not join", j, k, tx_source[j]));
    tx_state[j]        = TX_SYNCED;
    tx_k[j]            = k;
    tx_payload[j]      = PAYLOAD_DATA;
    tx_synced_count[j] = 1;
  end else begin
    tx_payload[j] = PAYLOAD_ZERO;
  end
endtask

// ============================================================================
// Every transmitted word
// ============================================================================
task automatic take_word(input int j, input logic [63:0] sampled, input realtime launch);
  logic [63:0] word;

  word = sampled;
  tx_header_now[j] = 1'b0;
  if (j == trace_lane && $realtime >= trace_from && $realtime <= trace_to)
    $display("trace %0.3f lane %0d dir %b pos %0d state %0d k %0d: %h",
             $realtime, j, lane_dir[j], tx_pos[j], tx_state[j], tx_k[j], sampled);
  if (measuring)
    tx_window_cycles[j]++;

  // Receiving and disabled lanes send zero
  if (lane_dir[j] !== 1'b1 || (lane_state[2 * j +: 2] === STATE_OFF && core_rst_n === 1'b1 && !in_reset)) begin
    if (tx_framed[j])
      reset_checker(j);
    tx_receive_run[j]++;
    if (tx_receive_run[j] > ZERO_SETTLE && !in_reset && corrupt_now("zero", j))
      word[17] = ~word[17];
    if (tx_receive_run[j] > ZERO_SETTLE && word !== '0 && !in_reset && !port_quiet[j / 4])
      fail_now($sformatf("lane %0d receives but phy_tx_data is %h", j, word));
    return;
  end
  tx_receive_run[j] = 0;

  // A core reset in the asymmetric configuration disables lanes 2 and 6
  // before they turn, so the transmitting one sends zero until lane_dir
  // changes (specification, section 2.2)
  if (core_rst_n === 1'b0 && retimer_tb.core_reset_dir[j] !== TRANSMIT_SYM[j] && word === '0) begin
    if (tx_framed[j])
      reset_checker(j);
    return;
  end
  if (port_quiet[j / 4]) begin
    tx_quiet_run[j]++;
    if (tx_quiet_run[j] > 4 && word !== '0)
      fail_now($sformatf("lane %0d: phy_tx_data %h during transmit reset", j, word));
    return;
  end
  tx_quiet_run[j] = 0;
  if (in_reset)
    return;

  if ($isunknown(word)) begin
    fail_now($sformatf("lane %0d: unknown bits on phy_tx_data %h", j, word));
    return;
  end

  // Self-test corruptions
  if (tx_state[j] == TX_SYNCED && tx_synced_count[j] > 20) begin
    if (tx_pos[j] == 15 && corrupt_now("header", j))
      word[3] = ~word[3];
    if (tx_pos[j] == 15 && corrupt_now("seq", j))
      word[33] = ~word[33];
    if (tx_pos[j] == 4 && tx_payload[j] == PAYLOAD_DATA && corrupt_now("payload", j))
      word[9] = ~word[9];
    if (corrupt_now("skew", j))
      corrupt_kind = "skew-active";
  end
  if (corrupt_kind == "skew-active" && j == corrupt_lane) begin
    logic [63:0] delayed;

    delayed       = tx_delayed[j];
    tx_delayed[j] = word;
    word          = delayed;
  end

  // Framing
  if (!tx_framed[j]) begin
    if (!is_header(word)) begin
      if (word != '0 && !tx_rehunt[j])
        fail_now($sformatf("lane %0d: word %h before the first header", j, word));
      return;
    end
    tx_framed[j] = 1'b1;
    tx_rehunt[j] = 1'b0;
    tx_pos[j]    = 0;
  end else begin
    // A set start restarts the port phase while no lane of the port
    // forwards. That cuts the own idle codeword in progress short, once on
    // each lane, and a codeword that grows past 16 words is an error.
    if (tx_pos[j] == 5 && tx_restarted[j] > 0 && !port_forwarding[j / 4] && corrupt_now("restart", j))
      word = header_word(TYPE_IDLE, 8'd0);
    if (tx_pos[j] != CW_WORDS - 1 && is_header(word) && tx_state[j] != TX_SYNCED && !port_forwarding[j / 4]) begin
      tx_restarted[j]++;
      if (tx_restarted[j] > SHORT_MAX)
        fail_now($sformatf("lane %0d: short codeword %0d (header after %0d words) at one set start, %0d allowed",
                           j, tx_restarted[j], tx_pos[j] + 1, SHORT_MAX));
      tx_pos[j]       = CW_WORDS - 1;
      if (j % 4 == 0 || lane_dir[j - 1] !== 1'b1)
        port_restarts[j / 4]++;
    end
    tx_pos[j] = (tx_pos[j] + 1) % CW_WORDS;
  end

  if (tx_pos[j] == 0) begin
    if (!is_header(word)) begin
      fail_now($sformatf("lane %0d: header expected 16 words after the last, seen %h", j, word));
      tx_framed[j] = 1'b0;
      tx_rehunt[j] = 1'b1;
      lose_sync(j);
      return;
    end
    take_header(j, word, launch);
  end else begin
    case (tx_payload[j])
      PAYLOAD_ZERO:
        if (word != '0)
          deviation(j, $sformatf("word %0d of an idle or skip codeword is %h", tx_pos[j], word));
      PAYLOAD_DATA: begin
        logic [63:0] expected;

        expected = payload_word(tx_source[j], tx_k[j], tx_pos[j]);
        if (tx_cut_check[j] && tx_pos[j] == 3 && corrupt_now("cutword", j))
          word[5] = ~word[5];
        // A new crossbar map takes effect at a codeword boundary only
        if (word != expected && tx_source_alt[j] >= 0 && tx_pos[j] == 1
            && word == payload_word(tx_source_alt[j], tx_k[j], tx_pos[j])) begin
          tx_source[j]     = tx_source_alt[j];
          tx_source_alt[j] = -1;
          expected         = word;
        end
        if (word != expected && tx_leave_skip[j] && word == '0)
          tx_leave_due[j] = 1'b1;
        // A lane that leaves in its codeword sends filler for the rest
        if (word != expected && tx_cut_check[j] && word == '0)
          tx_payload[j] = PAYLOAD_CUT;
        else if (word != expected && tx_cut_check[j])
          fail_now($sformatf("lane %0d: codeword %0d word %0d of lane %0d is %h, neither the word received (%h) nor filler",
                             j, tx_k[j], tx_pos[j], tx_source[j], word, expected));
        else if (word != expected)
          deviation(j, $sformatf("codeword %0d word %0d: expected %h, seen %h",
                                 tx_k[j], tx_pos[j], expected, word));
      end
      PAYLOAD_CUT:
        if (word != '0)
          fail_now($sformatf("lane %0d: word %0d of codeword %0d is %h after the filler of a lane that left",
                             j, tx_pos[j], tx_k[j], word));
      default: ;
    endcase
  end

  if (tx_state[j] == TX_SYNCED && measuring)
    tx_forwarded[j]++;
endtask

// ============================================================================
// Own idle and skip codewords
// ============================================================================
// Both counters of every transmitter start at zero with the port's transmit
// reset and advance at every port boundary. Boundary c gives an idle codeword
// numbered by the idle boundaries before it (62 in each group of 64), and the
// boundaries at counts 62 and 63 give skips that repeat the last idle number.
function automatic logic [9:0] own_expected(input int count);
  int          place;
  logic [7:0]  number;

  place  = count % 64;
  number = 8'(62 * (count / 64) + ((place < 62) ? place : 62));
  if (place >= 62)
    return {TYPE_SKIP, 8'(number - 8'd1)};
  return {TYPE_IDLE, number};
endfunction

task automatic check_own(input int port, input int restarts_before);
  bit visible;
  bit boundary;

  if (own_mode[port] == OWN_OFF)
    return;
  // Once sets may start, a restart or a fed lane can come at any boundary,
  // and forwarded idle codewords look like own ones
  if (in_reset || port_quiet[port] || port_restarts[port] != restarts_before || port_forwarding[port]
      || (sets_enabled && own_mode[port] != OWN_FIRST)) begin
    own_mode[port] = OWN_OFF;
    return;
  end
  visible  = 1'b0;
  boundary = 1'b0;
  for (int q = 0; q < 4; q++) begin
    int j;

    j = 4 * port + q;
    if (lane_dir[j] === 1'b1 && tx_framed[j])
      visible = 1'b1;
    if (lane_dir[j] === 1'b1 && tx_header_now[j])
      boundary = 1'b1;
  end
  if (!visible && own_mode[port] == OWN_RUN) begin
    own_mode[port] = OWN_OFF;
    return;
  end
  if (!boundary)
    return;
  if (own_mode[port] == OWN_RUN)
    own_count[port]++;
  for (int q = 0; q < 4; q++) begin
    int         j;
    logic [9:0] expected;

    j = 4 * port + q;
    if (lane_dir[j] !== 1'b1 || !tx_header_now[j])
      continue;
    if (own_mode[port] != OWN_RUN) begin
      // Boundaries before the lane shows its words still count
      if (tx_header_type[j] != TYPE_IDLE || tx_header_seq[j] > OWN_EARLY) begin
        fail_now($sformatf("port %s: lane %0d sends %s seq %0d at its first boundary after the transmit reset, expected its own idle codeword 0 to %0d",
                           port == 0 ? "A" : "B", j, kind_name(tx_header_type[j]), tx_header_seq[j], OWN_EARLY));
        own_mode[port] = OWN_OFF;
        return;
      end
      own_count[port] = tx_header_seq[j];
      own_mode[port]  = (own_mode[port] == OWN_FIRST) ? OWN_OFF : OWN_RUN;
      if (own_mode[port] == OWN_OFF)
        return;
      continue;
    end
    expected = own_expected(own_count[port]);
    if (corrupt_now("own", j))
      expected[7:0]++;
    if ({tx_header_type[j], tx_header_seq[j]} != expected)
      fail_now($sformatf("port %s: lane %0d sends %s seq %0d at boundary %0d after the transmit reset, expected its own %s seq %0d",
                         port == 0 ? "A" : "B", j, kind_name(tx_header_type[j]), tx_header_seq[j], own_count[port],
                         kind_name(expected[9:8]), expected[7:0]));
  end
endtask

// ============================================================================
// Skip decisions seen at a port while no lane of it forwards data
// ============================================================================
// A lane checker synchronizes on the first data codeword, so a set that starts
// while its lanes receive idle codewords can drop and repeat skips that no
// lane checker counts, as the join repeats of a late lane do. Each port
// therefore follows the headers of its set from an idle or data header sent
// while a receiver of the set is in RUN, and counts the decisions that it sees
// while no lane of the port forwards. A header that the schedule does not
// explain ends the follow without an error, because the port then sends its
// own idle codewords. A start is taken only when the next header comes a
// whole codeword later, since the restarted port phase cuts the own codewords
// short just before the set's first header.
localparam int FOLLOW_OFF       = 0;
localparam int FOLLOW_CANDIDATE = 1;
localparam int FOLLOW_ON        = 2;
localparam int FOLLOW_SEARCH    = 64;

int follow_state       [2] = '{FOLLOW_OFF, FOLLOW_OFF};
int follow_k           [2] = '{0, 0};
bit follow_group       [2] = '{1'b0, 1'b0};
int follow_group_k     [2] = '{0, 0};
int follow_group_count [2] = '{0, 0};
int follow_words       [2] = '{0, 0};

// The set that feeds a port runs while one of its receivers is in RUN
function automatic bit set_runs(input int port);
  for (int i = 0; i < LANES; i++)
    if (direction_of(i) == ((port == 0) ? UP : DOWN) && lane_dir[i] === 1'b0
        && lane_state[2 * i +: 2] === STATE_RUN)
      return 1'b1;
  return 1'b0;
endfunction

// Latest idle or data codeword of the direction with this sequence number
function automatic int follow_find(input int direction, input logic [7:0] sequence_number);
  int latest;

  latest = -1;
  for (int i = 0; i < LANES; i++)
    if (direction_of(i) == direction && rx_last_k[i] > latest)
      latest = rx_last_k[i];
  for (int k = latest; k >= 0 && k > latest - FOLLOW_SEARCH; k--)
    if (schedule_type[direction][k] != TYPE_SKIP && schedule_seq[direction][k] == sequence_number)
      return k;
  return -1;
endfunction

// One header of the set, with the skip rules of the lane checker. Filler
// turns data into idle, so idle also stands for data.
function automatic bit follow_step(input int port, input logic [1:0] kind, input logic [7:0] sequence_number,
                                   output bit dropped, output bit repeated);
  int direction;
  int expect_k;
  int size;
  int count;

  direction = (port == 0) ? UP : DOWN;
  dropped   = 1'b0;
  repeated  = 1'b0;
  size      = 0;
  count     = 0;
  expect_k  = follow_k[port] + 1;
  if (follow_group[port]) begin
    size = group_size(direction, follow_group_k[port]);
    if (kind == TYPE_SKIP && sequence_number == schedule_seq[direction][follow_group_k[port]]) begin
      follow_group_count[port]++;
      return follow_group_count[port] <= size + 1;
    end
    follow_group[port] = 1'b0;
    expect_k = follow_group_k[port] + size;
    count    = follow_group_count[port];
  end
  if (expect_k >= CODEWORDS)
    return 1'b0;

  if (schedule_type[direction][expect_k] == TYPE_SKIP) begin
    if (kind != TYPE_SKIP || sequence_number != schedule_seq[direction][expect_k])
      return 1'b0;
    follow_group[port]       = 1'b1;
    follow_group_k[port]     = expect_k;
    follow_group_count[port] = 1;
  end else if (sequence_number != schedule_seq[direction][expect_k]
               || !(kind == schedule_type[direction][expect_k] || kind == TYPE_IDLE)) begin
    return 1'b0;
  end
  if (size > 0) begin
    dropped  = (count == size - 1);
    repeated = (count == size + 1);
  end
  follow_k[port] = expect_k;
  return 1'b1;
endfunction

task automatic follow_port(input int port);
  logic [1:0] kind;
  logic [7:0] sequence_number;
  bit         boundary;
  bit         whole;
  bit         dropped;
  bit         repeated;
  int         group_k;
  int         k;

  if (in_reset || port_quiet[port]) begin
    follow_state[port] = FOLLOW_OFF;
    follow_words[port] = 0;
    return;
  end

  // The port's header: data before a fed lane's header before any other,
  // since filler hides data and a released lane sends its own codewords
  boundary = 1'b0;
  for (int q = 0; q < 4; q++) begin
    int j;

    j = 4 * port + q;
    if (lane_dir[j] !== 1'b1 || !tx_header_now[j])
      continue;
    if (!boundary || tx_header_type[j] == TYPE_DATA
        || (kind != TYPE_DATA && lane_state[2 * j +: 2] === STATE_RUN)) begin
      kind            = tx_header_type[j];
      sequence_number = tx_header_seq[j];
    end
    boundary = 1'b1;
  end
  follow_words[port]++;
  if (!boundary)
    return;
  whole              = follow_words[port] == CW_WORDS;
  follow_words[port] = 0;

  group_k = follow_group_k[port];
  if (follow_state[port] != FOLLOW_OFF && whole
      && follow_step(port, kind, sequence_number, dropped, repeated)) begin
    follow_state[port] = FOLLOW_ON;
    if (!port_forwarding[port] && (dropped || repeated)) begin
      port_group_size[port] = group_size((port == 0) ? UP : DOWN, group_k);
      port_group_k[port]    = group_k;
      port_drop_now[port]   = port_drop_now[port] || dropped;
      port_repeat_now[port] = port_repeat_now[port] || repeated;
    end
    return;
  end

  // Start again from this header
  follow_state[port] = FOLLOW_OFF;
  if (kind == TYPE_SKIP || !set_runs(port))
    return;
  k = follow_find((port == 0) ? UP : DOWN, sequence_number);
  if (k < 0)
    return;
  follow_state[port] = FOLLOW_CANDIDATE;
  follow_k[port]     = k;
  follow_group[port] = 1'b0;
endtask

// ============================================================================
// One port: every lane, then the lanes against each other
// ============================================================================
task automatic take_port(input int port, input realtime launch);
  int reference;
  int own;
  int position;
  int restarts_before;

  port_forwarding[port] = 1'b0;
  for (int q = 0; q < 4; q++)
    if (lane_dir[4 * port + q] === 1'b1 && tx_state[4 * port + q] == TX_SYNCED)
      port_forwarding[port] = 1'b1;

  if (port_forwarding[port])
    for (int q = 0; q < 4; q++)
      tx_restarted[4 * port + q] = 0;

  port_drop_now[port]   = 1'b0;
  port_repeat_now[port] = 1'b0;
  restarts_before       = port_restarts[port];
  for (int q = 0; q < 4; q++)
    take_word(4 * port + q, phy_tx_data[64 * (4 * port + q) +: 64], launch);
  check_own(port, restarts_before);
  follow_port(port);
  if (port_restarts[port] != restarts_before)
    port_join_debt[port] = 0;
  if (port_repeat_now[port] && corrupt_now("repeatmiss", 4 * port))
    port_repeat_now[port] = 1'b0;
  if (port_drop_now[port] && corrupt_now("dropmiss", 4 * port))
    port_drop_now[port] = 1'b0;
  if (port_drop_now[port]) begin
    port_drops[port]++;
    if (port_join_debt[port] > 0)
      port_join_debt[port]--;
    else
      port_unpaid_drops[port]++;
    if (port_first_drop_k[port] < 0)
      port_first_drop_k[port] = port_group_k[port];
    $display("port %s: skip dropped at %0.1f ns, group of %0d at codeword %0d",
             port == 0 ? "A" : "B", $realtime, port_group_size[port], port_group_k[port]);
  end
  if (port_repeat_now[port]) begin
    port_repeats[port]++;
    if (port_join_debt[port] < JOIN_DEBT_MAX)
      port_join_debt[port]++;
    if (port_first_repeat[port] < 0.0) begin
      port_first_repeat[port]   = $realtime;
      port_first_repeat_k[port] = port_group_k[port];
    end
    $display("port %s: skip repeated at %0.1f ns, group of %0d at codeword %0d",
             port == 0 ? "A" : "B", $realtime, port_group_size[port], port_group_k[port]);
  end
  if (in_reset || port_quiet[port])
    return;

  // Every framed transmitter of a port sends its headers on one cycle
  position = -1;
  for (int q = 0; q < 4; q++) begin
    int j;

    j = 4 * port + q;
    if (tx_state[j] == TX_SYNCED && tx_synced_count[j] > 20 && corrupt_now("position", j))
      tx_pos[j] = (tx_pos[j] + 1) % CW_WORDS;
    if (lane_dir[j] === 1'b1 && tx_framed[j]) begin
      if (position < 0)
        position = tx_pos[j];
      else if (tx_pos[j] != position)
        fail_now($sformatf("port %s: lane %0d is at word %0d of its codeword, another lane at word %0d",
                           port == 0 ? "A" : "B", j, tx_pos[j], position));
    end
  end

  // Forwarding lanes carry the same codeword. A lane that does not forward
  // sends filler (the same header as idle, skip kept) or its own idle
  // codewords, which are the same on every lane of the port. Forwarded idle
  // codewords look like own ones until data names the source, so the own
  // sequence is not followed from codeword to codeword.
  reference = -1;
  for (int q = 0; q < 4; q++) begin
    int j;

    j = 4 * port + q;
    if (reference < 0 && lane_dir[j] === 1'b1 && tx_header_now[j] && tx_state[j] == TX_SYNCED)
      reference = j;
  end
  own = -1;
  for (int q = 0; q < 4; q++) begin
    int j;
    bit filler;

    j = 4 * port + q;
    if (j == reference || lane_dir[j] !== 1'b1 || !tx_header_now[j])
      continue;
    if (tx_state[j] == TX_SYNCED) begin
      if (reference >= 0 && corrupt_now("crosslane", j))
        tx_header_seq[j]++;
      if (reference >= 0 && (tx_header_seq[j] != tx_header_seq[reference]
                             || tx_header_type[j] != tx_header_type[reference]))
        fail_now($sformatf("port %s: lane %0d sends %s seq %0d while lane %0d of its set sends %s seq %0d",
                           port == 0 ? "A" : "B", j, kind_name(tx_header_type[j]), tx_header_seq[j],
                           reference, kind_name(tx_header_type[reference]), tx_header_seq[reference]));
      continue;
    end
    filler = reference >= 0 && tx_header_seq[j] == tx_header_seq[reference]
             && (tx_header_type[j] == TYPE_SKIP) == (tx_header_type[reference] == TYPE_SKIP)
             && tx_header_type[j] != TYPE_DATA;
    if (filler) begin
      continue;
    end
    if (tx_want_filler[j] && reference >= 0)
      fail_now($sformatf("port %s: lane %0d sends %s seq %0d, not filler for lane %0d's %s seq %0d",
                         port == 0 ? "A" : "B", j, kind_name(tx_header_type[j]), tx_header_seq[j],
                         reference, kind_name(tx_header_type[reference]), tx_header_seq[reference]));

    // Own idle codewords agree across the port
    if (own < 0)
      own = j;
    else if (tx_header_seq[j] != tx_header_seq[own] || tx_header_type[j] != tx_header_type[own])
      fail_now($sformatf("port %s: lanes that forward no data differ, lane %0d %s seq %0d, lane %0d %s seq %0d",
                         port == 0 ? "A" : "B", j, kind_name(tx_header_type[j]), tx_header_seq[j],
                         own, kind_name(tx_header_type[own]), tx_header_seq[own]));
  end
endtask

// Sampled mid-cycle; the word was launched at the rising edge before
always @(negedge tx_clk_a)
  take_port(0, $realtime - 0.5 * clock_period[9]);

always @(negedge tx_clk_b)
  take_port(1, $realtime - 0.5 * clock_period[10]);
