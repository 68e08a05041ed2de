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
  input  logic [15:0]                 offset_prog,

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
  output logic [15:0]                 offset_used,
  output logic                        drop,
  output logic                        repeat_skip
);

  // Transmit path words counted in the fill level at the earliest start phase,
  // less one word, so a steady set sits one to three words above start_fill.
  localparam logic [7:0] PATH_WORDS   = 8'd8;
  localparam logic [7:0] TARGET_AHEAD  = 8'd4;
  localparam logic [7:0] GIVE_UP_AHEAD = 8'd6;
  localparam logic [7:0] GIVE_UP_FILL  = 8'd80;
  localparam logic [7:0] FILL_LIMIT    = 8'd111;

  // A join or start leaves a word for the flag's age and two for the level's
  // movement below the fill limit.
  localparam logic [7:0] JOIN_LIMIT    = 8'd108;

  // A matched lane lies at most six codewords behind its read address. A
  // waiting lane's fill from 128 to 159 therefore means a lane ahead by more
  // than the SRAM holds, which the drops bring into range, and not one
  // behind.
  localparam logic [7:0] BEHIND_FILL   = 8'd160;

  // ===========================================================================
  // Unpacked views
  // ===========================================================================
  logic [7:0] write_ptr [4];
  logic [7:0] write_seq [4];
  logic [1:0] write_type [4];
  logic [3:0] write_slot [4];
  logic [7:0] skip_table [4];
  logic [3:0] prog [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_ptr[k]  = wr_ptr[8*k +: 8];
      write_seq[k]  = hdr_seq[8*k +: 8];
      write_type[k] = hdr_type[2*k +: 2];
      write_slot[k] = hdr_slot[4*k +: 4];
      skip_table[k] = slot_skip[8*k +: 8];
      prog[k]       = offset_prog[4*k +: 4];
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
  logic [1:0] join_debt;
  logic [3:0] credit_q;

  // buffer settings of the running set
  logic [4:0] start_fill_held;
  logic [4:0] credits_held;
  logic       settings_wait_q;
  logic       credits_loaded_q;

  // offset measure
  logic       armed;
  logic [7:0] target;
  logic [1:0] target_lane;
  logic [3:0] target_members;
  logic [3:0] match_valid;
  logic [3:0] match_ready;
  logic [3:0] match_slot [4];

  // registered flags
  logic [7:0] fill_q [4];
  logic [7:0] fill_level_q [4];
  logic [3:0] readable_q;
  logic [3:0] empty_q;
  logic [3:0] join_ok_q;
  logic [3:0] short_q;
  logic [3:0] ahead_q;
  logic [3:0] overfull_q;
  logic [3:0] room_lane_q;
  logic       room_q;
  logic [3:0] match_reached;
  logic [3:0] measured_q;
  logic [3:0] start_room_q;
  logic [3:0] below_lane_q;
  logic [3:0] above_lane_q;
  logic [3:0] return_lane_q;
  logic       below_q;
  logic       above_q;
  logic       return_q;
  logic [4:0] used_q;
  logic       skip_q;
  logic       skip_next_q;
  logic       next_seen_q;
  logic       wait_room_q;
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
  logic [3:0] stop_q;
  logic [3:0] stop_seen_q;
  logic [3:0] join_now;
  logic [3:0] measure_now;
  logic [3:0] run_next;
  logic [3:0] fed_next;
  logic [3:0] credit_ok;
  logic [3:0] lanes_behind;
  logic [3:0] lanes_stuck;
  logic       at_decision;
  logic       decide;
  logic       first_of_group;
  logic       repeat_due;
  logic       repeat_now;
  logic       drop_due;
  logic       drop_wait;
  logic       drop_now;
  logic       step;

  // A drop reads no word, so it is taken while the crossbar holds the
  // reader too. A hold that comes after a drop without one is kept for the
  // next boundary, since the drop has already taken this one. Either way a
  // boundary pauses the reads no longer than a drop alone, which the
  // transmit FIFO covers at a depth of 8.
  logic dropped_q;

  assign at_decision = set_run && at_boundary && settled;
  assign decide      = at_decision && (!hold || dropped_q);

  // A lane that the set starts to feed takes its first word, a header, only
  // while no fed lane has more than a codeword of words in use. With more,
  // the other transmitters still hold the codeword before it, and the new
  // lane would send the header at that codeword's boundary. The read waits
  // at the boundary for the credits to come back, which happens only with
  // CREDITS above 16. The flag is a cycle old, but no step comes between it
  // and a boundary's first read.
  localparam logic [4:0] FEED_ROOM = 5'd16;

  logic [3:0] feed_fresh;
  logic       feed_room_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_room_q <= 1'b1;
    end else begin
      feed_room_q <= 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (fed[k] && ((credits_held - avail[k] + {4'd0, feed_q[k]}) > FEED_ROOM)) begin
          feed_room_q <= 1'b0;
        end
      end
    end
  end

  // A running lane past the fill limit would stall every read, so it leaves
  // at once and is measured again.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      leave_now[k]  = running[k] && (!member_q[k] || overfull_q[k] || (decide && stop_seen_q[k] && empty_q[k]));
      join_now[k]   = decide && waiting[k] && member_q[k] && !drain[k] && join_ok_q[k] && match_reached[k] && enable_q;
      fed_next[k]   = decide ? tx_active[k] && !tx_release[k] : fed[k] && tx_active[k];
      feed_fresh[k] = (avail[k] == credits_held) && !feed_q[k];
      credit_ok[k]  = !fed_next[k] || ((feed_q[k] ? (avail[k] > 5'd1) : (avail[k] != 5'd0))
                                       && (feed_room_q || !feed_fresh[k]));
    end
  end

  assign run_next     = (running & ~leave_now) | join_now;
  assign lanes_behind = waiting & member_q & short_q & {4{enable_q}};
  assign lanes_stuck  = ahead_q | (short_q & {4{!room_q}});

  // A repeat made for a lane behind leaves a codeword of debt, paid back by
  // a drop once every running lane is at the return mark, so a late join
  // does not keep the extra latency. A lane behind gets no repeat that would
  // take a running lane past the join limit. A waiting lane holds back drops
  // only while the enable that its join uses is set, so a set with a lane
  // held out by ENABLE keeps its level between the marks, and a join and a
  // drop never meet at one boundary. A lane above the join limit, or behind
  // with no room for a repeat, cannot join at the boundary and holds back no
  // drop.
  assign first_of_group = skip_q && !last_skip;
  assign repeat_due     = at_decision && first_of_group && ((marks_on && below_q) || ((lanes_behind != 4'd0) && room_q));
  assign repeat_now     = repeat_due && decide;

  // A drop is judged in the first decision cycle at a boundary only. The
  // level moves while the reader waits there for a hold or a credit, and a
  // drop taken after such a wait would add its pause to the wait's.
  logic judged_q;

  // The drop steps over the first skip codeword, so it needs the header of
  // the second written. The marks are tested on the level, so at CREDITS
  // above the reset value a due drop can find fewer than 17 words in the
  // SRAM. The reader then waits at the boundary for that header, but only
  // while every fed lane has more than 8 words in use. That is what covers
  // a boundary's pause at a depth of 8, so the wait never runs a
  // transmitter dry, and at a depth of 8 the reader never waits.
  localparam logic [4:0] WAIT_ROOM = 5'd8;

  assign drop_due  = at_decision && !judged_q && first_of_group && marks_on
                     && (above_q || ((join_debt != 2'd0) && return_q))
                     && !repeat_due && ((waiting & ~lanes_stuck & {4{enable_q}}) == 4'd0) && (run_next != 4'd0);
  assign drop_now  = drop_due && next_seen_q && skip_next_q;
  assign drop_wait = drop_due && !next_seen_q && wait_room_q;

  assign step = set_run && !drop_now && !drop_wait && (run_next != 4'd0)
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
  logic [3:0] prog_step [4];
  logic [3:0] start_lanes;
  logic       start_go;
  logic       credits_home;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      prog_step[k] = prog[k] - prog[ref_member];
      if (offset_manual) begin
        start_offset[k]  = prog_step[k];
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

  // Start flags lag the match by one cycle, so only settled matches count.
  // The start fill is tested on the write pointer as it stands, so that a
  // set starts in the cycle after its third word is written, and the upper
  // bound is a cycle old, which JOIN_LIMIT allows for.
  logic [3:0] start_ok;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      start_ok[k] = (start_fill_of[k] > {3'd0, start_fill_held}) && start_room_q[k];
    end
  end

  assign start_lanes = member_q & (match_ready | {4{offset_manual}}) & start_ok;
  // While stopped, fed follows the active transmitters, so a set starts only
  // with a port to restart and runs only while it feeds one. A start waits
  // out a hold, since its first read would come late to the restarted
  // boundary. It also waits until every fed lane has all its credits back,
  // because the restart cuts the port's codeword in progress, which would
  // otherwise be the set's last one.
  assign start_go    = !set_run && enable && armed && match_ready[ref_member] && member_q[ref_member]
                       && start_ok[ref_member] && ((start_lanes == member_q) || give_up_q)
                       && (fed != 4'd0) && credits_home && !settings_wait_q && !hold;

  // ===========================================================================
  // Buffer settings
  // ===========================================================================
  // The set keeps the START_FILL and CREDITS it started with, and a lane that
  // joins takes them too, because marks moved under a running set meet a
  // level built on the old ones. While stopped the copies follow the
  // registers, except on the start edge.
  //
  // A transmitter stays fed while its set is stopped, and the credits of the
  // last reads come back after the stop. The copies therefore load only once
  // every fed lane holds all its credits, and the counters then load the new
  // value. A start waits while a new value is pending and for one cycle after
  // it loads, so that the start fill test, the marks and the counters all use
  // the same values.
  logic settings_load;
  logic settings_differ;

  always_comb begin
    credits_home = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (fed[k] && (feed_q[k] || (avail[k] != credits_held))) begin
        credits_home = 1'b0;
      end
    end
  end

  assign settings_differ = (start_fill != start_fill_held) || (credits != credits_held);
  assign settings_load   = !set_run && !start_go && credits_home;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_fill_held  <= 5'(START_FILL_MIN);
      credits_held     <= 5'(CREDITS_RESET);
      settings_wait_q  <= 1'b0;
      credits_loaded_q <= 1'b0;
    end else begin
      settings_wait_q  <= settings_differ;
      credits_loaded_q <= settings_load && (credits != credits_held);
      if (settings_load) begin
        start_fill_held <= start_fill;
        credits_held    <= credits;
      end
    end
  end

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
      join_debt   <= '0;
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
        join_debt <= '0;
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

        if ((credit_q & fed) != 4'd0) begin
          marks_on <= 1'b1;
        end

        // join debt
        if (drop_now) begin
          if (join_debt != 2'd0) begin
            join_debt <= join_debt - 2'd1;
          end
        end else if (step && repeat_now) begin
          if (marks_on && below_q) begin
            join_debt <= '0;
          end else if (join_debt != 2'd3) begin
            join_debt <= join_debt + 2'd1;
          end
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

        // Offsets of joining lanes are measured in both modes, because a
        // lost header or lock moves a lane's later slots away from the
        // programmed offset.
        for (int k = 0; k < 4; k++) begin
          if (measure_now[k]) begin
            offset[k]  <= match_slot[k] + ref_base_q;
            waiting[k] <= 1'b1;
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      judged_q <= 1'b0;
    end else if (!set_run || step || drop_now || start_go) begin
      judged_q <= 1'b0;
    end else if (at_decision && !drop_wait) begin
      judged_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q <= 1'b0;
    end else if (!set_run || step || start_go) begin
      dropped_q <= 1'b0;
    end else if (drop_now && !hold) begin
      dropped_q <= 1'b1;
    end
  end

  // ===========================================================================
  // Restart toggle
  // ===========================================================================
  // A core reset clears the toggle only once the reset has been seen here
  // for RESET_SEEN cycles, because tx_port takes the reset and the toggle
  // through separate synchronizers and must see the reset first. The reset
  // can take three tx_clk cycles (4.8 ns) longer than the toggle to cross,
  // a phase cycle and two extra capturing cycles, and the toggle falls nine
  // core cycles (8.5 ns) after the reset. The delay line fills from the
  // reset itself, so it needs no reset value.
  localparam int RESET_SEEN = 8;

  logic [RESET_SEEN-1:0] reset_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_age <= {reset_age[RESET_SEEN-2:0], 1'b1};
    end else begin
      reset_age <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_age[RESET_SEEN-1]) begin
        restart_q <= 1'b0;
      end
    end else if (start_go) begin
      restart_q <= !restart_q;
    end
  end

  assign restart = restart_q;

  // the offset in force reads zero while the lane is out of a running set
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      offset_used[4*k +: 4] = (set_run && running[k]) ? offset[k] : 4'd0;
    end
  end

  // ===========================================================================
  // Credits
  // ===========================================================================
  // The level counts a returned credit two core cycles after the counter
  // does. The marks lie in whole words, placed for a credit loop one core
  // cycle longer and a start one core cycle later, each of which lowers the
  // level by 0.6 word against them. The delay keeps the phase that section
  // 6.4 gives, while the reads use the credit at once.
  logic [3:0] credit_q2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q  <= '0;
      credit_q2 <= '0;
    end else begin
      credit_q2 <= credit_q;
      for (int k = 0; k < 4; k++) begin
        credit_q[k] <= tx_credit[k] && (feed_q[k] || (avail[k] != credits_held));
      end
    end
  end

  // A step's credit leaves the count one cycle later, from feed_q, and the
  // credit test allows for it, so the step is not on the counter's path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        avail[k] <= 5'(CREDITS_RESET);
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if ((!fed_next[k] && !fed[k]) || credits_loaded_q) begin
          avail[k] <= credits_held;
        end else if (feed_q[k] && !tx_credit[k]) begin
          avail[k] <= avail[k] - 5'd1;
        end else if (!feed_q[k] && tx_credit[k] && (avail[k] != credits_held)) begin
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
  logic       ref_hdr;
  logic       ref_data_hdr;
  logic       ref_moved;
  logic       members_grew;
  logic [7:0] seq_from_target;
  logic [3:0] slot_from_target;
  logic       give_up_now;

  // A stopped set measures only while it feeds a transmitter, so a measure
  // made during a transmit reset never starts the set late past its target,
  // and only once its fed lanes have all their credits back, so a start that
  // waits for them is not taken past its target either.
  assign candidates   = set_run ? (member_q & ~running & ~waiting) : member_q;
  assign arm_wanted   = set_run ? (candidates != 4'd0) : (enable && (member_q != 4'd0) && (fed != 4'd0) && credits_home);
  assign ref_hdr      = hdr_write[ref_lane];
  assign ref_data_hdr = ref_hdr && (write_type[ref_lane] != TYPE_SKIP);

  // The target belongs to the lane that gave it, so a new reference lane
  // starts a new measure, and no match of the old one is kept.
  assign ref_moved = (ref_lane != target_lane) || (!set_run && (ref_member != target_lane));

  // A lane that becomes a member after the arm may already have passed its
  // target header, so a stopped set measures again rather than start without
  // it at the fallback.
  assign members_grew = !set_run && ((member_q & ~target_members) != 4'd0);

  // The measure gives up when the reference lane writes its sixth header
  // past its target, skips included, or a data or idle header outside the
  // numbers that lead there. The window is then fixed in time whatever the
  // skip groups, and a stale target or a reference already past it gives
  // up at its next header instead of a sequence wrap later.
  assign seq_from_target  = write_seq[ref_lane] - target + TARGET_AHEAD;
  assign slot_from_target = write_slot[ref_lane] - match_slot[ref_lane];
  assign give_up_now      = (ref_data_hdr && (seq_from_target >= GIVE_UP_AHEAD + TARGET_AHEAD))
                            || (ref_hdr && match_valid[ref_lane] && (slot_from_target >= GIVE_UP_AHEAD[3:0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed          <= 1'b0;
      target         <= '0;
      target_lane    <= '0;
      target_members <= '0;
      match_valid    <= '0;
      match_ready    <= '0;
      for (int k = 0; k < 4; k++) begin
        match_slot[k] <= '0;
      end
    end else begin
      match_ready <= match_valid;
      if (!armed) begin
        match_valid <= '0;
        if (arm_wanted && ref_data_hdr) begin
          armed          <= 1'b1;
          target         <= write_seq[ref_lane] + TARGET_AHEAD;
          target_lane    <= ref_lane;
          target_members <= member_q;
        end
      end else if (start_go || !arm_wanted || !member_q[ref_lane] || ref_moved || members_grew || give_up_now
                   || (set_run && ((candidates & ~match_valid) == 4'd0) && ref_matched_q)) begin
        armed <= 1'b0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (header_lost[k] || !member_q[k]) begin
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
  logic [7:0] return_mark;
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
        used_lane[k] <= fed[k] ? credits_held - avail[k] + {4'd0, feed_q[k]} + {4'd0, credit_q[k]} + {4'd0, credit_q2[k]}
                                : 5'd0;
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
  assign low_mark    = {3'd0, start_fill_held} + PATH_WORDS;
  assign high_mark   = low_mark + 8'd20;
  assign return_mark = low_mark + 8'd16;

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
  logic next_seen;
  logic wait_room;

  always_comb begin
    skip_here  = 1'b0;
    skip_after = 1'b0;
    next_seen  = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (running[k] && (fill[k] != 8'd0) && (fill[k] <= FILL_LIMIT)) begin
        skip_here = skip_here || skip_table[k][lane_ptr[k][6:4]];
      end
      if (running[k] && (fill[k] > 8'd16) && (fill[k] <= FILL_LIMIT)) begin
        skip_after = skip_after || skip_table[k][3'(lane_ptr[k][6:4] + 3'd1)];
        next_seen  = 1'b1;
      end
    end
  end

  always_comb begin
    wait_room = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (fed[k] && ((credits_held - avail[k]) <= WAIT_ROOM)) begin
        wait_room = 1'b0;
      end
    end
  end

  // A rejoining lane's slots before its match may hold words from before a
  // held writer's gap, so a lane joins only once it reads at or past the
  // match. Lanes that wait at a good fill are not behind and cause no repeat.
  logic [3:0] slot_from_match [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_from_match[k] = lane_ptr[k][7:4] - match_slot[k];
      measure_now[k]     = member_q[k] && !running[k] && !waiting[k] && !header_lost[k]
                           && armed && match_valid[k] && ref_matched_q;
    end
  end

  // The slot distance wraps after 16 slots, so a lane held out long enough
  // would read as before its match again. The flag is therefore taken from
  // the distance only once, in the cycle after the offset loads, and later
  // set when the read slot meets the match, which it passes at every
  // boundary. It is current at a decision, since the pointer rests for a
  // cycle at each boundary.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_reached <= '0;
      measured_q    <= '0;
    end else begin
      measured_q <= measure_now;
      for (int k = 0; k < 4; k++) begin
        if (!waiting[k]) begin
          match_reached[k] <= 1'b0;
        end else if (measured_q[k]) begin
          match_reached[k] <= !slot_from_match[k][3];
        end else if (slot_from_match[k] == 4'd0) begin
          match_reached[k] <= 1'b1;
        end
      end
    end
  end

  // A lane whose writer has stopped (drained, or held after a lost header)
  // reads down to its leave, so its level is no reason for a repeat. It
  // leaves only once its stop has reached the low mark's test, which takes
  // two cycles, or a stop flagged at a boundary would meet a test that
  // still counts the lane.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readable_q    <= '0;
      empty_q       <= '0;
      join_ok_q     <= '0;
      short_q       <= '0;
      ahead_q       <= '0;
      overfull_q    <= '0;
      room_lane_q   <= '0;
      room_q        <= 1'b0;
      start_room_q  <= '0;
      below_lane_q  <= '0;
      above_lane_q  <= '0;
      return_lane_q <= '0;
      stop_q        <= '0;
      stop_seen_q   <= '0;
      below_q       <= 1'b0;
      above_q       <= 1'b0;
      return_q      <= 1'b0;
      used_q        <= '0;
      skip_q        <= 1'b0;
      skip_next_q   <= 1'b0;
      next_seen_q   <= 1'b0;
      wait_room_q   <= 1'b0;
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
      ref_run_q     <= lowest(start_go ? start_lanes : run_next);
      ref_base_q    <= offset[ref_lane] - match_slot[ref_lane];
      ref_matched_q <= armed && match_valid[ref_lane];
      give_up_q     <= give_up_lane[ref_member];
      for (int k = 0; k < 4; k++) begin
        fill_q[k]       <= fill[k];
        fill_level_q[k] <= fill_q[k];
        readable_q[k]   <= ((fill[k] >= 8'd2) || ((fill[k] == 8'd1) && !step)) && (fill[k] <= FILL_LIMIT);
        empty_q[k]      <= fill[k] == 8'd0;
        join_ok_q[k]    <= (fill[k] > {3'd0, start_fill_held}) && (fill[k] <= JOIN_LIMIT);
        short_q[k]      <= (fill[k] <= {3'd0, start_fill_held}) || (fill[k] >= BEHIND_FILL);
        ahead_q[k]      <= (fill[k] > JOIN_LIMIT) && (fill[k] < BEHIND_FILL);
        overfull_q[k]   <= (fill[k] > FILL_LIMIT) && !start_go;
        room_lane_q[k]  <= !running[k] || (fill[k] <= JOIN_LIMIT - 8'd16);
        start_room_q[k] <= start_fill_of[k] <= JOIN_LIMIT;
        below_lane_q[k] <= running[k] && !drain[k] && !header_lost[k] && (level[k] < low_mark);
        above_lane_q[k] <= !running[k] || (level[k] > high_mark);
        return_lane_q[k] <= !running[k] || (level[k] >= return_mark);
      end
      stop_q      <= drain | header_lost;
      stop_seen_q <= stop_q & (drain | header_lost);
      below_q     <= below_lane_q != 4'd0;
      above_q     <= above_lane_q == 4'hF;
      return_q    <= return_lane_q == 4'hF;
      room_q      <= room_lane_q == 4'hF;
      skip_q      <= skip_here;
      skip_next_q <= skip_after;
      next_seen_q <= next_seen;
      wait_room_q <= wait_room;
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
  assign held = hold && (!set_run || (at_boundary && !dropped_q));

endmodule
