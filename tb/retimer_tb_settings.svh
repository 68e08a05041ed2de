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
// set stops reading and lane 7 runs out of words inside a codeword. This
// is the one stimulus within the interface rules that still reaches the
// underflow flag once CREDITS cannot go below the credit loop.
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
