// ----------------------------------------------------------------------------
// ebuf_read.sv  Lane set read, deskew, credits and skips
// ----------------------------------------------------------------------------
module ebuf_read
  import retimer_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // configuration
  input  logic                        enable,
  input  logic [4:0]                  start_fill,
  input  logic [4:0]                  credits,
  input  logic                        offset_manual,
  input  logic [11:0]                 offset_prog,

  // sequencer
  input  logic [3:0]                  member,
  input  logic [3:0]                  drain,
  input  logic [3:0]                  tx_active,
  input  logic [3:0]                  tx_release,
  input  logic                        hold,
  output logic [3:0]                  running,
  output logic [3:0]                  drained,
  output logic [3:0]                  fed,
  output logic [3:0]                  feed,
  output logic                        held,

  // writers of the set
  input  logic [4*SRAM_ADDR_BITS+3:0] wr_ptr,
  input  logic [3:0]                  hdr_write,
  input  logic [31:0]                 hdr_seq,
  input  logic [7:0]                  hdr_type,
  input  logic [15:0]                 hdr_slot,
  input  logic [31:0]                 slot_skip,
  input  logic [3:0]                  header_lost,
  output logic [11:0]                 read_slot,
  output logic [3:0]                  read_hold,

  // SRAM read ports
  output logic [3:0]                  rd_en,
  output logic [4*SRAM_ADDR_BITS-1:0] rd_addr,
  input  logic [4*WORD_BITS-1:0]      rd_data,

  // words to the crossbar, by receiving lane
  output logic [3:0]                  out_valid,
  output logic [3:0]                  out_hdr,
  output logic [4*WORD_BITS-1:0]      out_data,

  // transmit port
  input  logic [3:0]                  tx_credit,
  output logic                        restart,

  // status
  output logic                        set_running,
  output logic [11:0]                 offset_used,
  output logic                        drop,
  output logic                        repeat_skip
);

  // Transmit path words counted in the fill level at the earliest start phase,
  // less one word, so a steady set sits one to three words above start_fill.
  localparam logic [7:0] PATH_WORDS   = 8'd8;
  localparam logic [7:0] TARGET_AHEAD = 8'd4;
  localparam logic [7:0] GIVE_UP_FILL = 8'd80;
  localparam logic [7:0] FILL_LIMIT   = 8'd111;

  // ===========================================================================
  // Unpacked views
  // ===========================================================================
  logic [7:0] write_ptr [4];
  logic [7:0] write_seq [4];
  logic [1:0] write_type [4];
  logic [3:0] write_slot [4];
  logic [7:0] skip_table [4];
  logic [2:0] prog [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_ptr[k]  = wr_ptr[8*k +: 8];
      write_seq[k]  = hdr_seq[8*k +: 8];
      write_type[k] = hdr_type[2*k +: 2];
      write_slot[k] = hdr_slot[4*k +: 4];
      skip_table[k] = slot_skip[8*k +: 8];
      prog[k]       = offset_prog[3*k +: 3];
    end
  end

  // ===========================================================================
  // State
  // ===========================================================================
  logic       set_run;
  logic [7:0] rptr;
  logic [3:0] offset [4];
  logic [3:0] waiting;
  logic [3:0] drained_q;
  logic [4:0] avail [4];
  logic       marks_on;
  logic       last_skip;
  logic       repeating;
  logic       settled;
  logic       restart_q;
  logic [2:0] base_prog;
  logic [2:0] join_step [4];

  // offset measure
  logic       armed;
  logic [7:0] target;
  logic [3:0] match_valid;
  logic [3:0] match_ready;
  logic [3:0] match_slot [4];

  // registered flags
  logic [7:0] fill_q [4];
  logic [7:0] fill_level_q [4];
  logic [3:0] readable_q;
  logic [3:0] empty_q;
  logic [3:0] join_ok_q;
  logic [3:0] start_ok_q;
  logic [3:0] below_lane_q;
  logic [3:0] above_lane_q;
  logic       below_q;
  logic       above_q;
  logic [4:0] used_q;
  logic       skip_q;
  logic       skip_next_q;
  logic [1:0] ref_run_q;
  logic [3:0] ref_base_q;
  logic       ref_matched_q;
  logic       give_up_q;

  // read pipeline
  logic       issue_q;
  logic       out_hdr_q;
  logic [3:0] feed_q;
  logic [3:0] filler_q;
  logic [1:0] filler_ref_q;

  // ===========================================================================
  // Pointers and fill
  // ===========================================================================
  logic [7:0] lane_ptr [4];
  logic [7:0] fill [4];
  logic       at_boundary;
  logic       last_word;
  logic [2:0] read_base;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_ptr[k] = {rptr[7:4] + offset[k], rptr[3:0]};
      fill[k]     = write_ptr[k] - lane_ptr[k];
    end
  end


  // manual offsets are signed codeword steps from the set's first lane
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      join_step[k] = prog[k] - base_prog;
    end
  end

  // ===========================================================================
  // Reference lanes
  // ===========================================================================
  // lowest member leads a start, lowest running lane leads joins and fillers
  function automatic logic [1:0] lowest(input logic [3:0] lanes);
    logic [1:0] index;
    index = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (lanes[k]) begin
        index = 2'(k);
      end
    end
    return index;
  endfunction

  logic [3:0] member_q;
  logic [1:0] ref_member;
  logic [1:0] ref_lane;
  logic       enable_q;

  // Membership comes from the sequencer's lock logic across the spine, so it
  // is registered here with its lowest lane before any use. The measure's
  // reference lane is registered once more, because it selects wide fields.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      member_q   <= '0;
      ref_member <= '0;
      ref_lane   <= '0;
      enable_q   <= 1'b0;
    end else begin
      member_q   <= member;
      ref_member <= lowest(member);
      ref_lane   <= set_run ? ref_run_q : ref_member;
      enable_q   <= enable;
    end
  end

  // ===========================================================================
  // Read step
  // ===========================================================================
  logic [3:0] leave_now;
  logic [3:0] join_now;
  logic [3:0] run_next;
  logic [3:0] fed_next;
  logic [3:0] credit_ok;
  logic [3:0] lanes_behind;
  logic       decide;
  logic       first_of_group;
  logic       repeat_now;
  logic       drop_now;
  logic       step;

  assign decide = set_run && at_boundary && settled && !hold;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      leave_now[k] = running[k] && (!member_q[k] || (decide && (drain[k] || header_lost[k]) && empty_q[k]));
      join_now[k]  = decide && waiting[k] && member_q[k] && !drain[k] && join_ok_q[k] && enable_q;
      fed_next[k]  = decide ? tx_active[k] && !tx_release[k] : fed[k] && tx_active[k];
      credit_ok[k] = !fed_next[k] || (feed_q[k] ? (avail[k] > 5'd1) : (avail[k] != 5'd0));
    end
  end

  assign run_next     = (running & ~leave_now) | join_now;
  assign lanes_behind = waiting & member_q & ~join_ok_q & {4{enable_q}};

  assign first_of_group = skip_q && !last_skip;
  assign repeat_now     = decide && first_of_group && ((marks_on && below_q) || (lanes_behind != 4'd0));
  assign drop_now       = decide && first_of_group && marks_on && above_q && skip_next_q
                          && !repeat_now && (waiting == 4'd0) && (run_next != 4'd0);

  assign step = set_run && !drop_now && (run_next != 4'd0)
                && (!at_boundary || decide)
                && ((readable_q | ~run_next) == 4'hF)
                && (credit_ok == 4'hF);

  // SRAM read pins: the address is flop based, the enable one gate deep
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rd_en[k]                = step && run_next[k];
      rd_addr[7*k +: 7]       = lane_ptr[k][6:0];
      read_slot[3*k +: 3]     = read_base + offset[k][2:0];
    end
  end

  assign read_hold = running;

  // ===========================================================================
  // Set start
  // ===========================================================================
  logic [3:0] start_offset [4];
  logic [7:0] start_fill_of [4];
  logic [2:0] prog_step [4];
  logic [3:0] start_lanes;
  logic       start_go;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      prog_step[k] = prog[k] - prog[ref_member];
      if (offset_manual) begin
        start_offset[k]  = {prog_step[k][2], prog_step[k]};
        start_fill_of[k] = write_ptr[k] - {match_slot[ref_member] + start_offset[k], 4'd0};
      end else begin
        start_offset[k]  = match_slot[k] - match_slot[ref_member];
        start_fill_of[k] = write_ptr[k] - {match_slot[k], 4'd0};
      end
    end
  end

  // The reference lane's own fill is counted from its match in both modes,
  // so the give-up test is formed per lane and only then selected.
  logic [3:0] give_up_lane;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      give_up_lane[k] = (write_ptr[k] - {match_slot[k], 4'd0}) >= GIVE_UP_FILL;
    end
  end

  // start flags lag the match by one cycle, so only settled matches count
  assign start_lanes = member_q & (match_ready | {4{offset_manual}}) & start_ok_q;
  // While stopped, fed follows the active transmitters, so a set starts only
  // with a port to restart and runs only while it feeds one.
  assign start_go    = !set_run && enable && armed && match_ready[ref_member] && member_q[ref_member]
                       && start_ok_q[ref_member] && ((start_lanes == member_q) || give_up_q)
                       && (fed != 4'd0);

  // ===========================================================================
  // Main state
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_run     <= 1'b0;
      rptr        <= '0;
      at_boundary <= 1'b1;
      last_word   <= 1'b0;
      read_base   <= 3'd7;
      running     <= '0;
      waiting     <= '0;
      fed         <= '0;
      drained_q   <= '0;
      marks_on    <= 1'b0;
      last_skip   <= 1'b0;
      repeating   <= 1'b0;
      settled     <= 1'b0;
      restart_q   <= 1'b0;
      base_prog   <= '0;
      for (int k = 0; k < 4; k++) begin
        offset[k] <= '0;
      end
    end else begin
      settled <= !(step || drop_now || start_go);

      // Word place flags of the next pointer, kept as flops because every
      // read decision starts from them. The slot still being read is the
      // one before the pointer's while it waits at a boundary.
      if (start_go) begin
        at_boundary <= 1'b1;
        last_word   <= 1'b0;
        read_base   <= match_slot[ref_member][2:0] - 3'd1;
      end else if (drop_now) begin
        read_base   <= read_base + 3'd1;
      end else if (step) begin
        at_boundary <= last_word;
        last_word   <= !last_word && (rptr[3:0] == 4'd14);
        if (at_boundary) begin
          read_base <= read_base + 3'd1;
        end else if (last_word && repeating) begin
          read_base <= read_base - 3'd1;
        end
      end

      if (start_go) begin
        set_run   <= 1'b1;
        rptr      <= {match_slot[ref_member], 4'd0};
        running   <= start_lanes;
        waiting   <= '0;
        fed       <= tx_active & ~tx_release;
        marks_on  <= 1'b0;
        last_skip <= 1'b0;
        repeating <= 1'b0;
        restart_q <= !restart_q;
        base_prog <= prog[ref_member];
        for (int k = 0; k < 4; k++) begin
          offset[k] <= start_offset[k];
        end
      end else if (set_run) begin
        running <= run_next;
        fed     <= fed_next;
        // a lost header moves the lane's later slots, so its offset is void
        waiting <= waiting & member_q & ~join_now & ~header_lost;

        // A transmit reset leaves no lane fed, and the port phase that
        // follows its release is unrelated to the set, so the set stops and
        // starts again with a restart.
        if ((run_next == 4'd0) || (fed == 4'd0)) begin
          set_run <= 1'b0;
        end

        if ((tx_credit & fed) != 4'd0) begin
          marks_on <= 1'b1;
        end

        if (drop_now) begin
          rptr      <= rptr + 8'd16;
          last_skip <= 1'b1;
        end else if (step) begin
          if (at_boundary) begin
            last_skip <= skip_q;
            repeating <= repeat_now;
          end
          if (last_word && repeating) begin
            rptr      <= {rptr[7:4], 4'd0};
            repeating <= 1'b0;
          end else begin
            rptr <= rptr + 8'd1;
          end
        end

        // offsets of joining lanes
        for (int k = 0; k < 4; k++) begin
          if (member_q[k] && !running[k] && !waiting[k] && !header_lost[k]) begin
            if (offset_manual) begin
              offset[k]  <= {join_step[k][2], join_step[k]};
              waiting[k] <= 1'b1;
            end else if (armed && match_valid[k] && ref_matched_q) begin
              offset[k]  <= match_slot[k] + ref_base_q;
              waiting[k] <= 1'b1;
            end
          end
        end
      end else begin
        fed     <= tx_active & ~tx_release;
        running <= '0;
        waiting <= '0;
      end

      for (int k = 0; k < 4; k++) begin
        if (!drain[k]) begin
          drained_q[k] <= 1'b0;
        end else if (leave_now[k] || !running[k]) begin
          drained_q[k] <= 1'b1;
        end
      end
    end
  end

  assign drained     = drained_q;
  assign set_running = set_run;
  assign restart     = restart_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      offset_used[3*k +: 3] = offset[k][2:0];
    end
  end

  // ===========================================================================
  // Credits
  // ===========================================================================
  // A step's credit leaves the count one cycle later, from feed_q, and the
  // credit test allows for it, so the step is not on the counter's path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        avail[k] <= 5'(CREDITS_RESET);
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (!fed_next[k] && !fed[k]) begin
          avail[k] <= credits;
        end else if (feed_q[k] && !tx_credit[k]) begin
          avail[k] <= avail[k] - 5'd1;
        end else if (!feed_q[k] && tx_credit[k] && (avail[k] != credits)) begin
          avail[k] <= avail[k] + 5'd1;
        end
      end
    end
  end

  // ===========================================================================
  // Offset measure
  // ===========================================================================
  logic [3:0] candidates;
  logic       arm_wanted;
  logic       ref_data_hdr;

  assign candidates   = set_run ? (member_q & ~running & ~waiting) : member_q;
  assign arm_wanted   = !offset_manual && (set_run ? (candidates != 4'd0) : (enable && (member_q != 4'd0)));
  assign ref_data_hdr = hdr_write[ref_lane] && (write_type[ref_lane] != TYPE_SKIP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      target      <= '0;
      match_valid <= '0;
      match_ready <= '0;
      for (int k = 0; k < 4; k++) begin
        match_slot[k] <= '0;
      end
    end else begin
      match_ready <= match_valid;
      if (!armed) begin
        match_valid <= '0;
        if (arm_wanted && ref_data_hdr) begin
          armed  <= 1'b1;
          target <= write_seq[ref_lane] + TARGET_AHEAD;
        end
      end else if (start_go || !arm_wanted || !member_q[ref_lane]
                   || (ref_data_hdr && (write_seq[ref_lane] == target + TARGET_AHEAD))
                   || (set_run && ((candidates & ~match_valid) == 4'd0) && ref_matched_q)) begin
        armed <= 1'b0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (header_lost[k]) begin
            match_valid[k] <= 1'b0;
          end else if (hdr_write[k] && (write_type[k] != TYPE_SKIP) && (write_seq[k] == target) && !match_valid[k]) begin
            match_valid[k] <= 1'b1;
            match_slot[k]  <= write_slot[k];
          end
        end
      end
    end
  end

  // ===========================================================================
  // Registered flags
  // ===========================================================================
  logic [4:0] used_lane [4];
  logic [4:0] used_max;
  logic [7:0] low_mark;
  logic [7:0] high_mark;
  logic [7:0] level [4];

  // Credits in use per lane are registered before their maximum, and the
  // fill is delayed to match, because a step moves a word from one to the
  // other and a skew between them reads as a level one word low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        used_lane[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        used_lane[k] <= fed[k] ? credits - avail[k] + {4'd0, feed_q[k]} : 5'd0;
      end
    end
  end

  always_comb begin
    used_max = '0;
    for (int k = 0; k < 4; k++) begin
      if (used_lane[k] > used_max) begin
        used_max = used_lane[k];
      end
    end
  end

  // The marks are a codeword plus twice the level's jitter apart, so a repeat
  // never leaves the level above the high mark and a drop never below the low.
  assign low_mark  = {3'd0, start_fill} + PATH_WORDS;
  assign high_mark = low_mark + 8'd20;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      level[k] = fill_level_q[k] + {3'd0, used_q};
    end
  end

  // Skip places come from the running lanes whose header at the slot is
  // written. A lane that is about to leave empty has none there, and its
  // table still holds the codeword of the previous lap.
  logic skip_here;
  logic skip_after;

  always_comb begin
    skip_here  = 1'b0;
    skip_after = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (running[k] && (fill[k] != 8'd0) && (fill[k] <= FILL_LIMIT)) begin
        skip_here = skip_here || skip_table[k][lane_ptr[k][6:4]];
      end
      if (running[k] && (fill[k] > 8'd16) && (fill[k] <= FILL_LIMIT)) begin
        skip_after = skip_after || skip_table[k][3'(lane_ptr[k][6:4] + 3'd1)];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readable_q    <= '0;
      empty_q       <= '0;
      join_ok_q     <= '0;
      start_ok_q    <= '0;
      below_lane_q  <= '0;
      above_lane_q  <= '0;
      below_q       <= 1'b0;
      above_q       <= 1'b0;
      used_q        <= '0;
      skip_q        <= 1'b0;
      skip_next_q   <= 1'b0;
      ref_run_q     <= '0;
      ref_base_q    <= '0;
      ref_matched_q <= 1'b0;
      give_up_q     <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        fill_q[k]       <= '0;
        fill_level_q[k] <= '0;
      end
    end else begin
      used_q        <= used_max;
      ref_run_q     <= lowest(run_next);
      ref_base_q    <= offset[ref_lane] - match_slot[ref_lane];
      ref_matched_q <= armed && match_valid[ref_lane];
      give_up_q     <= give_up_lane[ref_member];
      for (int k = 0; k < 4; k++) begin
        fill_q[k]       <= fill[k];
        fill_level_q[k] <= fill_q[k];
        readable_q[k]   <= ((fill[k] >= 8'd2) || ((fill[k] == 8'd1) && !step)) && (fill[k] <= FILL_LIMIT);
        empty_q[k]      <= fill[k] == 8'd0;
        join_ok_q[k]    <= (fill[k] > {3'd0, start_fill}) && (fill[k] <= FILL_LIMIT);
        start_ok_q[k]   <= (start_fill_of[k] > {3'd0, start_fill}) && (start_fill_of[k] <= FILL_LIMIT);
        below_lane_q[k] <= running[k] && (level[k] < low_mark);
        above_lane_q[k] <= !running[k] || (level[k] > high_mark);
      end
      below_q     <= below_lane_q != 4'd0;
      above_q     <= above_lane_q == 4'hF;
      skip_q      <= skip_here;
      skip_next_q <= skip_after;
    end
  end

  // ===========================================================================
  // Words to the crossbar
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q      <= 1'b0;
      out_hdr_q    <= 1'b0;
      feed_q       <= '0;
      filler_q     <= '0;
      filler_ref_q <= '0;
      drop         <= 1'b0;
      repeat_skip  <= 1'b0;
    end else begin
      issue_q      <= step;
      out_hdr_q    <= step && at_boundary;
      feed_q       <= fed_next & {4{step}};
      filler_q     <= ~run_next;
      filler_ref_q <= lowest(run_next);
      drop         <= drop_now;
      repeat_skip  <= repeat_now && step;
    end
  end

  // Filler header: a running lane's header with data turned into idle
  logic [39:0]          ref_marker_seq;
  logic                 ref_skip;
  logic [WORD_BITS-1:0] filler_word;

  assign ref_marker_seq = rd_data[WORD_BITS*filler_ref_q +: 40];
  assign ref_skip       = rd_data[WORD_BITS*filler_ref_q + 41];

  always_comb begin
    filler_word = '0;
    if (out_hdr_q) begin
      filler_word[39:0]  = ref_marker_seq;
      filler_word[41:40] = ref_skip ? TYPE_SKIP : TYPE_IDLE;
    end
  end

  // which transmitting lanes take this step's words, in step with out_valid
  assign feed = feed_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      out_valid[k] = issue_q;
      out_hdr[k]   = out_hdr_q;
      out_data[WORD_BITS*k +: WORD_BITS] = filler_q[k] ? filler_word : rd_data[WORD_BITS*k +: WORD_BITS];
    end
  end

  // ===========================================================================
  // Crossbar hold
  // ===========================================================================
  // The last word of the codeword left the SRAM in the cycle the pointer
  // reached the boundary, so selects that change two cycles after this flag
  // miss it.
  assign held = hold && (!set_run || at_boundary);

endmodule
