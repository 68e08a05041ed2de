// ----------------------------------------------------------------------------
// seq.sv  Lane reversal and rejoin sequencer
// ----------------------------------------------------------------------------
module seq
  import retimer_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // configuration
  input  logic        ctrl_enable,
  input  logic        ctrl_asym,
  input  logic [15:0] lock_timeout,
  input  logic        apply_request,

  // lanes
  input  logic [7:0]  lane_ready,
  input  logic [7:0]  lane_locked,
  input  logic [7:0]  lane_tx_empty,
  output logic [7:0]  lane_enable,
  output logic [7:0]  lane_dir_tx,

  // pins
  output logic [7:0]  lane_dir,
  output logic [15:0] lane_state,

  // regional clock gates
  output logic [7:0]  gate_lane,
  output logic        gate_down,
  output logic        gate_up,

  // writers
  output logic [7:0]  write_enable,
  input  logic [7:0]  write_stopped,

  // readers (down: receivers 0-3, up: receivers 4-7)
  output logic [3:0]  member_down,
  output logic [3:0]  member_up,
  output logic [3:0]  drain_down,
  output logic [3:0]  drain_up,
  output logic [3:0]  tx_active_down,
  output logic [3:0]  tx_active_up,
  output logic [3:0]  tx_release_down,
  output logic [3:0]  tx_release_up,
  output logic        hold_down,
  output logic        hold_up,
  input  logic [3:0]  running_down,
  input  logic [3:0]  running_up,
  input  logic [3:0]  drained_down,
  input  logic [3:0]  drained_up,
  input  logic [3:0]  fed_down,
  input  logic [3:0]  fed_up,
  input  logic [15:0] tx_source,
  input  logic        held_down,
  input  logic        held_up,

  // crossbar apply, bit 0 port A slices, bit 1 port B slices
  output logic [1:0]  xbar_apply,

  // status
  output logic        status_config,
  output logic        status_busy,
  output logic        status_fail
);

  // lanes 2 and 6 reverse between the configurations
  localparam logic [7:0] RX_SYMMETRIC  = 8'b0011_1100;
  localparam logic [7:0] RX_ASYMMETRIC = 8'b0111_1000;
  localparam logic [7:0] PAIR          = 8'b0100_0100;

  // Core cycles that a turning lane stays off before lane_dir changes. The
  // lane's output is zero 3 core cycles and 6 tx_clk cycles (synchronizer
  // with two extra cycles, phase and output register) after lane_on falls,
  // 12.4 ns in all, and lane_dir changes 16 cycles (15.1 ns) after it.
  localparam int TURN_CYCLES = 14;

  typedef enum logic [3:0] {
    IDLE,
    STOP,
    DISABLE,
    GATE_OFF,
    GATE_ON,
    ENABLE,
    LOCK,
    APPLY_HOLD
  } state_t;

  state_t      state;
  logic        asym;
  logic        enable_q;
  logic        request_q;
  logic        apply_pending;
  logic        fail;
  logic [7:0]  enabled;
  logic [7:0]  gates;
  logic        gate_down_q;
  logic        gate_up_q;
  logic [7:0]  stopping;
  logic [7:0]  releasing;
  logic [1:0]  applied;
  logic [5:0]  prescale;
  logic [15:0] lock_count;
  logic [7:0]  dir_q;
  logic [7:0]  dir_tx_q;
  logic [7:0]  lane_on;
  logic [15:0] state_q;

  // ===========================================================================
  // Lane roles
  // ===========================================================================
  logic [7:0] receivers;
  logic [7:0] transmitters;
  logic [7:0] old_receiver;
  logic [7:0] old_transmitter;
  logic [7:0] running;
  logic [7:0] drained;
  logic [7:0] fed;
  logic [7:0] active_rx;

  assign receivers       = asym ? RX_ASYMMETRIC : RX_SYMMETRIC;
  assign transmitters    = ~receivers;
  assign old_receiver    = receivers & PAIR;
  assign old_transmitter = transmitters & PAIR;

  // fed is indexed by transmitting lane: down set feeds port B
  assign running = {running_up, running_down};
  assign drained = {drained_up, drained_down};
  assign fed     = {fed_down, fed_up};

  // A fed transmitter forwards only while its crossbar source runs, and
  // sends filler otherwise
  logic [7:0] forwarding;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (i < 4) begin
        forwarding[i] = fed[i] && running_up[tx_source[2*i +: 2]];
      end else begin
        forwarding[i] = fed[i] && running_down[tx_source[2*i +: 2]];
      end
    end
  end

  // CTRL.ENABLE only holds back starts and joins, which the readers gate, so
  // a running set runs on while it is 0.
  assign active_rx = receivers & lane_on & lane_ready & lane_locked;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_enable[i] = active_rx[i] && !stopping[i];
    end
  end

  logic [7:0] member;
  logic [7:0] tx_active;

  assign member    = active_rx & ~(stopping & drained);
  assign tx_active = transmitters & lane_on & lane_ready;

  assign member_down    = member[3:0];
  assign member_up      = member[7:4];
  // drain only once the writer has ended its last codeword
  assign drain_down     = stopping[3:0] & write_stopped[3:0];
  assign drain_up       = stopping[7:4] & write_stopped[7:4];
  assign tx_active_down = tx_active[7:4];
  assign tx_active_up   = tx_active[3:0];

  // a released transmitter finishes its codeword at the set's next boundary
  assign tx_release_down = releasing[7:4];
  assign tx_release_up   = releasing[3:0];

  // ===========================================================================
  // Lock wait
  // ===========================================================================
  logic timed_out;

  assign timed_out = (lock_timeout != 16'd0) && (lock_count >= lock_timeout);

  // ===========================================================================
  // Sequence
  // ===========================================================================
  logic pair_stopped;
  logic pair_down;
  logic pair_up;
  logic joined;

  assign pair_stopped = ((drained | ~stopping) & old_receiver) == old_receiver
                        && ((fed | lane_tx_empty) & old_transmitter) == old_transmitter
                        && (fed & old_transmitter) == 8'd0;
  assign pair_down    = (lane_ready & PAIR) == 8'd0;
  assign pair_up      = (lane_ready & PAIR) == PAIR;
  assign joined       = (running & old_receiver) == old_receiver;

  // Each port's selects change while its own reader holds at a boundary: the
  // pulse goes out the cycle after the hold is seen, and the hold ends one
  // cycle after the pulse, so the first word of the next codeword meets the
  // new selects. A port is applied alone, so no set waits for the other.
  task automatic apply_port(input logic down_ready, input logic up_ready);
    if (hold_up && up_ready && !applied[0]) begin
      xbar_apply[0] <= 1'b1;
      applied[0]    <= 1'b1;
    end
    if (hold_down && down_ready && !applied[1]) begin
      xbar_apply[1] <= 1'b1;
      applied[1]    <= 1'b1;
    end
    if (applied[0]) begin
      hold_up <= 1'b0;
    end
    if (applied[1]) begin
      hold_down <= 1'b0;
    end
  endtask

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      asym          <= 1'b0;
      enable_q      <= 1'b0;
      request_q     <= 1'b0;
      apply_pending <= 1'b0;
      fail          <= 1'b0;
      enabled       <= '1;
      gates         <= '1;
      stopping      <= '0;
      releasing     <= '0;
      applied       <= '0;
      prescale      <= '0;
      lock_count    <= '0;
      xbar_apply    <= '0;
      hold_down     <= 1'b0;
      hold_up       <= 1'b0;
    end else begin
      enable_q   <= ctrl_enable;
      request_q  <= ctrl_asym;
      xbar_apply <= '0;
      if (apply_request) begin
        apply_pending <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (enable_q && (request_q != asym)) begin
            fail     <= 1'b0;
            stopping <= old_receiver;
            state    <= STOP;
          end else if (apply_pending) begin
            hold_down <= 1'b1;
            hold_up   <= 1'b1;
            applied   <= '0;
            state     <= APPLY_HOLD;
          end
        end

        STOP: begin
          // the old transmitter is released once it has the last codeword
          if (((drained | ~stopping) & old_receiver) == old_receiver) begin
            releasing <= old_transmitter;
          end
          if (pair_stopped && ((releasing & old_transmitter) == old_transmitter)) begin
            enabled <= enabled & ~PAIR;
            state   <= DISABLE;
          end
        end

        DISABLE: begin
          if (pair_down) begin
            gates     <= gates & ~PAIR;
            hold_down <= 1'b1;
            hold_up   <= 1'b1;
            applied   <= '0;
            state     <= GATE_OFF;
          end
        end

        GATE_OFF: begin
          apply_port(held_down, held_up);
          if (applied == 2'b11) begin
            asym      <= !asym;
            stopping  <= '0;
            releasing <= '0;
            gates     <= '1;
            state     <= GATE_ON;
          end
        end

        GATE_ON: begin
          enabled <= '1;
          state   <= ENABLE;
        end

        ENABLE: begin
          prescale   <= '0;
          lock_count <= '0;
          if (pair_up) begin
            state <= LOCK;
          end
        end

        LOCK: begin
          prescale <= prescale + 6'd1;
          if (prescale == 6'd63) begin
            lock_count <= lock_count + 16'd1;
          end
          if (joined) begin
            state <= IDLE;
          end else if (timed_out || (request_q != asym)) begin
            fail  <= 1'b1;
            state <= IDLE;
          end
        end

        APPLY_HOLD: begin
          apply_port(held_down, held_up);
          if (applied == 2'b11) begin
            apply_pending <= 1'b0;
            state         <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign gate_lane     = gates;
  assign status_config = asym;
  assign status_busy   = (state != IDLE);
  assign status_fail   = fail;

  // ===========================================================================
  // Half gates
  // ===========================================================================
  // A half stays clocked while its set runs or feeds, while sets may start,
  // and while one of its writers is enabled or ends a codeword, because a
  // stopped set's writers run on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_down_q <= 1'b1;
      gate_up_q   <= 1'b1;
    end else begin
      gate_down_q <= ctrl_enable || enable_q || (running_down != 4'd0) || (fed_down != 4'd0) || hold_down
                     || (write_stopped[3:0] != 4'hF);
      gate_up_q   <= ctrl_enable || enable_q || (running_up != 4'd0) || (fed_up != 4'd0) || hold_up
                     || (write_stopped[7:4] != 4'hF);
    end
  end

  assign gate_down = gate_down_q;
  assign gate_up   = gate_up_q;

  // ===========================================================================
  // Direction turnaround
  // ===========================================================================
  // A lane whose direction is to change is kept off, and lane_dir changes
  // only once it has been off for TURN_CYCLES, so its output is zero by then.
  // The lane is enabled again one cycle after its control takes the new
  // direction. A core reset turns the pair in the same way. The count is a
  // shift of ones that the reset also feeds, so it needs no reset of its own
  // and leaves no unknown direction after power-up. Only lanes 2 and 6 turn,
  // so the other lanes' directions are constants.
  logic [TURN_CYCLES-1:0] pair_off_time;
  logic                   pair_off;

  assign lane_on  = enabled & ~(lane_dir_tx ^ transmitters);
  assign pair_off = !rst_n || ((lane_on & PAIR) == 8'd0);

  always_ff @(posedge clk) begin
    if (pair_off) begin
      pair_off_time <= {pair_off_time[TURN_CYCLES-2:0], 1'b1};
    end else begin
      pair_off_time <= '0;
    end
    if (pair_off_time[TURN_CYCLES-1]) begin
      dir_q <= transmitters;
    end
  end

  // lane controls, registered for the spine
  always_ff @(posedge clk) begin
    lane_enable <= lane_on;
    dir_tx_q    <= dir_q;
  end

  assign lane_dir_tx = (dir_tx_q & PAIR) | (transmitters & ~PAIR);

  // ===========================================================================
  // Pin registers
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (!lane_on[i]) begin
          state_q[2*i +: 2] <= STATE_OFF;
        end else if (stopping[i] || releasing[i]) begin
          state_q[2*i +: 2] <= STATE_DRAIN;
        end else if ((receivers[i] && running[i]) || (transmitters[i] && forwarding[i])) begin
          state_q[2*i +: 2] <= STATE_RUN;
        end else begin
          state_q[2*i +: 2] <= STATE_TRAIN;
        end
      end
    end
  end

  assign lane_dir   = (dir_q & PAIR) | (transmitters & ~PAIR);
  assign lane_state = state_q;

endmodule
