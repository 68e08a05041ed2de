// ----------------------------------------------------------------------------
// retimer_tb_runs.svh  Runs of the testbench
// ----------------------------------------------------------------------------

// ============================================================================
// Settings
// ============================================================================
real         rx_ppm [DIRECTIONS] = '{0.0, 0.0};
real         tx_ppm [2]          = '{0.0, 0.0};
logic [15:0] xbar_map            = 16'hE4E4;

// Minimum reset lengths: 8 hclk for core_rst_n, 9 hclk for hresetn, 16
// cycles of the PHY clock for rx_rst_n and tx_rst_n
realtime core_reset_ns = 8 * 5.0;
realtime rx_reset_ns   = 16 * 1.6;
realtime tx_reset_ns   = 16 * 1.6;
realtime h_reset_ns    = 9 * 5.0;

localparam logic [7:0] TRANSMIT_SYM  = 8'b1100_0011;
localparam logic [7:0] TRANSMIT_ASYM = 8'b1000_0111;
localparam logic [7:0] WIDE_LANES    = 8'b0000_0111;
localparam real        LATENCY_LIMIT = 30.0;

// Reset value of CREDITS and the least value that a write leaves
localparam int         CREDITS_LOWEST = (FIFO_DEPTH < 11) ? FIFO_DEPTH : 11;

// Traffic lengths
realtime workload_ns = 2000 * 16 * 1.6;
realtime ppm_ns      = 8000.0;

function automatic logic [7:0] transmit_mask(input bit asym);
  return asym ? TRANSMIT_ASYM : TRANSMIT_SYM;
endfunction

// ============================================================================
// Common steps
// ============================================================================
task automatic set_sources(input bit asym);
  for (int j = 0; j < LANES; j++) begin
    if (transmit_mask(asym)[j] && tx_source[j] != source_of(j, xbar_map)) begin
      tx_source[j] = source_of(j, xbar_map);
      tx_last_k[j] = -1;
    end
    tx_source_alt[j] = -1;
  end
endtask

task automatic wait_ns(input realtime delay);
  #(delay);
endtask

// Polls on hclk until every lane of the mask forwards, or fails at the limit
task automatic wait_synced(input logic [7:0] mask, input realtime limit, input string what);
  realtime deadline;
  bit      done;

  deadline = $realtime + limit;
  done     = 1'b0;
  while (!done) begin
    done = 1'b1;
    for (int j = 0; j < LANES; j++)
      if (mask[j] && (tx_state[j] != TX_SYNCED || tx_synced_count[j] < 4))
        done = 1'b0;
    if (!done && $realtime > deadline) begin
      for (int j = 0; j < LANES; j++)
        if (mask[j] && (tx_state[j] != TX_SYNCED || tx_synced_count[j] < 4))
          fail_step($sformatf("%s: lane %0d forwards nothing from lane %0d after %0.0f ns (lane_dir %b, lane_state %h)",
                             what, j, tx_source[j], limit, lane_dir, lane_state));
      return;
    end
    if (!done)
      @(posedge hclk);
  end
endtask

// Transmitters that forward a lane
function automatic logic [7:0] partners_of(input int lane);
  logic [7:0] partners;

  partners = '0;
  for (int j = 0; j < LANES; j++)
    if (lane_dir[j] === 1'b1 && tx_source[j] == lane)
      partners[j] = 1'b1;
  return partners;
endfunction

// STATUS read until a lane's lock bit takes a level or the deadline passes
task automatic poll_lock(input int lane, input logic level, input realtime deadline,
                         output logic [31:0] status);
  do
    reg_read(ADDR_STATUS, status);
  while (status[8 + lane] !== level && $realtime < deadline);
endtask

// Lock comes with the fourth header at one offset. A stream that starts one
// word past a header meets its first whole header 15 words later, so lock
// is due 63 words after the start. The limit of eight codewords leaves
// about 100 ns for the lock bit to reach STATUS and for the polls to read it.
task automatic check_lock_time(input int lane, input string what);
  logic [31:0] status;
  realtime     deadline;

  deadline = $realtime + 4000.0;
  while (!rx_started[lane] && $realtime < deadline)
    @(posedge hclk);
  if (!rx_started[lane]) begin
    fail_step($sformatf("%s: lane %0d receives no stream", what, lane));
    return;
  end

  deadline = rx_start_ns[lane] + 8 * CW_WORDS * clock_period[1 + lane];
  poll_lock(lane, 1'b1, deadline, status);
  if (status[8 + lane] !== 1'b1)
    fail_step($sformatf("%s: lane %0d not locked %0.1f ns after its stream started one word past a header",
                       what, lane, $realtime - rx_start_ns[lane]));
  else
    $display("lane %0d locked %0.1f ns after its stream started", lane, $realtime - rx_start_ns[lane]);
endtask

task automatic disturb(input logic [7:0] mask);
  for (int j = 0; j < LANES; j++)
    if (mask[j])
      tx_disturbed[j] = 1'b1;
endtask

// The partner of a receiver that leaves a running set sends filler
task automatic disturb_receiver(input logic [7:0] mask);
  disturb(mask);
  for (int j = 0; j < LANES; j++)
    if (mask[j])
      tx_want_filler[j] = 1'b1;
endtask

// Every lane of a running configuration is in RUN, at its pins and in its
// LANE_STAT
task automatic check_states(input logic [7:0] transmitters, input string what);
  logic [31:0] value;

  for (int i = 0; i < LANES; i++) begin
    reg_read(ADDR_LANE_STAT + 8'(4 * i), value);
    if (lane_state[2 * i +: 2] !== STATE_RUN || value[21:20] !== STATE_RUN)
      fail_step($sformatf("%s: lane %0d %s in state %0d at lane_state and %0d in LANE_STAT, expected RUN",
                         what, i, transmitters[i] ? "transmits" : "receives", lane_state[2 * i +: 2], value[21:20]));
  end
endtask

// A receiver that leaves its set shows at its partner only at the next
// boundary, so settling straight after a short receive reset would clear the
// partner's mark before the filler comes. Waits until each lane of the mask
// has dropped out of step once, or nine codewords. A lane that loses a header
// leaves where the lost codeword began, and its partner sends that place only
// after the lane's fill and the transmit path, up to eight codewords later.
task automatic wait_dropped(input logic [7:0] mask);
  logic [7:0] dropped;
  realtime    deadline;

  dropped  = ~mask;
  deadline = $realtime + 9 * CW_WORDS * 1.6;
  while (dropped != 8'hFF && $realtime < deadline) begin
    @(posedge hclk);
    for (int j = 0; j < LANES; j++)
      if (tx_state[j] != TX_SYNCED)
        dropped[j] = 1'b1;
  end
endtask

// The disturbed lanes must forward again, then every deviation is an error
task automatic settle(input logic [7:0] mask, input realtime limit, input string what);
  wait_synced(mask, limit, what);
  for (int j = 0; j < LANES; j++)
    if (mask[j]) begin
      tx_disturbed[j]   = 1'b0;
      tx_want_filler[j] = 1'b0;
    end
endtask

task automatic wait_bridge(input realtime limit);
  logic [31:0] value;
  realtime     deadline;

  deadline = $realtime + limit;
  value    = '0;
  while (value[0] !== 1'b1) begin
    reg_read(ADDR_BRIDGE, value);
    if ($realtime > deadline) begin
      fail_step($sformatf("BRIDGE not ready %0.0f ns after reset", limit));
      return;
    end
  end
endtask

task automatic wait_config(input bit asym, input realtime limit, input string what);
  logic [31:0] status;
  realtime     deadline;

  deadline = $realtime + limit;
  forever begin
    reg_read(ADDR_STATUS, status);
    if (status[0] == asym && !status[1])
      break;
    if ($realtime > deadline) begin
      fail_step($sformatf("%s: STATUS %h, configuration %0d not in force after %0.0f ns", what, status, asym, limit));
      return;
    end
  end
  if (lane_dir !== ~transmit_mask(asym) && lane_dir !== transmit_mask(asym))
    fail_step($sformatf("%s: lane_dir %b does not match the configuration", what, lane_dir));
  if (lane_dir !== transmit_mask(asym))
    fail_step($sformatf("%s: lane_dir %b, expected %b", what, lane_dir, transmit_mask(asym)));
  if (status[23:16] !== lane_dir)
    fail_step($sformatf("%s: STATUS lane_dir field %b, port %b", what, status[23:16], lane_dir));
endtask

task automatic configure(input bit asym);
  sets_enabled = 1'b1;
  reg_write(ADDR_START_FILL, START_FILL_MIN);
  reg_write(ADDR_CTRL, {30'd0, asym, 1'b0});
  reg_write(ADDR_CTRL, {30'd0, asym, 1'b1});
  wait_config(asym, 4000.0, "configure");
  set_sources(asym);
endtask

// Every lane of the mask counts no error of any kind
task automatic check_lane_stats(input logic [7:0] clean, input logic [7:0] no_underflow);
  logic [31:0] value;

  for (int i = 0; i < LANES; i++) begin
    reg_read(ADDR_LANE_STAT + 8'(4 * i), value);
    if (clean[i] && (value[15:0] != 0 || value[17]))
      fail_step($sformatf("LANE_STAT_%0d %h: header, alignment or overflow errors on an undisturbed lane", i, value));
    if (no_underflow[i] && value[18])
      fail_step($sformatf("LANE_STAT_%0d %h: underflow on an undisturbed transmitter", i, value));
  end
endtask

// Counts of the register against what the transmit ports carried since
// reset, idle starts included. Filler carries the skips of its set, so every
// lane of a port counts.
task automatic check_drop_repeat();
  logic [31:0] value;

  reg_read(ADDR_DROP_REPEAT, value);
  $display("drops/repeats seen: down %0d/%0d, up %0d/%0d; DROP_REPEAT %h",
           port_drops[1], port_repeats[1], port_drops[0], port_repeats[0], value);
  if (value[7:0] != port_drops[1] || value[15:8] != port_repeats[1]
      || value[23:16] != port_drops[0] || value[31:24] != port_repeats[0])
    fail_step($sformatf("DROP_REPEAT %h does not match the drops and repeats seen at the transmitters", value));
endtask

// Drift in words of one direction since a time, receive words less transmit words
function automatic real drift_words(input int port, input realtime since);
  realtime receive_period;

  receive_period = clock_period[1 + (port == 0 ? 4 : 0)];
  return ($realtime - since) * (1.0 / receive_period - 1.0 / clock_period[9 + port]);
endfunction

// A set starts one to three words above the low mark and the level moves by
// up to two words, so the first repeat comes after -1 to 5 words of drift and
// the first drop after 15 to 21. Each later one follows 16 words on, and a
// decision waits up to 1.5 words of drift for its skip group.
localparam real DROP_DUE_WORDS   = 15.0 + 6.0 + 1.5;
localparam real REPEAT_DUE_WORDS = -1.0 + 6.0 + 1.5;

task automatic check_drift_count(input int port, input real drift, input int count, input string what);
  real first_low;
  real first_high;
  int  least;
  int  most;

  first_low  = (what == "drops") ? 15.0 : -1.0;
  first_high = (what == "drops") ? DROP_DUE_WORDS : REPEAT_DUE_WORDS;
  least = (drift > first_high) ? int'($floor((drift - first_high) / 16.0)) + 1 : 0;
  most  = (drift > first_low) ? int'($floor((drift - first_low) / 16.0)) + 1 : 0;
  $display("port %s: %0.2f words of drift, %0d %s, %0d to %0d expected",
           port == 0 ? "A" : "B", drift, count, what, least, most);
  if (count < least || count > most)
    fail_step($sformatf("port %s: %0d %s for %0.2f words of drift, expected %0d to %0d",
                       port == 0 ? "A" : "B", count, what, drift, least, most));
endtask

// ============================================================================
// Port watches
// ============================================================================
// Sampled at the rising edge after the checker's sample, so a header seen
// there was launched one period before.
bit         watch_latency      [2] = '{1'b0, 1'b0};
realtime    watch_latency_max  [2] = '{0.0, 0.0};
realtime    watch_latency_sum  [2] = '{0.0, 0.0};
longint     watch_latency_count[2] = '{0, 0};
realtime    watch_first_fed    [2] = '{-1.0, -1.0};
logic [7:0] watch_latency_lanes    = 8'hFF;
bit         watch_set          [2] = '{1'b0, 1'b0};
logic [7:0] watch_set_mask     [2] = '{8'h00, 8'h00};
int         watch_set_count    [2] = '{0, 0};

task automatic clear_latency(input int port);
  watch_latency_max[port]   = 0.0;
  watch_latency_sum[port]   = 0.0;
  watch_latency_count[port] = 0;
  watch_first_fed[port]     = -1.0;
endtask

// Forwarded headers of the port, the first after a sync included, and skip
// codewords left out because a repeat is older than its place
task automatic take_latency(input int port);
  realtime launch;

  launch = $realtime - clock_period[9 + port];
  for (int q = 0; q < 4; q++) begin
    int      j;
    realtime latency;

    j = 4 * port + q;
    if (!watch_latency_lanes[j] || lane_dir[j] !== 1'b1 || !tx_header_now[j] || tx_state[j] != TX_SYNCED)
      continue;
    if (watch_first_fed[port] < 0.0)
      watch_first_fed[port] = launch;
    if (tx_header_type[j] == TYPE_SKIP)
      continue;
    latency = launch - rx_arrival[tx_source[j]][tx_k[j]];
    if (corrupt_now("latency", j))
      latency += 10.0;
    watch_latency_sum[port] += latency;
    watch_latency_count[port]++;
    if (latency > watch_latency_max[port])
      watch_latency_max[port] = latency;
  end
endtask

// Every lane of the set forwards the same codeword at every boundary
task automatic take_set(input int port);
  int reference;
  bit boundary;

  boundary = 1'b0;
  for (int j = 0; j < LANES; j++)
    if (watch_set_mask[port][j] && tx_header_now[j])
      boundary = 1'b1;
  if (!boundary)
    return;
  watch_set_count[port]++;
  reference = -1;
  for (int j = 0; j < LANES; j++) begin
    if (!watch_set_mask[port][j])
      continue;
    if (lane_dir[j] !== 1'b1 || !tx_header_now[j] || tx_state[j] != TX_SYNCED) begin
      fail_now($sformatf("port %s: lane %0d forwards nothing at a boundary of its set (header %b, state %0d)",
                         port == 0 ? "A" : "B", j, tx_header_now[j], tx_state[j]));
      continue;
    end
    if (corrupt_now("setword", j))
      tx_k[j]++;
    if (reference < 0)
      reference = j;
    else if (tx_k[j] != tx_k[reference] || tx_header_seq[j] != tx_header_seq[reference]
             || tx_header_type[j] != tx_header_type[reference])
      fail_now($sformatf("port %s: lane %0d sends codeword %0d (%s seq %0d) while lane %0d sends codeword %0d (%s seq %0d)",
                         port == 0 ? "A" : "B", j, tx_k[j], kind_name(tx_header_type[j]), tx_header_seq[j],
                         reference, tx_k[reference], kind_name(tx_header_type[reference]), tx_header_seq[reference]));
  end
endtask

always @(posedge tx_clk_a) begin
  if (watch_latency[0])
    take_latency(0);
  if (watch_set[0])
    take_set(0);
end

always @(posedge tx_clk_b) begin
  if (watch_latency[1])
    take_latency(1);
  if (watch_set[1])
    take_set(1);
end

task automatic port_edge(input int port);
  if (port == 0)
    @(posedge tx_clk_a);
  else
    @(posedge tx_clk_b);
endtask

// ============================================================================
// Resets
// ============================================================================
task automatic power_on_reset();
  core_rst_n = 1'b0;
  rx_rst_n   = '0;
  tx_rst_n_a = 1'b0;
  tx_rst_n_b = 1'b0;
  hresetn    = 1'b0;
  in_reset   = 1'b1;
  wait_ns(2.0 * core_reset_ns + $urandom_range(20));
  core_rst_n = 1'b1;
  rx_rst_n   = '1;
  tx_rst_n_a = 1'b1;
  tx_rst_n_b = 1'b1;
  hresetn    = 1'b1;
  in_reset   = 1'b0;
  for (int j = 0; j < LANES; j++)
    reset_checker(j);
  sets_enabled = 1'b0;
  own_mode     = '{OWN_LEARN, OWN_LEARN};
  repeat (4)
    @(posedge hclk);
  wait_bridge(2000.0);
  if ($isunknown({lane_dir, lane_state, ahb_hreadyout, ahb_hresp, phy_tx_data}))
    fail_step($sformatf("unknown bits after reset: lane_dir %b, lane_state %b, hreadyout %b, hresp %b",
                       lane_dir, lane_state, ahb_hreadyout, ahb_hresp));
endtask

// One reset input, and the checker's view of a port in transmit reset
task automatic drive_reset(input string which, input bit level);
  case (which)
    "core":  core_rst_n = level;
    "h":     hresetn    = level;
    "tx_a":  tx_rst_n_a = level;
    "tx_b":  tx_rst_n_b = level;
    default: rx_rst_n[which.atoi()] = level;
  endcase
  if (which == "tx_a" || which == "tx_b") begin
    int port;

    port = (which == "tx_a") ? 0 : 1;
    port_quiet[port] = !level;
    if (!level)
      for (int q = 0; q < 4; q++)
        reset_checker(4 * port + q);
    else
      own_mode[port] = sets_enabled ? OWN_FIRST : OWN_LEARN;
  end
  if (which == "core" && level)
    sets_enabled = 1'b0;
endtask

// Released just after a rising edge of hclk, so that the next address phase
// falls in the first hclk cycle after the reset ends
task automatic pulse_reset(input string which, input realtime length);
  drive_reset(which, 1'b0);
  wait_ns(length);
  @(posedge hclk);
  #0.1;
  drive_reset(which, 1'b1);
endtask

// A transfer in the first cycles after hresetn is held, then performed. A
// core register may still answer ERROR until the bridge has recovered, and
// then the write must leave no effect.
task automatic first_cycle_write(input logic [7:0] address, input logic [31:0] value,
                                 input logic [31:0] old_value, input string what);
  logic [31:0] unused;
  logic [31:0] after;
  bit          error;

  ahb_transfer(1'b1, address, value, HSIZE_WORD, unused, error);
  wait_bridge(2000.0);
  reg_read(address, after);
  if (!error && after !== value)
    fail_step($sformatf("%s: write of %h to %h in the first cycle got OKAY but reads back %h",
                       what, value, address, after));
  if (error && after !== old_value)
    fail_step($sformatf("%s: write of %h to %h in the first cycle got ERROR but changed it to %h",
                       what, value, address, after));
endtask

// One access whose address phase falls in the given hclk cycle after a
// minimum bus reset. It is held until the slave runs, 1 or 2 wait states
// and one more for a slow synchronizer, and then performed: ID and BRIDGE
// always answer, and a core register may answer ERROR until the bridge has
// recovered, with no effect. A read must return the value held.
task automatic early_access(input int cycle, input bit write, input logic [7:0] address,
                            input logic [31:0] wdata, input logic [31:0] held);
  logic [31:0] rdata;
  logic [31:0] after;
  bit          error;
  bit          local_register;
  string       what;

  local_register = (address == ADDR_ID || address == ADDR_BRIDGE);
  what = $sformatf("%s of %h in hclk cycle %0d after hresetn", write ? "write" : "read", address, cycle);
  pulse_reset("h", h_reset_ns);
  repeat (cycle - 1)
    @(posedge hclk);
  ahb_transfer(write, address, wdata, HSIZE_WORD, rdata, error);
  if (corrupt_now("early", cycle))
    ahb_waits = 0;
  $display("%s: %s with %0d wait states, data %h", what, error ? "ERROR" : "OKAY", ahb_waits, rdata);
  if (error && local_register)
    fail_step($sformatf("%s: ERROR", what));
  if (!error && (ahb_waits < 1 || ahb_waits > 3))
    fail_step($sformatf("%s: %0d wait states, 1 to 3 expected for a held transfer", what, ahb_waits));
  if (!error && !write && address == ADDR_BRIDGE && rdata[31:1] !== '0)
    fail_step($sformatf("%s: BRIDGE reads %h", what, rdata));
  if (!error && !write && address != ADDR_BRIDGE && rdata !== held)
    fail_step($sformatf("%s: read %h, expected %h", what, rdata, held));
  if (write && !local_register) begin
    wait_bridge(2000.0);
    reg_read(address, after);
    if (!error && after !== wdata)
      fail_step($sformatf("%s: OKAY but reads back %h, expected %h", what, after, wdata));
    if (error && after !== held)
      fail_step($sformatf("%s: ERROR but changed %h to %h", what, held, after));
  end
  wait_bridge(2000.0);
endtask

task automatic first_cycle_read_id(input string what);
  logic [31:0] value;
  bit          error;

  ahb_transfer(1'b0, ADDR_ID, '0, HSIZE_WORD, value, error);
  if (error || value !== ID_VALUE)
    fail_step($sformatf("%s: ID read in the first cycle got %s %h", what, error ? "ERROR" : "OKAY", value));
endtask

// ============================================================================
// Runs
// ============================================================================
task automatic run_workload();
  realtime window;
  real     lane_rate [LANES];
  real     wide_rate;
  real     lane_low;

  // The latency bound holds at the start fill, and a lane that joins the
  // running up set behind it is given a repeat, which adds a codeword. Lane 6
  // receives only after the reversal, so the streams of lanes 4 and 5 are held
  // back until then and the set starts with all three.
  rx_force_off[4] = 1'b1;
  rx_force_off[5] = 1'b1;
  power_on_reset();
  fork
    configure(1'b1);
    begin
      wait (lane_dir[6] === 1'b0);
      rx_force_off[4] = 1'b0;
      rx_force_off[5] = 1'b0;
    end
  join
  wait_synced(TRANSMIT_ASYM, 4000.0, "set start");

  // Measurement window
  for (int j = 0; j < LANES; j++) begin
    tx_forwarded[j]     = 0;
    tx_window_cycles[j] = 0;
  end
  measure_start = $realtime;
  measuring     = 1'b1;
  wait_ns(workload_ns);
  measuring   = 1'b0;
  measure_end = $realtime;
  window      = measure_end - measure_start;

  wide_rate = 0.0;
  lane_low  = 1.0e9;
  for (int j = 0; j < LANES; j++) begin
    lane_rate[j] = (tx_window_cycles[j] == 0) ? 0.0
                   : tx_forwarded[j] * 64.0 / (tx_window_cycles[j] * clock_period[9 + j / 4]);
    if (WIDE_LANES[j]) begin
      wide_rate += lane_rate[j];
      if (lane_rate[j] < lane_low)
        lane_low = lane_rate[j];
    end
  end
  $display("forwarded Gb/s per lane: 0 %0.2f  1 %0.2f  2 %0.2f  7 %0.2f over %0.1f ns",
           lane_rate[0], lane_rate[1], lane_rate[2], lane_rate[7], window);
  if (latency_count == 0) begin
    fail_step("no codeword forwarded in the measurement window");
  end else begin
    $display("latency over %0d codewords: mean %0.2f ns, max %0.2f ns",
             latency_count, latency_sum / latency_count, latency_max);
    if (latency_max > LATENCY_LIMIT)
      fail_step($sformatf("latency %0.2f ns, over the %0.1f ns limit", latency_max, LATENCY_LIMIT));
  end
  $display("FIGURE wide_gbps %0.2f", wide_rate);
  $display("FIGURE lane_gbps %0.2f", lane_low);
  $display("FIGURE latency_ns %0.2f", latency_max);

  // Full rate on every lane, judged as printed
  if (corrupt_now("rate", 0))
    lane_low -= 0.01;
  if (int'(lane_low * 100.0) < 4000)
    fail_step($sformatf("lowest wide lane carries %0.2f Gb/s, 40.00 required", lane_low));
  if (int'(wide_rate * 100.0) < 12000)
    fail_step($sformatf("wide direction carries %0.2f Gb/s, 120.00 required", wide_rate));

  // Without a clock offset no skip is dropped or repeated
  check_drop_repeat();
  for (int port = 0; port < 2; port++)
    if (port_drops[port] != 0 || port_repeats[port] != 0)
      fail_step($sformatf("port %s: %0d drops and %0d repeats with no clock offset",
                         port == 0 ? "A" : "B", port_drops[port], port_repeats[port]));
  check_lane_stats(8'hFF, TRANSMIT_ASYM);
  check_states(TRANSMIT_ASYM, "workload");
  depth_steps();
endtask

task automatic run_symmetric();
  logic [15:0] swapped;

  // Lane 3 locks after lane 2 has started the down set, and joins it after
  // repeats; its partner sends filler meanwhile
  power_on_reset();
  rx_force_off[3] = 1'b1;
  configure(1'b0);
  wait_synced(8'b0100_0011, 4000.0, "set start without lane 3");
  disturb_receiver(8'b1000_0000);
  start_before_group(3, 2, 7);
  rx_skew[3]      = rx_skew[2] + 6;
  rx_force_off[3] = 1'b0;
  settle(8'b1000_0000, 4000.0, "late lane 3 joined");
  if (port_repeats[1] < 1 || port_repeats[1] > 2 || port_drops[1] != 0)
    fail_step($sformatf("down set: %0d repeats and %0d drops for lane 3 joining 6 words behind, expected 1 or 2 repeats",
                       port_repeats[1], port_drops[1]));
  check_join_at_repeat(3, 7);
  wait_ns(600.0);

  // Only XBAR_APPLY puts a staged map in force, so writes of unchanged
  // values with bit 0 set, to START_FILL and CTRL, must leave the sources
  swapped = 16'hB4E1;
  reg_write(ADDR_XBAR_MAP, {16'd0, swapped});
  reg_write(ADDR_START_FILL, START_FILL_MIN);
  reg_write(ADDR_CTRL, 32'h1);
  wait_ns(4 * CW_WORDS * 1.6);
  for (int j = 0; j < LANES; j++)
    if (TRANSMIT_SYM[j] && tx_source[j] != source_of(j, xbar_map))
      fail_step($sformatf("lane %0d forwards lane %0d before XBAR_APPLY, expected lane %0d",
                         j, tx_source[j], source_of(j, xbar_map)));

  // Swap the sources within each set at one codeword boundary
  for (int j = 0; j < LANES; j++)
    if (TRANSMIT_SYM[j])
      tx_source_alt[j] = source_of(j, swapped);
  reg_write(ADDR_XBAR_APPLY, 32'd1);
  reg_expect(ADDR_XBAR_APPLY, 32'hFFFF_FFFF, 32'd0, "XBAR_APPLY reads zero");
  wait_ns(800.0);
  xbar_map = swapped;
  for (int j = 0; j < LANES; j++)
    if (TRANSMIT_SYM[j] && tx_source[j] != source_of(j, swapped))
      fail_step($sformatf("lane %0d still forwards lane %0d after XBAR_APPLY, expected lane %0d",
                         j, tx_source[j], source_of(j, swapped)));
  reg_expect(ADDR_XBAR_MAP, 32'hFFFF, {16'd0, swapped}, "map after apply");
  wait_ns(400.0);
  check_drop_repeat();
  check_lane_stats(8'hFF, TRANSMIT_SYM);

  // A header lost on lane 2 while it runs
  lose_header(2);
  wait_ns(300.0);
  check_drop_repeat();

  // Rejoins held back by CTRL.ENABLE
  join_after_enable(2);
  drops_while_held(3, 2);

  // Lane states and writers of a stopped set
  stop_while_disabled(1);
  stop_by_receivers(0);
  stop_by_receivers(1);
  map_to_transmitter();
  reversal_without_lock();
endtask

// Lane 3 runs a codeword ahead of lane 2, with skip groups every few
// codewords, so targets are often followed by skips
task automatic run_reversal();
  logic [31:0] value;
  realtime     deadline;

  power_on_reset();
  configure(1'b0);
  wait_synced(TRANSMIT_SYM, 4000.0, "set start");
  wait_ns(300.0);

  // Symmetric to asymmetric, lane 2 reset while it drains. Lane 6 may cut
  // the codeword short with filler, never send a word that lane 2 did not
  // receive.
  disturb(8'b0100_0000);
  tx_cut_check[6] = 1'b1;
  reg_write(ADDR_CTRL, 32'h3);
  wait_ns($urandom_range(15));
  pulse_reset("2", rx_reset_ns);
  check_lock_time(6, "reversal to asymmetric");
  wait_config(1'b1, 6000.0, "reversal to asymmetric with lane 2 reset in the drain");
  tx_cut_check[6] = 1'b0;
  set_sources(1'b1);
  wait_synced(TRANSMIT_ASYM, 4000.0, "after reversal to asymmetric");
  tx_disturbed[6] = 1'b0;
  wait_ns(400.0);

  // And back
  disturb(8'b0000_0100);
  reg_write(ADDR_CTRL, 32'h1);
  wait_config(1'b0, 6000.0, "reversal to symmetric");
  set_sources(1'b0);
  wait_synced(TRANSMIT_SYM, 4000.0, "after reversal to symmetric");
  tx_disturbed[2] = 1'b0;
  wait_ns(400.0);
  check_lane_stats(8'b1011_1011, 8'b1000_0011);

  // Lane 2 regains lock after a receive reset, and the request comes before
  // it has joined: joins are held off by ENABLE until the request. Lane 6
  // never forwards lane 2 again, and its release allows own idle codewords.
  disturb_receiver(8'b0100_0000);
  reg_write(ADDR_CTRL, 32'h0);
  tx_no_forward[6] = 1'b1;
  pulse_reset("2", rx_reset_ns);
  deadline = $realtime + 4000.0;
  do
    reg_read(ADDR_STATUS, value);
  while (value[8 + 2] !== 1'b1 && $realtime < deadline);
  if (value[8 + 2] !== 1'b1)
    fail_step($sformatf("STATUS %h: lane 2 without lock 4000 ns after its receive reset", value));
  tx_want_filler[6] = 1'b0;
  reg_write(ADDR_CTRL, 32'h3);
  wait_config(1'b1, 6000.0, "reversal requested before lane 2 joined");
  reg_read(ADDR_STATUS, value);
  if (value[2] !== 1'b0)
    fail_step($sformatf("STATUS %h: FAIL set by a reversal requested before lane 2 joined", value));
  tx_no_forward[6] = 1'b0;
  set_sources(1'b1);
  wait_synced(TRANSMIT_ASYM, 4000.0, "after a reversal requested before lane 2 joined");
  tx_disturbed[6] = 1'b0;
  wait_ns(300.0);

  // And back
  disturb(8'b0000_0100);
  reg_write(ADDR_CTRL, 32'h1);
  wait_config(1'b0, 6000.0, "second reversal to symmetric");
  set_sources(1'b0);
  wait_synced(TRANSMIT_SYM, 4000.0, "after the second reversal to symmetric");
  tx_disturbed[2] = 1'b0;
  wait_ns(300.0);

  // The request comes while lane 2 has no lock, and lane 2 locks
  // during the drain. The reversal completes and lane 2 never joins.
  disturb_receiver(8'b0100_0000);
  rx_garbage[2] = 1'b1;
  wait_ns(300.0);
  tx_no_forward[6]  = 1'b1;
  tx_want_filler[6] = 1'b0;
  reg_write(ADDR_CTRL, 32'h3);
  rx_garbage[2] = 1'b0;
  wait_config(1'b1, 6000.0, "reversal with lane 2 locking during the drain");
  tx_no_forward[6] = 1'b0;
  set_sources(1'b1);
  wait_synced(TRANSMIT_ASYM, 4000.0, "after a reversal requested while lane 2 had no lock");
  tx_disturbed[6] = 1'b0;
  wait_ns(300.0);
  check_drop_repeat();

  // Reversals that drain a set's last running lane
  drain_sweep();
endtask

task automatic run_skew();
  logic [31:0] value;

  power_on_reset();
  configure(1'b1);
  wait_synced(TRANSMIT_ASYM, 6000.0, "set start after idle");
  for (int i = 0; i < LANES; i++) begin
    reg_read(ADDR_OFFSET + 8'(4 * i), value);
    $display("lane %0d: skew %0d words, bit offset %0d, late %0d ns, OFFSET %h",
             i, rx_skew[i], rx_bit_offset[i], rx_late_ns[i], value);
  end
  wait_ns(600.0);
  check_lane_stats(8'hFF, TRANSMIT_ASYM);
  check_drop_repeat();

  // A transmitting lane holds its receive crossing, so a stream sent to it
  // is discarded and gives no lock
  for (int i = 0; i < LANES; i++)
    if (TRANSMIT_ASYM[i]) begin
      rx_follow[i] = 1'b0;
      rx_mode[i]   = RX_STREAM;
    end
  wait_ns(400.0);
  reg_read(ADDR_STATUS, value);
  if ((value[15:8] & TRANSMIT_ASYM) != 8'd0)
    fail_step($sformatf("STATUS %h: a transmitting lane locked on a stream sent to it", value));

  // Settings written in traffic wait for the next set start or join
  settings_in_traffic();

  // Largest start fill with the down set skewed
  skewed_start_fill_max();
  check_drop_repeat();

  // Start fill and skew above the measure's reach, then a lane beyond the
  // limit from power-up
  skewed_fill_starts();
  far_lane_start();
endtask

// A fast receive clock gives drops only and a fast transmit clock repeats
// only. Port A carries the up set and port B the down set.
task automatic run_ppm();
  realtime start;

  power_on_reset();
  configure(1'b1);
  wait_synced(TRANSMIT_ASYM, 4000.0, "set start");
  start = $realtime;

  // Groups of two cut by a lost header, on lane 5 at its second skip and on
  // lane 4, the reference, at its first
  fork
    begin
      while (rx_word[5] / CW_WORDS < lone_until[UP])
        @(posedge hclk);
      cut_skip_group(5, 1);
      wait_ns(3000.0);
      cut_skip_group(4, 0);
    end
  join_none
  wait_ns(ppm_ns);
  check_drop_repeat();
  for (int port = 0; port < 2; port++) begin
    real drift;

    drift = drift_words(port, start);
    if (rx_ppm[port == 0 ? UP : DOWN] > 0.0) begin
      check_drift_count(port, drift, port_drops[port], "drops");
      if (port_repeats[port] != 0)
        fail_step($sformatf("port %s: %0d repeats with a fast receive clock", port == 0 ? "A" : "B", port_repeats[port]));
    end else begin
      check_drift_count(port, -drift, port_repeats[port], "repeats");
      if (port_drops[port] != 0)
        fail_step($sformatf("port %s: %0d drops with a fast transmit clock", port == 0 ? "A" : "B", port_drops[port]));
      if (port_first_repeat[port] < 0.0 || $realtime - port_first_repeat[port] < 200 * CW_WORDS * 1.6)
        fail_step($sformatf("port %s: run ended less than 200 codewords after the first repeat (at %0.1f ns)",
                           port == 0 ? "A" : "B", port_first_repeat[port]));
    end
    check_single_skips(port, start);
  end
  check_lane_stats(8'hFF, TRANSMIT_ASYM);
endtask

// A single skip codeword is never dropped, because a drop needs the second
// one of its group, but it may be repeated. So a drop that falls due among
// single skips is made at the first group of two, and a repeat that falls
// due among them is made at one of them.
task automatic check_single_skips(input int port, input realtime start);
  int      direction;
  int      reference;
  int      first_pair;
  real     drift;
  string   name;

  name       = (port == 0) ? "A" : "B";
  direction  = (port == 0) ? UP : DOWN;
  reference  = (port == 0) ? 4 : 3;
  first_pair = lone_until[direction];
  while (first_pair < CODEWORDS && schedule_type[direction][first_pair] != TYPE_SKIP)
    first_pair++;
  drift = (rx_arrival[reference][first_pair] - start)
          * (1.0 / clock_period[1 + reference] - 1.0 / clock_period[9 + port]);
  $display("port %s: single skips up to codeword %0d, %0.2f words of drift there; first drop at codeword %0d, first repeat at codeword %0d",
           name, first_pair, drift, port_first_drop_k[port], port_first_repeat_k[port]);
  if (drift > DROP_DUE_WORDS && port_first_drop_k[port] != first_pair)
    fail_step($sformatf("port %s: first drop at codeword %0d, expected at the first group of two (codeword %0d) after single skips to %0.2f words of drift",
                       name, port_first_drop_k[port], first_pair, drift));
  if (-drift > REPEAT_DUE_WORDS && (port_first_repeat_k[port] < 0 || port_first_repeat_k[port] >= first_pair))
    fail_step($sformatf("port %s: first repeat at codeword %0d, expected at a single skip before codeword %0d after %0.2f words of drift",
                       name, port_first_repeat_k[port], first_pair, -drift));
endtask

task automatic run_lockloss();
  logic [31:0] value;
  realtime     deadline;

  power_on_reset();
  configure(1'b1);
  wait_synced(TRANSMIT_ASYM, 4000.0, "set start");
  wait_ns(300.0);

  // Lane 4 rejoins with CTRL.OFFSET_MANUAL set while the reader trails it by
  // lane 5's 24 words, and every codeword of the set is compared afterwards
  manual_rejoin(4);
  compare_up_set(8'b0000_0001, 100, "up set after lane 4 rejoined with OFFSET_MANUAL");
  wait_ns(300.0);

  // Lane 4 loses one header with CTRL.OFFSET_MANUAL set, lane 5 still 24
  // words behind it
  manual_lost_header(4);
  wait_ns(300.0);

  // Lane 4 loses lock on garbage, then rejoins
  disturb_receiver(8'b0000_0001);
  rx_garbage[4] = 1'b1;
  wait_ns(400.0);
  reg_read(ADDR_STATUS, value);
  if (value[8 + 4] !== 1'b0)
    fail_step($sformatf("STATUS %h: lane 4 still locked after 400 ns of garbage", value));
  // Its stream comes back with a word of valid low in each of the first
  // twelve codewords. Four headers 16 valid words apart give lock, so the
  // gaps must not delay it past five codewords and the sync.
  rx_gaps[4]    = 12;
  rx_garbage[4] = 1'b0;
  deadline      = $realtime + rx_late_ns[4] + 6 * CW_WORDS * 1.6 + 60.0;
  do
    reg_read(ADDR_STATUS, value);
  while (value[8 + 4] !== 1'b1 && $realtime < deadline);
  if (value[8 + 4] !== 1'b1)
    fail_step($sformatf("STATUS %h: lane 4 not locked %0.0f ns after its stream came back with gaps in twelve codewords",
                       value, $realtime - deadline + rx_late_ns[4] + 6 * CW_WORDS * 1.6 + 60.0));
  settle(8'b0000_0001, 4000.0, "lane 4 rejoin");
  reg_read(ADDR_LANE_STAT + 8'(4 * 4), value);
  if (value[7:0] < 4)
    fail_step($sformatf("LANE_STAT_4 %h: fewer than four bad codewords counted for the lock loss", value));
  wait_ns(300.0);

  // Lane 5 loses one word and keeps lock
  disturb_receiver(8'b0000_0010);
  rx_slip[5] = 1'b1;
  wait_ns(300.0);
  reg_read(ADDR_STATUS, value);
  if (value[8 + 5] !== 1'b1)
    fail_step($sformatf("STATUS %h: lane 5 lost lock on a slipped word", value));
  settle(8'b0000_0010, 4000.0, "lane 5 after a slipped word");
  reg_read(ADDR_LANE_STAT + 8'(4 * 5), value);
  if (value[7:0] != 1)
    fail_step($sformatf("LANE_STAT_5 %h: a slipped word must count one bad codeword", value));
  if (value[15:8] == 0)
    fail_step($sformatf("LANE_STAT_5 %h: no alignment error counted for the slipped word", value));
  wait_ns(300.0);

  // Counters clear on any write
  reg_write(ADDR_LANE_STAT + 8'(4 * 5), 32'h0);
  reg_expect(ADDR_LANE_STAT + 8'(4 * 5), 32'h0000_FFFF, 32'h0, "LANE_STAT_5 after a write");

  // Four slipped words with good codewords between them are not four bad
  // codewords in a row, so lane 5 keeps lock throughout
  disturb_receiver(8'b0000_0010);
  for (int slip = 0; slip < 4; slip++) begin
    rx_slip[5] = 1'b1;
    deadline   = $realtime + 3 * CW_WORDS * 1.6;
    do begin
      reg_read(ADDR_STATUS, value);
      if (value[8 + 5] !== 1'b1)
        fail_step($sformatf("STATUS %h: lane 5 lost lock after slipped word %0d with good codewords between", value, slip + 1));
    end while ($realtime < deadline && value[8 + 5] === 1'b1);
    settle(8'b0000_0010, 4000.0, $sformatf("lane 5 after slipped word %0d", slip + 1));
    disturb_receiver(8'b0000_0010);
  end
  settle(8'b0000_0010, 4000.0, "lane 5 after four slipped words");
  reg_expect(ADDR_LANE_STAT + 8'(4 * 5), 32'h0001_00FF, 32'h0001_0004, "LANE_STAT_5 after four slipped words");

  // One word of valid low on locked lane 6, where its next header is due,
  // is no bad codeword
  rx_gaps[6] = 1;
  wait_ns(200.0);
  check_lane_stats(8'b1100_1111, 8'b1000_0100);

  // Lane 5 has counted five bad codewords. A receive reset clears the
  // framer's count, and no bad codeword comes while it relocks, so the
  // cleared counter stays at zero.
  disturb_receiver(8'b0000_0010);
  reg_write(ADDR_LANE_STAT + 8'(4 * 5), 32'h0);
  pulse_reset("5", rx_reset_ns);
  wait_dropped(8'b0000_0010);
  settle(8'b0000_0010, 4000.0, "lane 5 after its receive reset");
  reg_expect(ADDR_LANE_STAT + 8'(4 * 5), 32'h0000_00FF, 32'h0, "LANE_STAT_5 bad codewords after a receive reset");

  // Bad codewords on every receiving lane while the sets run
  count_bad_codewords(~TRANSMIT_ASYM, "asymmetric sets running");
  lose_three_words(3);

  // Lane 4 loses the header of the first skip codeword of a group. At the
  // least START_FILL a lane's last two words still count in the level tested
  // at the boundary where it leaves, which keeps it at the low mark, so the
  // up set first restarts two words deeper.
  reg_write(ADDR_START_FILL, 32'd5);
  tx_reset_at_word(0, 3, -1);
  leave_at_skip(4, 5);

  // Lane 5, the latest lane, leaves in the cycle in which its lost header is
  // flagged, with the set waiting for it at a fill of zero
  lost_at_empty_boundary(5);

  // Lane 4 reset inside a transmit reset of port A
  rx_reset_in_tx_reset(4);
endtask

// Four words lost on lane 5 exactly three codewords apart, with no wait for
// the lane to rejoin between them. Each costs one bad codeword between good
// ones, so the lane keeps lock. A group starts at each word of the codeword
// in turn, because whether a lost word takes a header with it depends on
// its place and the lane's bit offset.
localparam int SLIP_GROUPS = 16;

task automatic slip_group(input int place);
  logic [31:0] value;
  bit          slipping;

  disturb_receiver(8'b0000_0010);
  slipping = 1'b1;
  fork
    begin
      do
        @(posedge rx_clk[5]);
      while (rx_word[5] % CW_WORDS != place);
      for (int slip = 0; slip < 4; slip++) begin
        if (slip > 0) begin
          repeat (3 * CW_WORDS - 1)
            @(negedge rx_clk[5]);
          @(posedge rx_clk[5]);
        end
        rx_slip[5] = 1'b1;
        wait (rx_slip[5] == 1'b0);
      end
      repeat (2 * CW_WORDS)
        @(negedge rx_clk[5]);
      slipping = 1'b0;
    end
    while (slipping) begin
      reg_read(ADDR_STATUS, value);
      if (value[8 + 5] !== 1'b1) begin
        fail_step($sformatf("STATUS %h: lane 5 lost lock with slipped words three codewords apart, first at word %0d",
                           value, place));
        wait (!slipping);
      end
    end
  join
  reg_read(ADDR_LANE_STAT + 8'(4 * 5), value);
  if (value[7:0] != 4 || value[16] !== 1'b1 || value[15:8] == 0)
    fail_step($sformatf("LANE_STAT_5 %h after four slipped words from word %0d: 4 bad codewords, alignment errors and lock expected",
                       value, place));
  reg_write(ADDR_LANE_STAT + 8'(4 * 5), 32'h0);
endtask

// Once a lane has rejoined, every codeword of the up set is compared for a
// number of codewords, with no skip repeated and no drop beyond the join
// repeats before it
task automatic compare_up_set(input logic [7:0] partners, input int codewords, input string what);
  int      drops_before;
  int      repeats_before;
  realtime deadline;

  settle(partners, 4000.0, what);
  drops_before    = port_unpaid_drops[0];
  repeats_before  = port_repeats[0];
  watch_set_mask  = '{8'b0000_0111, 8'h00};
  watch_set_count = '{0, 0};
  watch_set       = '{1'b1, 1'b0};
  deadline        = $realtime + (codewords + 20) * CW_WORDS * 1.6;
  while (watch_set_count[0] < codewords && $realtime < deadline)
    @(posedge hclk);
  watch_set = '{1'b0, 1'b0};
  if (watch_set_count[0] < codewords)
    fail_step($sformatf("%s: %0d codewords of the up set compared, %0d expected", what, watch_set_count[0], codewords));
  if (port_unpaid_drops[0] != drops_before || port_repeats[0] != repeats_before)
    fail_step($sformatf("%s: %0d drops beyond the join repeats before them and %0d repeats with no clock offset", what,
                       port_unpaid_drops[0] - drops_before, port_repeats[0] - repeats_before));
endtask

task automatic run_slip_repeat();
  power_on_reset();
  configure(1'b1);
  wait_synced(TRANSMIT_ASYM, 4000.0, "set start");
  wait_ns(300.0);
  reg_write(ADDR_LANE_STAT + 8'(4 * 5), 32'h0);

  for (int group = 0; group < SLIP_GROUPS; group++) begin
    slip_group(group);
    compare_up_set(8'b0000_0010, (group == SLIP_GROUPS - 1) ? 200 : 24,
                   $sformatf("up set after four slipped words from word %0d", group));
  end
  $display("up set: %0d groups of four slipped words on lane 5", SLIP_GROUPS);
  check_drop_repeat();
  check_lane_stats(8'b1101_1111, TRANSMIT_ASYM);
  check_states(TRANSMIT_ASYM, "after the slipped words");
endtask

task automatic run_ahb();
  logic [31:0] value;
  logic [7:0]  unmapped [8] = '{8'h08, 8'h0C, 8'h2C, 8'h30, 8'h3C, 8'h84, 8'hA0, 8'hFC};
  realtime     deadline;

  power_on_reset();

  // Identity and reset values
  reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
  reg_expect(ADDR_BRIDGE, 32'hFFFF_FFFF, 32'h1, "BRIDGE after reset");
  reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset");
  reg_expect(ADDR_START_FILL, 32'hFFFF_FFFF, 32'd3, "START_FILL reset");
  reg_expect(ADDR_CREDITS, 32'hFFFF_FFFF, CREDITS_LOWEST, "CREDITS reset, 11 or the depth if smaller");
  reg_expect(ADDR_LOCK_TIMEOUT, 32'hFFFF_FFFF, 32'd1024, "LOCK_TIMEOUT reset");
  reg_expect(ADDR_XBAR_MAP, 32'hFFFF_FFFF, 32'hE4E4, "XBAR_MAP reset");
  reg_expect(ADDR_XBAR_APPLY, 32'hFFFF_FFFF, 32'h0, "XBAR_APPLY reads zero");
  reg_expect(ADDR_DROP_REPEAT, 32'hFFFF_FFFF, 32'h0, "DROP_REPEAT reset");
  for (int i = 0; i < LANES; i++)
    reg_expect(ADDR_OFFSET + 8'(4 * i), 32'hFFFF_FFFF, 32'h0, "OFFSET reset");
  deadline = $realtime + 2000.0;
  do
    reg_read(ADDR_STATUS, value);
  while ((value & 32'hFFFF_00FF) != 32'h00C3_0000 && $realtime < deadline);
  if ((value & 32'hFFFF_00FF) != 32'h00C3_0000)
    fail_step($sformatf("STATUS %h after reset, expected 00C3_0000 apart from the lock bits", value));

  // No set may start, so every lane trains: receivers hunt or wait and
  // transmitters send their own idle codewords
  for (int i = 0; i < LANES; i++) begin
    reg_read(ADDR_LANE_STAT + 8'(4 * i), value);
    if (lane_state[2 * i +: 2] !== STATE_TRAIN || value[21:20] !== STATE_TRAIN)
      fail_step($sformatf("lane %0d in state %0d at lane_state and %0d in LANE_STAT with no set enabled, expected TRAIN",
                         i, lane_state[2 * i +: 2], value[21:20]));
  end

  // Read-write registers, their clamps and unused bits
  reg_write(ADDR_START_FILL, 32'hFFFF_FFF1);
  reg_expect(ADDR_START_FILL, 32'hFFFF_FFFF, 32'd17, "START_FILL 17, upper bits dropped");
  reg_write(ADDR_START_FILL, 32'd1);
  reg_expect(ADDR_START_FILL, 32'hFFFF_FFFF, 32'd3, "START_FILL below 3");
  reg_write(ADDR_START_FILL, 32'd31);
  reg_expect(ADDR_START_FILL, 32'hFFFF_FFFF, 32'd31, "START_FILL 31");
  check_credit_clamp();
  reg_write(ADDR_LOCK_TIMEOUT, 32'hFFFF_ABCD);
  reg_expect(ADDR_LOCK_TIMEOUT, 32'hFFFF_FFFF, 32'hABCD, "LOCK_TIMEOUT");
  reg_write(ADDR_XBAR_MAP, 32'hFFFF_1B4E);
  reg_expect(ADDR_XBAR_MAP, 32'hFFFF_FFFF, 32'h1B4E, "XBAR_MAP");
  reg_write(ADDR_CTRL, 32'hFFFF_FFF8);
  reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL unused bits");
  check_offset_fields();

  // Writes to read-only registers are ignored with OKAY
  reg_write(ADDR_ID, 32'h0);
  reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
  reg_write(ADDR_BRIDGE, 32'h0);
  reg_expect(ADDR_BRIDGE, 32'hFFFF_FFFF, 32'h1, "BRIDGE after a write");
  reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
  reg_expect(ADDR_STATUS, 32'hFFFF_00FF, 32'h00C3_0000, "STATUS after a write");

  // Transfers that are not accesses, and SEQ as a single access
  ahb_no_transfer(HTRANS_IDLE);
  ahb_no_transfer(HTRANS_BUSY);
  reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after IDLE and BUSY");
  ahb_trans_kind = HTRANS_SEQ;
  reg_write(ADDR_LOCK_TIMEOUT, 32'h0000_0777);
  reg_expect(ADDR_LOCK_TIMEOUT, 32'hFFFF_FFFF, 32'h0777, "LOCK_TIMEOUT by SEQ transfers");
  ahb_trans_kind = HTRANS_NONSEQ;

  // ERROR cases: unmapped addresses and sizes other than a word
  foreach (unmapped[n]) begin
    reg_expect_error(1'b0, unmapped[n], HSIZE_WORD, "read of an unmapped address");
    reg_expect_error(1'b1, unmapped[n], HSIZE_WORD, "write to an unmapped address");
  end
  reg_expect_error(1'b1, ADDR_LOCK_TIMEOUT, HSIZE_BYTE, "byte write");
  reg_expect_error(1'b1, ADDR_LOCK_TIMEOUT, HSIZE_HALF, "halfword write");
  reg_expect_error(1'b0, ADDR_LOCK_TIMEOUT, HSIZE_BYTE, "byte read");
  reg_expect_error(1'b0, ADDR_ID, HSIZE_HALF, "halfword read");
  reg_expect(ADDR_LOCK_TIMEOUT, 32'hFFFF_FFFF, 32'h0777, "LOCK_TIMEOUT after refused writes");

  // Core registers while core is in reset, and in the first cycle after
  core_rst_n = 1'b0;
  repeat (4)
    @(posedge hclk);
  reg_expect(ADDR_BRIDGE, 32'h1, 32'h0, "BRIDGE 4 hclk cycles into core reset");
  reg_expect_error(1'b0, ADDR_CTRL, HSIZE_WORD, "core read during core reset");
  reg_expect_error(1'b1, ADDR_START_FILL, HSIZE_WORD, "core write during core reset");
  reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID during core reset");
  wait_ns(core_reset_ns);
  @(posedge hclk);
  #0.1;
  core_rst_n = 1'b1;
  reg_expect_error(1'b0, ADDR_START_FILL, HSIZE_WORD, "core read in the first cycle after core reset");
  repeat (6)
    @(posedge hclk);
  reg_expect(ADDR_BRIDGE, 32'h1, 32'h1, "BRIDGE 8 hclk cycles after core reset");
  reg_expect(ADDR_LOCK_TIMEOUT, 32'hFFFF_FFFF, 32'd1024, "LOCK_TIMEOUT after core reset");
  reg_expect(ADDR_XBAR_MAP, 32'hFFFF_FFFF, 32'hE4E4, "XBAR_MAP after core reset");

  // Bus reset alone keeps the core registers, and holds an early transfer
  reg_write(ADDR_XBAR_MAP, 32'h0000_4EB1);
  pulse_reset("h", h_reset_ns);
  first_cycle_read_id("hresetn");
  pulse_reset("h", h_reset_ns);
  first_cycle_write(ADDR_LOCK_TIMEOUT, 32'h0000_1234, 32'd1024, "hresetn");
  reg_expect(ADDR_XBAR_MAP, 32'hFFFF_FFFF, 32'h4EB1, "XBAR_MAP kept over hresetn");
  reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after hresetn");

  // Each kind of access with its address phase in the first and in the
  // second hclk cycle after a minimum bus reset
  for (int cycle = 1; cycle <= 2; cycle++) begin
    logic [31:0] held;

    early_access(cycle, 1'b0, ADDR_ID, '0, ID_VALUE);
    early_access(cycle, 1'b0, ADDR_BRIDGE, '0, '0);
    reg_read(ADDR_LOCK_TIMEOUT, held);
    early_access(cycle, 1'b1, ADDR_LOCK_TIMEOUT, 32'(16'h5A00 + cycle), held);
    reg_read(ADDR_LOCK_TIMEOUT, held);
    early_access(cycle, 1'b0, ADDR_LOCK_TIMEOUT, '0, held);
    early_access(cycle, 1'b0, ADDR_XBAR_MAP, '0, 32'h0000_4EB1);
  end
  reg_expect(ADDR_XBAR_MAP, 32'hFFFF_FFFF, 32'h4EB1, "XBAR_MAP kept over the early accesses");

  // Accesses are performed during datapath resets
  fork
    pulse_reset("tx_b", 200.0);
    pulse_reset("3", 200.0);
    begin
      wait_ns(20.0);
      reg_write(ADDR_LOCK_TIMEOUT, 32'h0000_0042);
      reg_expect(ADDR_LOCK_TIMEOUT, 32'hFFFF_FFFF, 32'h0042, "LOCK_TIMEOUT during rx and tx resets");
    end
  join
  reg_read(ADDR_LANE_STAT + 8'd12, value);

  // Bad codewords on every receiving lane, with no set running
  count_bad_codewords(~TRANSMIT_SYM, "symmetric lanes, no set running");

  // Sets enabled with no partner sending
  enable_with_silent_partners();
endtask

task automatic leave_skip_off();
  tx_leave_skip = '{default: 1'b0};
  tx_leave_due  = '{default: 1'b0};
endtask

// Each reset alone in mid-traffic, with a transfer in its first cycle after
task automatic run_reset_alone();
  logic [31:0] value;

  power_on_reset();
  configure(1'b1);
  wait_synced(TRANSMIT_ASYM, 4000.0, "set start");
  check_apply_filler();
  wait_ns(200.0 + $urandom_range(100));

  // Bus: traffic runs on untouched
  pulse_reset("h", h_reset_ns + $urandom_range(20));
  first_cycle_write(ADDR_LOCK_TIMEOUT, 32'd77, 32'd1024, "hresetn in traffic");
  reg_expect(ADDR_CTRL, 32'h7, 32'h3, "CTRL kept over hresetn");
  wait_ns(200.0);

  // Each receiver, and one transmitter whose receive side is unused
  foreach (rx_rst_n[i]) begin
    logic [7:0] affected;

    if (TRANSMIT_ASYM[i] && i != 0)
      continue;
    affected = '0;
    for (int j = 0; j < LANES; j++)
      if (TRANSMIT_ASYM[j] && tx_source[j] == i)
        affected[j] = 1'b1;
    disturb_receiver(affected);
    // Lane 3 is the down set's only lane, so the set stops with it
    for (int j = 0; j < LANES; j++)
      tx_leave_skip[j] = affected[j] && i == 3;
    rx_reset_at_word(i, 2, rx_reset_ns + $urandom_range(10), affected);

    // Four headers are needed after the release, so the first access still
    // sees the lane without lock
    reg_read(ADDR_LANE_STAT + 8'(4 * i), value);
    if (value[16] !== 1'b0)
      fail_step($sformatf("LANE_STAT_%0d %h: locked in the first access after its receive reset", i, value));
    wait_dropped(affected);
    settle(affected, 4000.0, $sformatf("rejoin after rx_rst_n[%0d]", i));
    leave_skip_off();
    clear_stale(affected);
    wait_ns(150.0 + $urandom_range(100));
  end

  // Each transmit port
  disturb(8'b0000_0111);
  pulse_reset("tx_a", tx_reset_ns + $urandom_range(10));
  reg_read(ADDR_STATUS, value);
  settle(8'b0000_0111, 4000.0, "port A after tx_rst_n_a");
  wait_ns(200.0);
  disturb(8'b1000_0000);
  pulse_reset("tx_b", tx_reset_ns + $urandom_range(10));
  reg_read(ADDR_STATUS, value);
  settle(8'b1000_0000, 4000.0, "port B after tx_rst_n_b");
  wait_ns(200.0);

  // Core: everything restarts and is set up again. Lanes 0, 1 and 7
  // transmit in both configurations, and their sets stop with the reset.
  disturb(8'hFF);
  tx_leave_skip = '{0: 1'b1, 1: 1'b1, 7: 1'b1, default: 1'b0};
  pulse_reset("core", core_reset_ns + $urandom_range(20));
  reg_expect_error(1'b0, ADDR_CTRL, HSIZE_WORD, "core read in the first cycle after core reset");
  wait_bridge(2000.0);
  reg_expect(ADDR_CTRL, 32'h7, 32'h0, "CTRL after core reset");
  configure(1'b1);
  leave_skip_off();
  settle(TRANSMIT_ASYM, 4000.0, "sets after core reset");
  wait_ns(300.0);
  check_states(TRANSMIT_ASYM, "sets after core reset");
  core_reset_directions();

  // Credits at their floor after a port reset, and an underflow
  credits_floor_restart();
  underflow_on_pause();
endtask

// Minimum lengths, alone and together, and resets in each cycle of a
// register transfer
task automatic run_reset_min();
  power_on_reset();

  // Core reset in each core cycle of a write crossing into core. An access
  // in flight when the reset comes gets ERROR, unless it ends before the
  // reset can be seen in hclk (4 cycles).
  for (int step = 0; step < 24; step++) begin
    logic [31:0] unused;
    bit          error;
    realtime     reset_time;
    realtime     done_time;

    fork
      begin
        ahb_transfer(1'b1, ADDR_LOCK_TIMEOUT, 32'(100 + step), HSIZE_WORD, unused, error);
        done_time = $realtime;
      end
      begin
        @(posedge hclk);
        wait_ns(0.1 + step * clock_period[0]);
        core_rst_n = 1'b0;
        reset_time = $realtime;
        wait_ns(core_reset_ns);
        core_rst_n = 1'b1;
      end
    join
    if (!error && done_time > reset_time + 4 * clock_period[11])
      fail_step($sformatf("write in flight when core reset came (step %0d) got OKAY %0.1f ns after the reset, %0d wait states",
                         step, done_time - reset_time, ahb_waits));
    wait_bridge(2000.0);
    reg_expect(ADDR_LOCK_TIMEOUT, 32'hFFFF, 32'd1024, $sformatf("LOCK_TIMEOUT after core reset at step %0d", step));
    reg_write(ADDR_LOCK_TIMEOUT, 32'(200 + step));
    reg_expect(ADDR_LOCK_TIMEOUT, 32'hFFFF, 32'(200 + step), $sformatf("write after core reset at step %0d", step));
  end

  // Bus reset in each hclk cycle of a write crossing into core. The access
  // is abandoned, and the next one is answered for itself alone.
  for (int step = 0; step < 6; step++) begin
    logic [31:0] unused;
    bit          error;

    fork
      ahb_transfer(1'b1, ADDR_LOCK_TIMEOUT, 32'(300 + step), HSIZE_WORD, unused, error);
      begin
        @(posedge hclk);
        repeat (step)
          @(posedge hclk);
        #0.1;
        hresetn = 1'b0;
        wait_ns(h_reset_ns);
        @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
      end
    join
    first_cycle_read_id($sformatf("hresetn at step %0d", step));
    wait_bridge(2000.0);
    reg_write(ADDR_LOCK_TIMEOUT, 32'(400 + step));
    reg_expect(ADDR_LOCK_TIMEOUT, 32'hFFFF, 32'(400 + step), $sformatf("write after hresetn at step %0d", step));
  end

  // Datapath resets at their minimum, in traffic
  configure(1'b1);
  wait_synced(TRANSMIT_ASYM, 4000.0, "set start");
  for (int step = 0; step < 3; step++) begin
    disturb_receiver(8'b0000_0001);
    rx_reset_at_word(4, 1 + step, rx_reset_ns, 8'b0000_0001);
    wait_dropped(8'b0000_0001);
    settle(8'b0000_0001, 4000.0, $sformatf("rejoin after a minimum rx_rst_n[4], step %0d", step));
    clear_stale(8'b0000_0001);
    wait_ns(50.0 + $urandom_range(30));
    disturb(8'b0000_0111);
    pulse_reset("tx_a", tx_reset_ns);
    settle(8'b0000_0111, 4000.0, $sformatf("port A after a minimum tx_rst_n_a, step %0d", step));
    wait_ns(50.0 + $urandom_range(30));
  end
  disturb(8'hFF);
  pulse_reset("core", core_reset_ns);
  wait_bridge(2000.0);
  configure(1'b1);
  settle(TRANSMIT_ASYM, 4000.0, "sets after a minimum core reset");
  wait_ns(200.0);

  // All resets together at the longest minimum, from a random point of
  // traffic, a reversal and a bus access
  disturb(8'hFF);
  fork
    reg_write(ADDR_CTRL, 32'h1);
    begin
      realtime longest;

      wait_ns(10.0 + $urandom_range(400));
      in_reset   = 1'b1;
      core_rst_n = 1'b0;
      rx_rst_n   = '0;
      tx_rst_n_a = 1'b0;
      tx_rst_n_b = 1'b0;
      hresetn    = 1'b0;
      longest    = core_reset_ns > h_reset_ns ? core_reset_ns : h_reset_ns;
      wait_ns(longest);
      fork
        begin wait_ns($urandom_range(20)); core_rst_n = 1'b1; end
        begin wait_ns($urandom_range(20)); rx_rst_n   = '1;   end
        begin wait_ns($urandom_range(20)); tx_rst_n_a = 1'b1; end
        begin wait_ns($urandom_range(20)); tx_rst_n_b = 1'b1; end
        begin wait_ns($urandom_range(20)); hresetn    = 1'b1; end
      join
      for (int j = 0; j < LANES; j++)
        reset_checker(j);
      sets_enabled = 1'b0;
      own_mode     = '{OWN_LEARN, OWN_LEARN};
      in_reset     = 1'b0;
    end
  join
  wait (in_reset == 1'b0);
  wait_bridge(2000.0);
  reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after all resets");
  reg_expect(ADDR_XBAR_MAP, 32'hFFFF_FFFF, 32'hE4E4, "XBAR_MAP after all resets");
  reg_expect(ADDR_START_FILL, 32'hFFFF_FFFF, 32'd3, "START_FILL after all resets");
  configure(1'b1);
  settle(TRANSMIT_ASYM, 4000.0, "sets after all resets");
  wait_ns(400.0);

  // Repeated core restarts against the skip spacing
  core_restarts_spacing();
endtask

// Each port's transmit reset alone in traffic, held for exactly its minimum
// length and released at a random phase. The set that feeds the port stops
// and starts again as at any set start, within 12 codewords of the release
// for lanes without skew and one skip group in the measure, and the other
// set runs on. A codeword sent before the reset is never sent again. Each
// port is then reset at every word of its codeword phase, again at word 14
// in each fifth of the core_clk cycle, and at a skip group.
localparam int      TX_RESET_ROUNDS = 3;
localparam int      TX_WINDOW_WORDS = 100 * CW_WORDS;
localparam realtime TX_REFEED_LIMIT = 12 * CW_WORDS * 1.6;

task automatic run_tx_reset();
  realtime latency_worst [2] = '{0.0, 0.0};
  realtime refeed_worst  [2] = '{0.0, 0.0};
  int      first_worst   [2] = '{0, 0};
  real     rate_low      [2] = '{1.0e9, 1.0e9};
  int      drops_before  [2];
  int      repeats_before[2];

  power_on_reset();
  configure(1'b1);
  wait_synced(TRANSMIT_ASYM, 4000.0, "set start");

  // A lane that joins after the first start is given repeats, so repeats
  // count from the first reset on, and drops beyond the join repeats before
  // them
  drops_before   = port_unpaid_drops;
  repeats_before = port_repeats;

  for (int round = 0; round < TX_RESET_ROUNDS; round++)
    for (int port = 0; port < 2; port++) begin
      string       which;
      string       name;
      logic [7:0]  lanes;
      logic [7:0]  receivers;
      int          last_k [LANES];
      realtime     release_time;
      realtime     period;
      realtime     first_header;
      realtime     refeed;
      int          first_cycles;
      int          first_lane;
      bit          manual;
      logic [3:0]  programmed [LANES];
      logic [3:0]  offset;
      logic [31:0] control;
      logic [31:0] value;

      which     = (port == 0) ? "tx_a" : "tx_b";
      name      = (port == 0) ? "port A" : "port B";
      lanes     = TRANSMIT_ASYM & ((port == 0) ? 8'h0F : 8'hF0);
      receivers = ~TRANSMIT_ASYM & ((port == 0) ? 8'hF0 : 8'h0F);
      period    = clock_period[9 + port];

      // The last round restarts the down set with CTRL.OFFSET_MANUAL set, on
      // the offset in force while it runs. The up set is restarted in the
      // same way after reversals at the end of the run.
      manual = (round == TX_RESET_ROUNDS - 1) && (port == 1);
      if (manual) begin
        for (int i = 0; i < LANES; i++)
          if (receivers[i]) begin
            read_offset_running(i, $sformatf("before the transmit reset of %s", name), programmed[i]);
            reg_write(ADDR_OFFSET + 8'(4 * i), 32'(programmed[i]));
          end
        reg_read(ADDR_CTRL, control);
        reg_write(ADDR_CTRL, control | 32'h4);
      end
      for (int j = 0; j < LANES; j++)
        if (lanes[j])
          reg_write(ADDR_LANE_STAT + 8'(4 * j), 32'h0);
      wait_ns(200.0 + $urandom_range(25599) / 1000.0);

      // Reset of exactly the minimum length
      disturb(lanes);
      for (int j = 0; j < LANES; j++)
        last_k[j] = (tx_state[j] == TX_SYNCED) ? tx_k[j] : tx_last_k[j];
      drive_reset(which, 1'b0);
      for (int j = 0; j < LANES; j++)
        if (lanes[j])
          tx_last_k[j] = last_k[j];
      wait_ns(tx_reset_ns);
      drive_reset(which, 1'b1);
      release_time = $realtime;
      clear_latency(port);
      watch_latency[port] = 1'b1;

      // The set is stopped, and its receivers train until it starts again
      fork
        begin
          logic [31:0] status;

          reg_read(ADDR_STATUS, status);
          if (corrupt_now("stopped", port))
            status[4 - port] = 1'b1;
          if (status[4 - port] !== 1'b0)
            fail_step($sformatf("STATUS %h just after the transmit reset of %s: its set still runs", status, name));
          for (int i = 0; i < LANES; i++)
            if (receivers[i] && lane_state[2 * i +: 2] !== STATE_TRAIN)
              fail_step($sformatf("lane %0d in state %0d %0.1f ns after the transmit reset of %s, expected TRAIN",
                                 i, lane_state[2 * i +: 2], $realtime - release_time, name));
        end
      join_none

      // First header of the port's own codewords, then the first forwarded one
      first_header = -1.0;
      while (first_header < 0.0 && $realtime < release_time + 400.0) begin
        port_edge(port);
        for (int j = 0; j < LANES; j++)
          if (lanes[j] && tx_framed[j] && first_header < 0.0)
            first_header = $realtime - period;
      end
      if (first_header < 0.0) begin
        fail_step($sformatf("%s: no header 400 ns after the transmit reset ended", name));
        first_cycles = 999;
      end else begin
        first_cycles = int'($ceil((first_header - release_time) / period - 0.001));
      end
      settle(lanes, 4000.0, $sformatf("%s after a minimum transmit reset, round %0d", name, round));
      refeed = watch_first_fed[port] - release_time;

      // Latency and rate from the first forwarded codeword on
      for (int j = 0; j < LANES; j++) begin
        tx_forwarded[j]     = 0;
        tx_window_cycles[j] = 0;
      end
      measuring = 1'b1;
      repeat (TX_WINDOW_WORDS)
        port_edge(port);
      measuring           = 1'b0;
      watch_latency[port] = 1'b0;

      $display("%s round %0d: released at %0.3f ns, first header after %0d cycles, fed again after %0.1f ns, latency mean %0.2f ns max %0.2f ns over %0d codewords",
               name, round, release_time, first_cycles, refeed,
               watch_latency_count[port] == 0 ? 0.0 : watch_latency_sum[port] / watch_latency_count[port],
               watch_latency_max[port], watch_latency_count[port]);
      if (watch_latency_count[port] == 0)
        fail_step($sformatf("%s: no codeword forwarded after the transmit reset", name));
      if (refeed > TX_REFEED_LIMIT)
        fail_step($sformatf("%s: first codeword forwarded %0.1f ns after the transmit reset ended, %0.1f ns allowed",
                           name, refeed, TX_REFEED_LIMIT));
      if (watch_latency_max[port] > LATENCY_LIMIT)
        fail_step($sformatf("%s: latency %0.2f ns after a minimum transmit reset, over the %0.1f ns limit",
                           name, watch_latency_max[port], LATENCY_LIMIT));
      if (watch_latency_max[port] > latency_worst[port])
        latency_worst[port] = watch_latency_max[port];
      if (refeed > refeed_worst[port])
        refeed_worst[port] = refeed;
      if (first_cycles > first_worst[port])
        first_worst[port] = first_cycles;
      for (int j = 0; j < LANES; j++) begin
        real rate;

        if (!lanes[j])
          continue;
        rate = (tx_window_cycles[j] == 0) ? 0.0 : tx_forwarded[j] * 64.0 / (tx_window_cycles[j] * period);
        if (rate < rate_low[port])
          rate_low[port] = rate;
        if (int'(rate * 100.0) < 4000)
          fail_step($sformatf("lane %0d: %0.2f Gb/s after the transmit reset of %s, below 40", j, rate, name));
        reg_read(ADDR_LANE_STAT + 8'(4 * j), value);
        if (value[18] !== 1'b0)
          fail_step($sformatf("LANE_STAT_%0d %h: underflow counted from before the minimum transmit reset of %s to the end of its window",
                             j, value, name));
      end

      // Offsets in force after a manual start, OFFSET_k less OFFSET of the
      // set's first lane
      if (manual) begin
        first_lane = -1;
        for (int i = LANES - 1; i >= 0; i--)
          if (receivers[i])
            first_lane = i;
        for (int i = 0; i < LANES; i++) begin
          if (!receivers[i])
            continue;
          read_offset_running(i, $sformatf("after the restart of %s with OFFSET_MANUAL", name), offset);
          if (corrupt_now("manualstart", i))
            offset = ~offset;
          if (offset != 4'(programmed[i] - programmed[first_lane]))
            fail_step($sformatf("OFFSET_%0d: offset %0d in force after the restart of %s with OFFSET_MANUAL, %0d programmed and %0d for lane %0d, so %0d expected",
                               i, offset, name, programmed[i], programmed[first_lane], first_lane,
                               4'(programmed[i] - programmed[first_lane])));
        end
        reg_write(ADDR_CTRL, control);
      end
    end

  $display("FIGURE tx_a_first_header_cycles %0d", first_worst[0]);
  $display("FIGURE tx_b_first_header_cycles %0d", first_worst[1]);
  $display("FIGURE tx_a_refeed_ns %0.2f", refeed_worst[0]);
  $display("FIGURE tx_b_refeed_ns %0.2f", refeed_worst[1]);
  $display("FIGURE tx_a_lane_gbps %0.2f", rate_low[0]);
  $display("FIGURE tx_b_lane_gbps %0.2f", rate_low[1]);
  $display("FIGURE tx_a_latency_ns %0.2f", latency_worst[0]);
  $display("FIGURE tx_b_latency_ns %0.2f", latency_worst[1]);

  // Each word of the codeword phase, then the last word before a boundary
  // that the lanes must still take, in each fifth of the core_clk cycle
  for (int position = 0; position < CW_WORDS; position++)
    for (int port = 0; port < 2; port++)
      tx_reset_at_word(port, position, -1);
  for (int slot = 0; slot < CORE_SLOTS; slot++)
    for (int port = 0; port < 2; port++)
      tx_reset_at_word(port, LAST_BOUNDARY_WORD, slot);

  // Restarts at a skip group of each reference lane
  tx_reset_at_skip(1, 3);
  wait_ns(40 * CW_WORDS * 1.6);
  tx_reset_at_skip(0, 4);
  wait_ns(40 * CW_WORDS * 1.6);
  check_drop_repeat();
  for (int port = 0; port < 2; port++)
    if (port_unpaid_drops[port] != drops_before[port] || port_repeats[port] != repeats_before[port])
      fail_step($sformatf("port %s: %0d drops beyond the join repeats before them and %0d repeats after the transmit resets, with no clock offset",
                         port == 0 ? "A" : "B", port_unpaid_drops[port] - drops_before[port],
                         port_repeats[port] - repeats_before[port]));
  check_lane_stats(~TRANSMIT_ASYM, 8'h00);
  check_states(TRANSMIT_ASYM, "after the transmit resets");
  offsets_after_reversals();

  // Resets far above the minimum length
  long_tx_resets();
endtask

// A joining lane that arrives late, then a reversal that never locks
task automatic run_join_late();
  logic [31:0] value;
  realtime     deadline;
  int          repeats_before;
  int          drops_before;

  // Lane 3 runs 8 words behind lane 2, so the down set waits for it and
  // starts with both, and no skip is repeated for a joining lane
  power_on_reset();
  configure(1'b0);
  wait_synced(TRANSMIT_SYM, 4000.0, "set start");
  reg_read(ADDR_DROP_REPEAT, value);
  if (value[15:8] != 0)
    fail_step($sformatf("DROP_REPEAT %h: the down set repeated a skip at its start with lane 3 8 words behind lane 2",
                       value));
  wait_ns(200.0);

  // Lane 2 comes back one word behind lane 3, with skip groups 128
  // codewords apart
  late_join_new_settings(2, 3);
  wait_ns(200.0);

  // Lanes 3 and 2 rejoin one word behind each other, in turn
  rejoins_behind(1, 2, 3);
  wait_ns(200.0);

  // Lane 4 leaves the up set and rejoins it with CTRL.OFFSET_MANUAL set, at
  // its own skew, so the repeats made while it waits are paid back at once
  repeats_before = port_repeats[0];
  drops_before   = port_drops[0];
  manual_rejoin(4);
  check_payback(0, 4, repeats_before, drops_before, "rejoining at its own skew");
  wait_ns(200.0);

  // Lane 6 never locks: the time-out sets FAIL with the asymmetric
  // configuration in force, and the reversal back, written at once, feeds
  // lane 6 from lane 2 again
  reg_write(ADDR_LOCK_TIMEOUT, 32'd8);
  rx_garbage[6] = 1'b1;
  disturb(8'b0100_0000);
  reg_write(ADDR_CTRL, 32'h3);
  deadline = $realtime + 4000.0;
  while (lane_state[5:4] !== STATE_OFF && $realtime < deadline)
    @(posedge hclk);
  check_offset_clear(2, "right after lane 2 was drained out of the down set");
  deadline = $realtime + 6000.0;
  forever begin
    reg_read(ADDR_STATUS, value);
    if (value[2] === 1'b1 && value[1] === 1'b0)
      break;
    if ($realtime > deadline) begin
      fail_step($sformatf("STATUS %h: FAIL not set by the lock time-out on lane 6", value));
      break;
    end
  end
  if (value[0] !== 1'b1 || lane_dir !== TRANSMIT_ASYM)
    fail_step($sformatf("STATUS %h, lane_dir %b: asymmetric configuration not in force after the time-out",
                       value, lane_dir));
  reg_write(ADDR_CTRL, 32'h1);
  wait_config(1'b0, 8000.0, "reversal back after the time-out on lane 6");
  rx_garbage[6] = 1'b0;
  reg_read(ADDR_STATUS, value);
  if (value[2] !== 1'b0)
    fail_step($sformatf("STATUS %h: FAIL not cleared by the reversal back", value));
  set_sources(1'b0);
  settle(TRANSMIT_SYM, 4000.0, "lane 6 fed from lane 2 after the reversal back");
  reg_write(ADDR_LOCK_TIMEOUT, 32'd1024);
  wait_ns(300.0);

  // Lane 6 is 40 words behind the up set, so it joins after three repeats,
  // and skip groups may come 128 codewords apart
  rx_late_ns[6] = 900;
  rx_skew[6]    = rx_skew[4] + 40;
  disturb(8'b0100_0000);
  reg_write(ADDR_CTRL, 32'h3);
  wait_config(1'b1, 2000.0 + rx_late_ns[6] + 3 * 128 * CW_WORDS * 1.6, "reversal with a late lane 6");
  set_sources(1'b1);
  wait_synced(TRANSMIT_ASYM, 4000.0, "late lane 6 joined");
  tx_disturbed[6] = 1'b0;
  wait_ns(300.0);

  // Lane 2 never locks: the time-out ends the wait with FAIL, and the
  // symmetric configuration stays in force
  reg_write(ADDR_LOCK_TIMEOUT, 32'd8);
  rx_garbage[2] = 1'b1;
  disturb(8'b0000_0100);
  reg_write(ADDR_CTRL, 32'h1);
  deadline = $realtime + 6000.0;
  forever begin
    reg_read(ADDR_STATUS, value);
    if (value[2] === 1'b1 && value[1] === 1'b0)
      break;
    if ($realtime > deadline) begin
      fail_step($sformatf("STATUS %h: FAIL not set by the lock time-out", value));
      break;
    end
  end
  if (value[0] !== 1'b0 || lane_dir !== TRANSMIT_SYM)
    fail_step($sformatf("STATUS %h, lane_dir %b: symmetric configuration not in force after the time-out",
                       value, lane_dir));
  wait_ns(300.0);

  // The reversal back works and clears FAIL. Lane 6 is still 40 words
  // behind the up set, so it joins after three repeats again.
  rx_garbage[2] = 1'b0;
  rx_late_ns[6] = 20;
  reg_write(ADDR_LOCK_TIMEOUT, 32'd1024);
  disturb(8'b0100_0000);
  reg_write(ADDR_CTRL, 32'h3);
  wait_config(1'b1, 2000.0 + rx_late_ns[6] + 3 * 128 * CW_WORDS * 1.6, "reversal back after the time-out");
  reg_read(ADDR_STATUS, value);
  if (value[2] !== 1'b0)
    fail_step($sformatf("STATUS %h: FAIL not cleared by the next reversal", value));
  set_sources(1'b1);
  settle(8'b0100_0111 & TRANSMIT_ASYM, 4000.0, "after the reversal back");
  tx_disturbed[6] = 1'b0;
  wait_ns(300.0);
  check_drop_repeat();
  check_lane_stats(8'b1011_1011, 8'b1000_0011);

  // Lane at the skew limit from power-up
  near_limit_power_up();
endtask

// ============================================================================
// Run selection
// ============================================================================
int unsigned seed = 1;

// Run dispatch, one process a run
bit run_go   = 1'b0;
bit run_done = 1'b0;

function automatic bit run_known(input string name);
  case (name)
    "workload", "symmetric", "reversal", "skew", "ppm", "lockloss", "slip_repeat", "ahb", "resets",
    "tx_reset", "join_late", "slow_crossings", "join_credits", "hold_drops": return 1'b1;
    default: return 1'b0;
  endcase
endfunction

initial begin
  real period;

  void'($value$plusargs("test=%s", test_name));
  if (!$value$plusargs("seed=%d", seed))
    seed = test_name.len() * 7919 + test_name[0];
  void'($urandom(seed));
  crossings_setup();
  period = 0.9412;
  if (!$value$plusargs("period_ns=%f", period))
    $display("no +period_ns given, core_clk at %0.4f ns", period);
  void'($value$plusargs("corrupt=%s", corrupt_kind));
  void'($value$plusargs("corrupt_lane=%d", corrupt_lane));
  void'($value$plusargs("trace_lane=%d", trace_lane));
  void'($value$plusargs("trace_from=%f", trace_from));
  void'($value$plusargs("trace_to=%f", trace_to));
  payload_seed = {$urandom(), $urandom()};

  // Run shapes
  for (int i = 0; i < LANES; i++) begin
    rx_skew[i]       = 0;
    rx_bit_offset[i] = $urandom_range(63);
    rx_slip[i]       = 1'b0;
    rx_follow[i]     = 1'b1;
    rx_late_ns[i]    = 20;
    rx_force_off[i]  = 1'b0;
    rx_garbage[i]    = 1'b0;
  end
  for (int j = 0; j < LANES; j++) begin
    reset_checker(j);
    tx_source[j]     = source_of(j, xbar_map);
    tx_source_alt[j] = -1;
    tx_disturbed[j]  = 1'b0;
    tx_want_filler[j] = 1'b0;
    tx_no_forward[j]  = 1'b0;
    tx_quiet_run[j]  = 0;
    tx_cut_check[j]  = 1'b0;
    tx_forwarded[j]  = 0;
    tx_receive_run[j] = 0;
  end
  case (test_name)
    "workload", "tx_reset": begin
      skip_spacing_lo = '{14, 14};
      skip_spacing_hi = '{14, 14};
    end
    "symmetric": begin
      idle_percent    = 20;
      skip_spacing_lo = '{14, 20};
      skip_spacing_hi = '{14, 126};
      for (int i = 0; i < LANES; i++)
        rx_skew[i] = $urandom_range(8);
    end
    "skew": begin
      idle_codewords  = 80;
      skip_spacing_lo = '{2, 2};
      skip_spacing_hi = '{9, 9};
      for (int i = 0; i < LANES; i++) begin
        rx_late_ns[i] = 20 + $urandom_range(300);
        rx_skew[i]    = $urandom_range(40);
      end
    end

    // The down set gets a fast receive clock and a slow port B, and drops.
    // Its 26 words of drift give exactly one drop, with a skip group at most
    // 16 codewords after the level passes the high mark. The up set gets the
    // reverse and repeats, one word of drift for every 104-codeword skip
    // spacing, which gives exactly two repeats in the same time. Each
    // direction sends every group as a single skip codeword until its first
    // decision is due, to codeword 2500 (about 23 words of drift) down and
    // to codeword 1200 up.
    "ppm": begin
      rx_ppm[DOWN]    = 300.0;
      tx_ppm[1]       = -300.0;
      rx_ppm[UP]      = -300.0;
      tx_ppm[0]       = 300.0;
      skip_spacing_lo = '{6, 102};
      skip_spacing_hi = '{14, 102};
      lone_until      = '{2500, 1200};
      ppm_ns          = 69500.0;
    end
    // Lane 6 starts its stream one word past a header, for the lock time
    "reversal": begin
      idle_percent     = 10;
      skip_spacing_lo  = '{2, 2};
      skip_spacing_hi  = '{4, 4};
      rx_skew[2]       = 16;
      rx_late_ns[2]    = 20 + 26;
      rx_start_word[6] = 1;
    end
    // Lane 6 frames above bit 32, so a missing word at its header leaves the
    // marker outside the search window
    "slip_repeat": begin
      idle_percent     = 10;
      rx_bit_offset[6] = 33 + $urandom_range(30);
    end
    // As above, and lane 5 starts 24 words behind lane 4 and stays behind it after lane
    // 4's 12 gaps and its own 5 slips, so its rejoin is measured after lane
    // 4, its reference, has matched.
    "lockloss": begin
      idle_percent     = 10;
      rx_bit_offset[6] = 33 + $urandom_range(30);
      rx_skew[5]       = 24;
    end
    "join_late": begin
      idle_percent     = 10;
      rx_skew[3]       = 8;
      rx_bit_offset[2] = rx_bit_offset[3];
      skip_spacing_lo  = '{SKIP_SPACING, 20};
      skip_spacing_hi  = '{SKIP_SPACING, 126};
    end
    // Lanes 2 and 3 frame at one bit offset, as do lanes 4 and 5
    "join_credits": begin
      idle_percent     = 10;
      rx_bit_offset[2] = rx_bit_offset[3];
      rx_bit_offset[5] = rx_bit_offset[4];
    end
    "resets": begin
      idle_percent = 10;
    end
    "hold_drops": begin
      skip_spacing_lo = '{5, 5};
      skip_spacing_hi = '{20, 20};
      schedule_length = CODEWORDS;
      watchdog_ns     = HOLD_END_NS;
    end
    "slow_crossings": begin
      idle_percent    = 10;
      skip_spacing_lo = '{14, 14};
      skip_spacing_hi = '{14, 14};
    end
    default: ;
  endcase
  build_schedule(DOWN);
  build_schedule(UP);
  for (int i = 0; i < LANES; i++)
    $display("lane %0d stream: skew %0d words, bit offset %0d, start %0d ns after lane_dir falls",
             i, rx_skew[i], rx_bit_offset[i], rx_late_ns[i]);

  // Clocks
  clock_period[0]  = period;
  clock_period[9]  = offset_period(1.6, tx_ppm[0]);
  clock_period[10] = offset_period(1.6, tx_ppm[1]);
  clock_period[11] = 5.0;
  for (int i = 0; i < LANES; i++)
    clock_period[1 + i] = offset_period(1.6, rx_ppm[direction_of(i)]);
  for (int c = 0; c < CLOCKS; c++)
    clock_phase[c] = 0.5 + $urandom_range(1000) * clock_period[c] / 1000.0;

  // Lane 2 later comes back exactly one word behind lane 3
  if (test_name == "join_late")
    clock_phase[1 + 2] = clock_phase[1 + 3];
  // Each lane of a set later comes back exactly one word behind the other
  if (test_name == "join_credits") begin
    clock_phase[1 + 2] = clock_phase[1 + 3];
    clock_phase[1 + 5] = clock_phase[1 + 4];
  end
  power_on_state();
  clocks_go  = 1'b1;
  streams_on = 1'b1;

  // Each run is a process of its own below, which keeps each process's
  // code small enough for the C++ compiler
  if (run_known(test_name)) begin
    run_go = 1'b1;
    wait (run_done);
  end else begin
    fail_step($sformatf("unknown run %s", test_name));
  end

  if (crossings_mode != CROSSINGS_NOMINAL)
    check_crossings("at the end of the run");
  if (corrupt_kind != "" && !corrupt_done)
    fail_step($sformatf("self-test: corruption %s never applied", corrupt_kind));
  $display("run %s ended at %0.1f ns with %0d errors", test_name, $realtime, error_count);
  if (error_count == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL  %0d errors", error_count);
  $finish;
end

// ============================================================================
// Run processes
// ============================================================================
initial begin
  wait (run_go);
  if (test_name == "workload") begin
    run_workload();
    run_done = 1'b1;
  end
end

initial begin
  wait (run_go);
  if (test_name == "symmetric") begin
    run_symmetric();
    run_done = 1'b1;
  end
end

initial begin
  wait (run_go);
  if (test_name == "reversal") begin
    run_reversal();
    run_done = 1'b1;
  end
end

initial begin
  wait (run_go);
  if (test_name == "skew") begin
    run_skew();
    run_done = 1'b1;
  end
end

initial begin
  wait (run_go);
  if (test_name == "ppm") begin
    run_ppm();
    run_done = 1'b1;
  end
end

initial begin
  wait (run_go);
  if (test_name == "lockloss") begin
    run_lockloss();
    run_done = 1'b1;
  end
end

initial begin
  wait (run_go);
  if (test_name == "slip_repeat") begin
    run_slip_repeat();
    run_done = 1'b1;
  end
end

initial begin
  wait (run_go);
  if (test_name == "ahb") begin
    run_ahb();
    run_done = 1'b1;
  end
end

// The register steps, each reset alone in traffic, then each reset at its
// minimum length, each part from a new power-on reset. The register steps
// also run alone as ahb.
initial begin
  wait (run_go);
  if (test_name == "resets") begin
    run_ahb();
    run_reset_alone();
    run_reset_min();
    run_done = 1'b1;
  end
end

initial begin
  wait (run_go);
  if (test_name == "tx_reset") begin
    run_tx_reset();
    run_done = 1'b1;
  end
end

initial begin
  wait (run_go);
  if (test_name == "join_late") begin
    run_join_late();
    run_done = 1'b1;
  end
end

initial begin
  wait (run_go);
  if (test_name == "slow_crossings") begin
    run_slow_crossings();
    run_done = 1'b1;
  end
end

initial begin
  wait (run_go);
  if (test_name == "join_credits") begin
    run_join_credits();
    run_done = 1'b1;
  end
  if (test_name == "hold_drops") begin
    run_hold_drops();
    run_done = 1'b1;
  end
end

task automatic power_on_state();
  core_rst_n = 1'b0;
  rx_rst_n   = '0;
  tx_rst_n_a = 1'b0;
  tx_rst_n_b = 1'b0;
  hresetn    = 1'b0;
endtask
