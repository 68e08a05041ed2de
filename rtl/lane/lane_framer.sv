// ----------------------------------------------------------------------------
// lane_framer.sv  Marker search and codeword lock
// ----------------------------------------------------------------------------
module lane_framer
  import retimer_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [63:0]  word,
  input  logic         word_valid,
  output logic [127:0] window,
  output logic [5:0]   offset,
  output logic         aligned_hdr,
  output logic         write,
  output logic         first,
  output logic         locked,
  output logic         bad_toggle
);

  logic        run;
  logic [63:0] older;
  logic [63:0] match;
  logic [63:0] match_q;
  logic        seed_q;
  logic        seed_found;
  logic [5:0]  seed_offset;
  logic        candidate;
  logic [1:0]  cand_headers;
  logic [3:0]  position;
  logic        judged;
  logic [1:0]  bad_run;
  logic        at_boundary;
  logic        acquire;
  logic        good;
  logic        bad;
  logic        locked_next;
  logic        candidate_next;
  logic [1:0]  cand_headers_next;
  logic [5:0]  offset_next;
  logic [3:0]  position_next;
  logic        judged_next;
  logic [1:0]  bad_run_next;

  assign run = rst_n & enable;

  // --------------------------------------------------------------------------
  // Window and marker search
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (word_valid) begin
      older <= word;
    end
  end

  assign window = {word, older};

  always_comb begin
    for (int o = 0; o < 64; o++) begin
      match[o] = window[o +: 32] == HDR_MARKER;
    end
  end

  // The header flag takes the search result at the framing offset rather than
  // comparing the shifted word, which keeps the shifter off the FIFO write.
  assign aligned_hdr = match[offset];

  // The search result is registered, so a new candidate comes from the window
  // one cycle old. seed_q marks a window that arrived with no candidate.
  always_ff @(posedge clk) begin
    match_q <= match;
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      seed_q <= 1'b0;
    end else begin
      seed_q <= word_valid & !locked_next & !candidate_next;
    end
  end

  // Lowest matching offset
  always_comb begin
    seed_offset = '0;
    for (int o = 63; o >= 0; o--) begin
      if (match_q[o]) begin
        seed_offset = 6'(o);
      end
    end
  end

  assign seed_found = seed_q & (match_q != '0);

  // --------------------------------------------------------------------------
  // Judgement of the current word
  // --------------------------------------------------------------------------
  // position counts words since the last header, so it is zero exactly 16
  // words later. After a missing header the codeword is judged once, and the
  // next header restarts the count without a second judgement.
  assign at_boundary = position == 4'd0;
  assign acquire     = word_valid & !locked & candidate & at_boundary & aligned_hdr & (cand_headers == 2'd3);
  assign good        = word_valid & locked & aligned_hdr & !judged & at_boundary;
  assign bad         = word_valid & locked & ((aligned_hdr & !judged & !at_boundary) | (!aligned_hdr & at_boundary));

  always_comb begin
    locked_next       = locked;
    candidate_next    = candidate;
    cand_headers_next = cand_headers;
    offset_next       = offset;
    position_next     = position;
    judged_next       = judged;
    bad_run_next      = bad_run;

    // Locked
    if (locked) begin
      if (word_valid) begin
        if (aligned_hdr) begin
          position_next = 4'd1;
          judged_next   = 1'b0;
        end else begin
          position_next = position + 1'b1;
          if (at_boundary) begin
            judged_next = 1'b1;
          end
        end
      end
      if (good) begin
        bad_run_next = '0;
      end
      if (bad) begin
        bad_run_next = bad_run + 1'b1;
        if (bad_run == 2'd3) begin
          locked_next = 1'b0;
        end
      end

    // Candidate under test
    end else if (candidate) begin
      if (word_valid) begin
        position_next = position + 1'b1;
        if (at_boundary) begin
          if (!aligned_hdr) begin
            candidate_next = 1'b0;
          end else if (cand_headers == 2'd3) begin
            locked_next    = 1'b1;
            candidate_next = 1'b0;
            judged_next    = 1'b0;
            bad_run_next   = '0;
          end else begin
            cand_headers_next = cand_headers + 1'b1;
          end
        end
      end

    // Hunting
    end else if (seed_found) begin
      candidate_next    = 1'b1;
      cand_headers_next = 2'd1;
      offset_next       = seed_offset;
      position_next     = word_valid ? 4'd2 : 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      locked       <= 1'b0;
      candidate    <= 1'b0;
      cand_headers <= '0;
      offset       <= '0;
      position     <= '0;
      judged       <= 1'b0;
      bad_run      <= '0;
    end else begin
      locked       <= locked_next;
      candidate    <= candidate_next;
      cand_headers <= cand_headers_next;
      offset       <= offset_next;
      position     <= position_next;
      judged       <= judged_next;
      bad_run      <= bad_run_next;
    end
  end

  // Bad codeword toggle, cleared by the receive reset alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_toggle <= 1'b0;
    end else begin
      bad_toggle <= bad_toggle ^ bad;
    end
  end

  // --------------------------------------------------------------------------
  // FIFO write
  // --------------------------------------------------------------------------
  // The header that completes the lock is the first word written.
  assign write = word_valid & (locked | acquire);
  assign first = acquire;

endmodule
