// ----------------------------------------------------------------------------
// retimer_tb_stream.svh  PHY receive streams of the testbench
// ----------------------------------------------------------------------------

// ============================================================================
// Codeword schedules
// ============================================================================
// Every lane of one direction carries the same schedule of types and sequence
// numbers, as a far-end transmitter sends it; only the payload differs. A
// run fills schedule_length codewords of the arrays, so a longer run keeps
// the random draws of the others.
localparam int CODEWORDS  = 12288;
localparam int DIRECTIONS = 2;
localparam int DOWN       = 0;
localparam int UP         = 1;

int schedule_length = 4096;

logic [1:0]  schedule_type [DIRECTIONS][CODEWORDS];
logic [7:0]  schedule_seq  [DIRECTIONS][CODEWORDS];
logic [63:0] payload_seed  = 64'h2545_F491_4F6C_DD1D;

// Stream shape, set by each run before its streams start. Every skip group
// that starts before codeword lone_until is sent as one skip codeword.
int idle_codewords               = 0;
int idle_percent                 = 0;
int skip_spacing_lo [DIRECTIONS] = '{20, 20};
int skip_spacing_hi [DIRECTIONS] = '{126, 126};
int lone_until      [DIRECTIONS] = '{0, 0};

// Codewords sent without their header word, per lane
int blank_first [LANES];
int blank_count [LANES];

function automatic int direction_of(input int lane);
  return (lane < 4) ? DOWN : UP;
endfunction

task automatic build_schedule(input int direction);
  logic [7:0] sequence_number;
  int         until_skip;
  int         k;

  sequence_number = 8'($urandom());
  until_skip      = $urandom_range(skip_spacing_lo[direction], skip_spacing_hi[direction]);
  k               = 0;
  while (k < schedule_length) begin
    if (until_skip == 0 && k < lone_until[direction]) begin
      schedule_type[direction][k] = TYPE_SKIP;
      schedule_seq[direction][k]  = sequence_number;
      k++;
      until_skip = $urandom_range(skip_spacing_lo[direction], skip_spacing_hi[direction]);
    end else if (until_skip == 0 && k + 1 < schedule_length) begin
      schedule_type[direction][k]     = TYPE_SKIP;
      schedule_seq[direction][k]      = sequence_number;
      schedule_type[direction][k + 1] = TYPE_SKIP;
      schedule_seq[direction][k + 1]  = sequence_number;
      k          += 2;
      until_skip = $urandom_range(skip_spacing_lo[direction], skip_spacing_hi[direction]);
    end else begin
      sequence_number++;
      if (k < idle_codewords || $urandom_range(99) < idle_percent)
        schedule_type[direction][k] = TYPE_IDLE;
      else
        schedule_type[direction][k] = TYPE_DATA;
      schedule_seq[direction][k] = sequence_number;
      k++;
      if (until_skip > 0)
        until_skip--;
    end
  end
endtask

function automatic logic [63:0] mix(input logic [63:0] value);
  logic [63:0] x;

  x = value + 64'h9E37_79B9_7F4A_7C15;
  x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
  x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
  return x ^ (x >> 31);
endfunction

function automatic logic [63:0] header_word(input logic [1:0] kind, input logic [7:0] sequence_number);
  return {22'd0, kind, sequence_number, HDR_MARKER};
endfunction

function automatic logic [63:0] payload_word(input int lane, input int k, input int w);
  return mix(payload_seed ^ {28'd0, 4'(lane), 16'(k), 12'(w), 4'd0});
endfunction

function automatic logic [63:0] stream_word(input int lane, input int m);
  int direction;
  int k;
  int w;

  if (m < 0)
    return '0;
  direction = direction_of(lane);
  k = m / CW_WORDS;
  w = m % CW_WORDS;
  if (k >= schedule_length)
    return '0;
  if (w == 0 && k >= blank_first[lane] && k < blank_first[lane] + blank_count[lane])
    return '0;
  if (w == 0)
    return header_word(schedule_type[direction][k], schedule_seq[direction][k]);
  if (schedule_type[direction][k] != TYPE_DATA)
    return '0;
  return payload_word(lane, k, w);
endfunction

// ============================================================================
// Receive lanes
// ============================================================================
localparam int RX_OFF     = 0;
localparam int RX_STREAM  = 1;
localparam int RX_GARBAGE = 2;

int      rx_mode       [LANES];
bit      rx_started    [LANES];
int      rx_word       [LANES];
int      rx_skew       [LANES];
int      rx_bit_offset [LANES];
bit      rx_slip       [LANES];
bit      rx_follow     [LANES];
int      rx_late_ns    [LANES];
bit      rx_force_off  [LANES];
int      rx_start_word [LANES];
realtime rx_start_ns   [LANES];
bit      rx_garbage    [LANES];
int      rx_gaps       [LANES];
bit      rx_gap_taken  [LANES];
int      rx_pause      [LANES];
logic [63:0] rx_previous [LANES];
realtime rx_arrival    [LANES][CODEWORDS];
int      rx_last_k     [LANES];

logic [63:0] rx_data_lane  [LANES];
logic        rx_valid_lane [LANES];

for (genvar i = 0; i < LANES; i++) begin : g_rx_lane
  assign phy_rx_data[64*i +: 64] = rx_data_lane[i];
  assign phy_rx_valid[i]         = rx_valid_lane[i];

  initial begin
    rx_data_lane[i]  = '0;
    rx_valid_lane[i] = 1'b0;
    rx_mode[i]       = RX_OFF;
    rx_started[i]    = 1'b0;
    rx_last_k[i]     = -1;
    rx_gaps[i]       = 0;
    rx_gap_taken[i]  = 1'b0;
    rx_pause[i]      = 0;
    blank_first[i]   = 0;
    blank_count[i]   = 0;
    rx_start_word[i] = -1;
  end

  // Word stream, launched mid-cycle
  always @(negedge rx_clk[i]) begin
    logic [63:0]  current;
    logic [127:0] window;
    int           b;

    if (rx_mode[i] == RX_STREAM && !rx_started[i]) begin
      rx_word[i] = int'(($realtime + 0.5 * clock_period[1 + i]) / clock_period[1 + i]) - rx_skew[i];
    end

    // A stream given a start word stays off until that word of a codeword
    if (rx_mode[i] == RX_STREAM && !rx_started[i] && rx_start_word[i] >= 0
        && (rx_word[i] % CW_WORDS + CW_WORDS) % CW_WORDS != rx_start_word[i]) begin
      rx_data_lane[i]  = '0;
      rx_valid_lane[i] = 1'b0;
    end else if (rx_mode[i] == RX_STREAM) begin
      b = rx_bit_offset[i];
      if (!rx_started[i]) begin
        rx_previous[i] = stream_word(i, rx_word[i] - 1);
        rx_started[i]  = 1'b1;
        rx_start_ns[i] = $realtime;
      end
      if (rx_slip[i]) begin
        rx_word[i]++;
        rx_slip[i] = 1'b0;
      end

      // A word with valid low is not part of the stream. It is placed just
      // after the word that starts a header, where a framer that counted it
      // would judge the codeword one word early. A pause sends a run of them
      // wherever it falls.
      if (rx_pause[i] > 0) begin
        rx_pause[i]--;
        rx_data_lane[i]  = {$urandom(), $urandom()};
        rx_valid_lane[i] = 1'b0;
      end else if (rx_gaps[i] > 0 && !rx_gap_taken[i] && rx_word[i] > 0 && rx_word[i] % CW_WORDS == 1) begin
        rx_gaps[i]--;
        rx_gap_taken[i]  = 1'b1;
        rx_data_lane[i]  = {$urandom(), $urandom()};
        rx_valid_lane[i] = 1'b0;
      end else begin
        rx_gap_taken[i] = 1'b0;
        current = stream_word(i, rx_word[i]);
        window  = {current, rx_previous[i]};
        if (b == 0)
          rx_data_lane[i] = current;
        else
          rx_data_lane[i] = 64'(window >> (64 - b));
        rx_valid_lane[i] = 1'b1;
        rx_previous[i]   = current;

        // A header is complete in the word that carries its last bit
        if (rx_word[i] >= 0 && rx_word[i] % CW_WORDS == ((b == 0) ? 0 : 1)) begin
          int k;

          k = rx_word[i] / CW_WORDS;
          if (k < CODEWORDS) begin
            rx_arrival[i][k] = $realtime;
            rx_last_k[i]     = k;
          end
        end
        if (rx_word[i] / CW_WORDS >= schedule_length - 1)
          fail_now($sformatf("lane %0d ran past the end of its codeword schedule", i));
        rx_word[i]++;
      end
    end else if (rx_mode[i] == RX_GARBAGE) begin
      rx_data_lane[i]  = {$urandom(), $urandom()};
      rx_valid_lane[i] = 1'b1;
      rx_started[i]    = 1'b0;
    end else begin
      rx_data_lane[i]  = '0;
      rx_valid_lane[i] = 1'b0;
      rx_started[i]    = 1'b0;
    end
  end

  // The far end follows the lane direction: it sends while the lane receives
  initial begin
    wait (clocks_go);
    forever begin
      @(posedge core_clk);
      if (rx_follow[i]) begin
        if (rx_force_off[i] || lane_dir[i] !== 1'b0 || !streams_on) begin
          rx_mode[i] = RX_OFF;
        end else if (rx_garbage[i]) begin
          rx_mode[i] = RX_GARBAGE;
        end else if (rx_mode[i] != RX_STREAM) begin
          #(rx_late_ns[i]);
          if (lane_dir[i] === 1'b0 && !rx_force_off[i] && !rx_garbage[i] && streams_on)
            rx_mode[i] = RX_STREAM;
        end
      end
    end
  end
end
