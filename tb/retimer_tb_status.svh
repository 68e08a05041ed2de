// ----------------------------------------------------------------------------
// retimer_tb_status.svh  Lane counters and stale receive words
// ----------------------------------------------------------------------------

// ============================================================================
// Bad codewords counted per lane
// ============================================================================
// Lane i loses 1 + i mod 4 words, each from the payload of a data codeword
// that another data codeword follows, three codewords apart. Every lost word
// brings the next header one word early, so it is one bad codeword between
// good ones and the lane keeps lock. Neighbouring lanes count differently,
// so a register that shows another lane's count fails as well.
localparam int SLIP_WORD   = 8;
localparam int SLIP_APART  = 3 * CW_WORDS;
localparam int SLIP_LIMIT  = 40 * CW_WORDS;

function automatic int slips_of(input int lane);
  return 1 + lane % 4;
endfunction

task automatic slip_payload_word(input int lane, output bit done);
  int direction;
  int k;
  int tries;

  direction = direction_of(lane);
  done      = 1'b0;
  tries     = 0;
  while (!done && tries < SLIP_LIMIT) begin
    @(negedge rx_clk[lane]);
    #0.1;
    tries++;
    k = rx_word[lane] / CW_WORDS;
    done = rx_mode[lane] == RX_STREAM && rx_started[lane] && rx_word[lane] % CW_WORDS == SLIP_WORD
           && k + 1 < CODEWORDS && schedule_type[direction][k] == TYPE_DATA
           && schedule_type[direction][k + 1] == TYPE_DATA;
  end
  if (!done)
    return;
  rx_slip[lane] = 1'b1;
  wait (rx_slip[lane] == 1'b0);
endtask

task automatic slip_lane(input int lane, input string what);
  bit done;

  for (int slip = 0; slip < slips_of(lane); slip++) begin
    if (slip > 0)
      repeat (SLIP_APART)
        @(negedge rx_clk[lane]);
    slip_payload_word(lane, done);
    if (!done) begin
      fail_step($sformatf("%s: no data codeword on lane %0d to lose a word from", what, lane));
      return;
    end
  end
endtask

// One process a lane, so that every lane loses its words at once
logic [LANES-1:0] slip_request = '0;
string            slip_what    = "";

for (genvar g = 0; g < LANES; g++) begin : g_slip
  initial forever begin
    wait (slip_request[g]);
    slip_lane(g, slip_what);
    slip_request[g] = 1'b0;
  end
end

// Every lane of the mask must be locked. Its counters are cleared by a write
// of any data, it loses its words, and LANE_STAT_i[7:0] must then hold its
// count exactly. A write then clears that lane alone, so the next lane still
// reads its own count.
task automatic count_bad_codewords(input logic [7:0] lanes, input string what);
  logic [7:0]  partners;
  logic [31:0] status;
  logic [31:0] value;

  // Locked, cleared
  for (int i = 0; i < LANES; i++) begin
    if (!lanes[i])
      continue;
    poll_lock(i, 1'b1, $realtime + 2000.0, status);
    if (status[8 + i] !== 1'b1)
      fail_step($sformatf("%s: STATUS %h, lane %0d not locked before its words are lost", what, status, i));
    reg_write(ADDR_LANE_STAT + 8'(4 * i), 32'hFFFF_FFFF);
  end

  // Lost words on every lane at once
  partners = '0;
  if (sets_enabled)
    for (int i = 0; i < LANES; i++)
      if (lanes[i])
        partners |= partners_of(i);
  disturb_receiver(partners);
  slip_what    = what;
  slip_request = lanes;
  wait (slip_request == '0);
  wait_ns(2 * CW_WORDS * 1.6);
  settle(partners, 4000.0, $sformatf("%s: partners after lost words", what));

  // Counts, then each lane cleared alone
  for (int i = 0; i < LANES; i++) begin
    if (!lanes[i])
      continue;
    reg_read(ADDR_LANE_STAT + 8'(4 * i), value);
    if (corrupt_now("badcount", i))
      value[7:0] = value[7:0] + 8'd1;
    if (value[7:0] != slips_of(i) || value[16] !== 1'b1)
      fail_step($sformatf("%s: LANE_STAT_%0d %h, %0d bad codewords and lock expected after %0d lost words",
                         what, i, value, slips_of(i), slips_of(i)));
    reg_write(ADDR_LANE_STAT + 8'(4 * i), 32'h5A5A_A5A5 ^ 32'(i));
    reg_read(ADDR_LANE_STAT + 8'(4 * i), value);
    if (corrupt_now("statclear", i))
      value[3] = 1'b1;
    if (value[18:0] !== 19'h1_0000)
      fail_step($sformatf("%s: LANE_STAT_%0d %h after a write, counters and flags cleared and lock expected",
                         what, i, value));
  end
endtask

// ============================================================================
// Stale receive words
// ============================================================================
// Once a receive reset has ended, every codeword whose header reached the
// lane's pins before is stale for the transmitters that it feeds. They sync
// again after the rejoin on a later codeword, so the checker fails any data
// codeword numbered at or below the mark.
task automatic mark_stale(input int lane, input logic [7:0] partners);
  for (int j = 0; j < LANES; j++)
    if (partners[j])
      tx_stale_k[j] = rx_last_k[lane];
endtask

task automatic clear_stale(input logic [7:0] partners);
  for (int j = 0; j < LANES; j++)
    if (partners[j])
      tx_stale_k[j] = -1;
endtask

// Receive reset that starts at a given word of a codeword, so that the
// crossing holds the header and the first words of a codeword that the
// rejoin must never forward
task automatic rx_reset_at_word(input int lane, input int word, input realtime length,
                                input logic [7:0] partners);
  realtime deadline;

  deadline = $realtime + 4 * CW_WORDS * 1.6;
  while (rx_mode[lane] == RX_STREAM && $realtime < deadline) begin
    @(negedge rx_clk[lane]);
    #0.1;
    if (rx_word[lane] % CW_WORDS == word)
      break;
  end
  pulse_reset($sformatf("%0d", lane), length);
  mark_stale(lane, partners);
endtask
