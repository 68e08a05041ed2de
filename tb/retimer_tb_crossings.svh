// ----------------------------------------------------------------------------
// retimer_tb_crossings.svh  Synchronizer delay modes and the slow crossings run
// ----------------------------------------------------------------------------

// ============================================================================
// Delay modes
// ============================================================================
// The synchronizer wrappers read their mode from crossing_delay_pkg in a
// build that defines CROSSING_DELAY. +crossings=NAME holds a run at one mode
// from power-on, and the run's own changes are then ignored. Buses are the
// crossings of three bits or more (FIFO pointers, lane status), and controls
// are the narrower ones and the reset releases.
localparam int CROSSINGS_NOMINAL  = 0;
localparam int CROSSINGS_RANDOM   = 1;
localparam int CROSSINGS_SLOW     = 2;
localparam int CROSSINGS_BUSES    = 3;
localparam int CROSSINGS_CONTROLS = 4;
localparam int CROSSINGS_MODES    = 5;

// Synchronizers chosen by instance path, each slowed alone, and the lanes'
// synchronizers alone at random draws; a run step sets these, never
// +crossings
localparam int CROSSINGS_CHOSEN   = 5;
localparam int CROSSINGS_LANES    = 6;
localparam int CROSSINGS_PHASES   = 7;

int     crossings_forced             = -1;
int     crossings_mode               = CROSSINGS_NOMINAL;
longint crossings_counted [3]        = '{0, 0, 0};
longint crossings_bus_counted        = 0;
longint crossings_chosen_counted [3] = '{0, 0, 0};

function automatic string crossings_name(input int mode);
  case (mode)
    CROSSINGS_RANDOM:   return "random";
    CROSSINGS_SLOW:     return "slow";
    CROSSINGS_BUSES:    return "buses";
    CROSSINGS_CONTROLS: return "controls";
    CROSSINGS_CHOSEN:   return "chosen";
    CROSSINGS_LANES:    return "lanes";
    default:            return "nominal";
  endcase
endfunction

// Edges by which a release through one synchronizer may come late
function automatic int release_slack();
  return (crossings_mode == CROSSINGS_NOMINAL) ? 0 : 2;
endfunction

// Taken at time zero, once the bench has its seed, so that the draws repeat
// with the seed
task automatic crossings_setup();
  string name;

`ifdef CROSSING_DELAY
  crossing_delay_pkg::seed = seed;
`endif
  if (!$value$plusargs("crossings=%s", name))
    return;
  for (int mode = 0; mode < CROSSINGS_MODES; mode++)
    if (name == crossings_name(mode))
      crossings_forced = mode;
  if (crossings_forced < 0) begin
    fail_step($sformatf("+crossings=%s: nominal, random, slow, buses or controls expected", name));
    return;
  end
  set_crossings(crossings_forced, "from power-on by +crossings");
endtask

task automatic set_crossings(input int mode, input string what);
  if (crossings_forced >= 0 && mode != crossings_forced) begin
    $display("crossings stay %s by +crossings, %s %s asked for", crossings_name(crossings_forced),
             what, crossings_name(mode));
    return;
  end
  check_crossings($sformatf("before the change to %s", crossings_name(mode)));
  crossings_mode = mode;
`ifdef CROSSING_DELAY
  case (mode)
    CROSSINGS_RANDOM:   crossing_delay_pkg::mode = crossing_delay_pkg::RANDOM;
    CROSSINGS_SLOW:     crossing_delay_pkg::mode = crossing_delay_pkg::SLOW;
    CROSSINGS_BUSES:    crossing_delay_pkg::mode = crossing_delay_pkg::SLOW_BUSES;
    CROSSINGS_CONTROLS: crossing_delay_pkg::mode = crossing_delay_pkg::SLOW_CONTROLS;
    CROSSINGS_CHOSEN:   crossing_delay_pkg::mode = crossing_delay_pkg::SLOW_CHOSEN;
    CROSSINGS_LANES:    crossing_delay_pkg::mode = crossing_delay_pkg::RANDOM_CHOSEN;
    default:            crossing_delay_pkg::mode = crossing_delay_pkg::NOMINAL;
  endcase
  $display("crossings %s %s at %0.1f ns", crossings_name(mode), what, $realtime);
`else
  if (mode != CROSSINGS_NOMINAL)
    fail_step($sformatf("crossings %s %s: the bench was built without CROSSING_DELAY, so no synchronizer can be slowed",
                       crossings_name(mode), what));
`endif
endtask

// The transitions drawn since the last look must fit the mode in force. A
// build in which every synchronizer is a netlist cell has no wrapper that
// reads the mode, and its crossings keep their nominal delay.
task automatic check_crossings(input string what);
`ifdef CROSSING_DELAY
  longint drawn [3];
  longint bus_drawn;
  longint chosen_drawn [3];

  for (int extra = 0; extra < 3; extra++) begin
    drawn[extra]                    = crossing_delay_pkg::draws[extra] - crossings_counted[extra];
    crossings_counted[extra]        = crossing_delay_pkg::draws[extra];
    chosen_drawn[extra]             = crossing_delay_pkg::chosen_draws[extra] - crossings_chosen_counted[extra];
    crossings_chosen_counted[extra] = crossing_delay_pkg::chosen_draws[extra];
  end
  bus_drawn             = crossing_delay_pkg::bus_draws - crossings_bus_counted;
  crossings_bus_counted = crossing_delay_pkg::bus_draws;
  if (crossings_mode == CROSSINGS_NOMINAL && drawn[0] + drawn[1] + drawn[2] == 0)
    return;
  $display("crossings %s %s: %0d synchronizers, %0d transitions drawn with 0, 1 and 2 extra cycles: %0d, %0d, %0d",
           crossings_name(crossings_mode), what, crossing_delay_pkg::instances,
           drawn[0] + drawn[1] + drawn[2], drawn[0], drawn[1], drawn[2]);
  if (crossing_delay_pkg::instances == 0) begin
    $display("note: no synchronizer of this build reads the delay mode, so every crossing kept its nominal delay");
    return;
  end
  if (corrupt_now("crossings", crossings_mode)) begin
    drawn[0] += drawn[2];
    drawn[2]  = 0;
  end
  case (crossings_mode)
    CROSSINGS_RANDOM:
      if (drawn[0] == 0 || drawn[1] == 0 || drawn[2] == 0)
        fail_step($sformatf("crossings random %s: draws of 0, 1 and 2 extra cycles expected, seen %0d, %0d, %0d",
                           what, drawn[0], drawn[1], drawn[2]));
    CROSSINGS_SLOW:
      if (drawn[2] == 0 || drawn[0] != 0 || drawn[1] != 0)
        fail_step($sformatf("crossings slow %s: only draws of 2 extra cycles expected, seen %0d, %0d, %0d",
                           what, drawn[0], drawn[1], drawn[2]));
    // A build whose lanes are netlists has only the top's narrow crossings,
    // so each kind is judged on its own draws
    CROSSINGS_BUSES:
      if (drawn[0] + drawn[2] == 0 || drawn[1] != 0 || drawn[2] != bus_drawn)
        fail_step($sformatf("crossings buses %s: 2 extra cycles on each of %0d bus draws and 0 on the others expected, seen %0d, %0d, %0d",
                           what, bus_drawn, drawn[0], drawn[1], drawn[2]));
    CROSSINGS_CONTROLS:
      if (drawn[0] + drawn[2] == 0 || drawn[1] != 0 || drawn[0] != bus_drawn)
        fail_step($sformatf("crossings controls %s: 0 extra cycles on each of %0d bus draws and 2 on the others expected, seen %0d, %0d, %0d",
                           what, bus_drawn, drawn[0], drawn[1], drawn[2]));
    // A netlist build may have none of the chosen synchronizers as a wrapper
    CROSSINGS_CHOSEN:
      if (crossing_delay_pkg::chosen.size() == 0)
        $display("note: no chosen synchronizer in this build, so every crossing kept its nominal delay");
      else if (chosen_drawn[1] + chosen_drawn[2] == 0 || chosen_drawn[0] != 0
               || drawn[1] + drawn[2] != chosen_drawn[1] + chosen_drawn[2])
        fail_step($sformatf("crossings chosen %s: extra cycles on each of %0d draws of the chosen synchronizers and on no other expected, seen %0d, %0d, %0d",
                           what, chosen_drawn[0] + chosen_drawn[1] + chosen_drawn[2], drawn[0], drawn[1], drawn[2]));
    // In a build whose lanes are netlists none is chosen, and the phase runs
    // at nominal delays
    CROSSINGS_LANES:
      if (crossing_delay_pkg::chosen.size() == 0)
        $display("note: no synchronizer of a lane reads the delay mode, so every crossing kept its nominal delay");
      else if (chosen_drawn[0] == 0 || chosen_drawn[1] == 0 || chosen_drawn[2] == 0
               || drawn[1] != chosen_drawn[1] || drawn[2] != chosen_drawn[2])
        fail_step($sformatf("crossings lanes %s: draws of 0, 1 and 2 extra cycles on the %0d synchronizers of the lanes (%0d, %0d, %0d) and of 0 on the others expected, seen %0d, %0d, %0d",
                           what, crossing_delay_pkg::chosen.size(), chosen_drawn[0], chosen_drawn[1], chosen_drawn[2],
                           drawn[0], drawn[1], drawn[2]));
      else
        $display("crossings lanes %s: %0d synchronizers of the lanes drew 0, 1 and 2 extra cycles %0d, %0d and %0d times",
                 what, crossing_delay_pkg::chosen.size(), chosen_drawn[0], chosen_drawn[1], chosen_drawn[2]);
    default:
      fail_step($sformatf("crossings nominal %s: %0d transitions drawn", what, drawn[0] + drawn[1] + drawn[2]));
  endcase
`endif
endtask

// ============================================================================
// Slow crossings
// ============================================================================
// The lanes' synchronizers alone first take 0, 1 or 2 extra cycles through a
// set start from power-on, while the top's keep their nominal delay, as in a
// gate-level run of the top. A set's first header and the words behind it
// then reach each transmit FIFO's head on write pointer steps that cross at
// different delays.
//
// After a second power-on every crossing takes 0, 1 or 2 extra cycles,
// drawn for each transition, through a set start on both ports, a late join,
// a lock loss, a reversal and a transmit reset. Every crossing then takes 2
// extra cycles through a restart of both sets and a rejoin. Both sets are
// last restarted with the buses alone 2 cycles slow, and then with the
// controls alone, because a restart depends on the time between the restart
// toggle and the first header's write pointer, which no uniform delay moves.
//
// No clock is offset, so a skip is repeated only for a lane that waits to
// join, at most three times, and each such repeat is paid back by a drop at
// the next skip group. After each step both ports are watched at minimum
// fill: every word forwarded must meet the latency bound, and the lanes of
// each set must carry the same codeword at every boundary.
localparam int CROSSING_WINDOW = 30;

int      crossing_phase            = CROSSINGS_NOMINAL;
int      crossing_join_repeats [2] = '{0, 0};
realtime crossing_worst        [CROSSINGS_PHASES][2];

task automatic crossing_phase_start(input int mode, input string what);
  crossing_phase = mode;
  set_crossings(mode, what);
endtask

task automatic note_worst(input int port, input realtime latency);
  if (latency > crossing_worst[crossing_phase][port])
    crossing_worst[crossing_phase][port] = latency;
endtask

// Both ports at once, over the lanes that forward when the window opens
task automatic crossing_window(input string what);
  int drops_before   [2];
  int repeats_before [2];

  drops_before   = port_drops;
  repeats_before = port_repeats;
  for (int port = 0; port < 2; port++) begin
    clear_latency(port);
    watch_set_mask[port] = '0;
    for (int q = 0; q < 4; q++)
      if (lane_dir[4 * port + q] === 1'b1 && tx_state[4 * port + q] == TX_SYNCED)
        watch_set_mask[port][4 * port + q] = 1'b1;
    watch_set_count[port] = 0;
  end
  watch_latency = '{1'b1, 1'b1};
  watch_set     = '{1'b1, 1'b1};
  repeat (CROSSING_WINDOW * CW_WORDS)
    port_edge(0);
  watch_latency = '{1'b0, 1'b0};
  watch_set     = '{1'b0, 1'b0};

  for (int port = 0; port < 2; port++) begin
    string name;

    name = (port == 0) ? "A" : "B";
    $display("port %s %s: latency mean %0.2f ns, max %0.2f ns over %0d codewords, %0d boundaries compared",
             name, what, watch_latency_count[port] == 0 ? 0.0 : watch_latency_sum[port] / watch_latency_count[port],
             watch_latency_max[port], watch_latency_count[port], watch_set_count[port]);
    note_worst(port, watch_latency_max[port]);
    if (watch_latency_count[port] == 0 || watch_set_count[port] < CROSSING_WINDOW - 2)
      fail_step($sformatf("port %s %s: %0d codewords forwarded and %0d boundaries compared in %0d codewords",
                         name, what, watch_latency_count[port], watch_set_count[port], CROSSING_WINDOW));
    if (watch_latency_max[port] > LATENCY_LIMIT)
      fail_step($sformatf("port %s: latency %0.2f ns %s, over the %0.1f ns limit",
                         name, watch_latency_max[port], what, LATENCY_LIMIT));
    if (port_drops[port] != drops_before[port] || port_repeats[port] != repeats_before[port])
      fail_step($sformatf("port %s: %0d drops and %0d repeats %s, with no clock offset and no lane waiting",
                         name, port_drops[port] - drops_before[port], port_repeats[port] - repeats_before[port], what));
  end
endtask

// A lane has joined: its repeats are paid back on its port, and both ports
// are then watched
task automatic crossing_join(input int port, input int lane, input int repeats_before [2],
                             input int drops_before [2], input string what);
  check_payback(port, lane, repeats_before[port], drops_before[port], what);
  crossing_join_repeats[port] += port_repeats[port] - repeats_before[port];
  note_worst(port, watch_latency_max[port]);
  crossing_window($sformatf("after lane %0d %s", lane, what));
endtask

// Lock lost on garbage and regained at the lane's own skew. The lane may
// join as soon as it locks, because slow crossings leave the set a few
// words deeper, so its offset is not read while it waits.
task automatic crossing_relock(input int lane, input string what);
  logic [7:0]  partners;
  logic [31:0] value;
  int          port;
  int          repeats_before [2];
  int          drops_before   [2];

  partners       = partners_of(lane);
  port           = (lane < 4) ? 1 : 0;
  repeats_before = port_repeats;
  drops_before   = port_drops;
  disturb_receiver(partners);
  do begin
    @(negedge rx_clk[lane]);
    #0.1;
  end while (rx_word[lane] % CW_WORDS != GARBAGE_START_WORD);
  rx_garbage[lane] = 1'b1;
  poll_lock(lane, 1'b0, $realtime + 1000.0, value);
  if (value[8 + lane] !== 1'b0)
    fail_step($sformatf("STATUS %h: lane %0d still locked on garbage %s", value, lane, what));
  check_offset_clear(lane, $sformatf("right after the lane left its set %s", what));
  rx_garbage[lane] = 1'b0;
  poll_lock(lane, 1'b1, $realtime + 1000.0, value);
  if (value[8 + lane] !== 1'b1)
    fail_step($sformatf("STATUS %h: lane %0d not locked again after the garbage %s", value, lane, what));
  settle(partners, 4000.0, $sformatf("lane %0d rejoining %s", lane, what));
  reg_write(ADDR_LANE_STAT + 8'(4 * lane), 32'h0);
  crossing_join(port, lane, repeats_before, drops_before, $sformatf("rejoining after its lock loss %s", what));
endtask

task automatic run_slow_crossings();
  int repeats_before [2];
  int drops_before   [2];

  // Set start with the lanes' crossings alone random, lane 3 held back
`ifdef CROSSING_DELAY
  crossing_delay_pkg::choose_none();
  void'(crossing_delay_pkg::choose("dut.u_lane"));
`endif
  crossing_phase_start(CROSSINGS_LANES, "from power-on");
  rx_force_off[3] = 1'b1;
  power_on_reset();
  configure(1'b0);
  wait_synced(8'b0100_0011, 4000.0, "set start without lane 3, lanes' crossings random");
  disturb_receiver(8'b1000_0000);
  crossing_window("after the set start, lanes' crossings random");

  // The next power-on clears DROP_REPEAT, so the counts of the bench must be
  // zero here to stay comparable
  for (int port = 0; port < 2; port++)
    if (port_drops[port] != 0 || port_repeats[port] != 0)
      fail_step($sformatf("port %s: %0d drops and %0d repeats at a set start with no clock offset, lanes' crossings random",
                         port == 0 ? "A" : "B", port_drops[port], port_repeats[port]));

  // Set start on both ports, lane 3 held back
  crossing_phase_start(CROSSINGS_RANDOM, "from the second power-on");
  rx_force_off[3] = 1'b1;
  power_on_reset();
  configure(1'b0);
  wait_synced(8'b0100_0011, 4000.0, "set start without lane 3, crossings random");
  disturb_receiver(8'b1000_0000);
  crossing_window("after the set start, crossings random");

  // Late join of lane 3
  repeats_before  = port_repeats;
  drops_before    = port_drops;
  rx_force_off[3] = 1'b0;
  settle(8'b1000_0000, 4000.0, "lane 3 joining the down set late, crossings random");
  crossing_join(1, 3, repeats_before, drops_before, "joining the down set late, crossings random");

  // Lock loss on lane 4
  crossing_relock(4, "with crossings random");

  // Reversal to the asymmetric configuration, in which lane 6 joins the up set
  repeats_before = port_repeats;
  drops_before   = port_drops;
  disturb(8'b0100_0000);
  reg_write(ADDR_CTRL, 32'h3);
  wait_config(1'b1, 6000.0, "reversal to asymmetric, crossings random");
  set_sources(1'b1);
  wait_synced(TRANSMIT_ASYM, 4000.0, "after the reversal to asymmetric, crossings random");
  tx_disturbed[6] = 1'b0;
  crossing_join(0, 6, repeats_before, drops_before, "joining the up set at the reversal, crossings random");

  // Transmit reset of port A
  restart_port(0, "up set restarted by tx_rst_n_a, crossings random");
  crossing_window("after the up set restarted on tx_rst_n_a, crossings random");

  // Every crossing two cycles slow: both sets restart, and lane 5 rejoins
  crossing_phase_start(CROSSINGS_SLOW, "after the random steps");
  restart_sets("both sets restarted with every crossing two cycles slow");
  crossing_window("after both sets restarted with every crossing two cycles slow");
  crossing_relock(5, "with every crossing two cycles slow");

  // Buses alone two cycles slow, then controls alone
  crossing_phase_start(CROSSINGS_BUSES, "after the slow steps");
  restart_sets("both sets restarted with the buses two cycles slow");
  crossing_window("after both sets restarted with the buses two cycles slow");
  crossing_phase_start(CROSSINGS_CONTROLS, "after the slow buses");
  restart_sets("both sets restarted with the controls two cycles slow");
  crossing_window("after both sets restarted with the controls two cycles slow");

  // Decisions over the run, with no clock offset
  for (int port = 0; port < 2; port++) begin
    $display("port %s: %0d repeats for joining lanes, %0d repeats and %0d drops in all, %0d drops not paying a join repeat",
             port == 0 ? "A" : "B", crossing_join_repeats[port], port_repeats[port], port_drops[port],
             port_unpaid_drops[port]);
    if (port_repeats[port] != crossing_join_repeats[port] || port_unpaid_drops[port] != 0)
      fail_step($sformatf("port %s: %0d repeats, %0d of them for joining lanes, and %0d drops that pay no join repeat, with no clock offset",
                         port == 0 ? "A" : "B", port_repeats[port], crossing_join_repeats[port], port_unpaid_drops[port]));
  end
  for (int mode = CROSSINGS_RANDOM; mode < CROSSINGS_PHASES; mode++)
    for (int port = 0; port < 2; port++)
      if (mode != CROSSINGS_CHOSEN)
        $display("FIGURE crossings_%s_%s_latency_ns %0.2f", crossings_name(mode), port == 0 ? "a" : "b",
               crossing_worst[mode][port]);
  check_drop_repeat();
  check_lane_stats(8'b1011_1011, 8'b1000_0011);
  check_states(TRANSMIT_ASYM, "after the slow crossings");

  // Core resets with the restart toggle set, one synchronizer slow
  core_reset_toggle();
endtask
