// ----------------------------------------------------------------------------
// core_regs.sv  Core clock register file
// ----------------------------------------------------------------------------
module core_regs
  import retimer_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Access from the register bridge, read data two cycles later
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Control
  output logic        ctrl_enable,
  output logic        ctrl_asym,
  output logic        ctrl_offset_manual,
  output logic [4:0]  start_fill,
  output logic [4:0]  credits,
  output logic [15:0] lock_timeout,
  output logic [15:0] xbar_map,
  output logic        xbar_apply,
  output logic [31:0] offset_prog,

  // Sequencer and buffer status
  input  logic        status_config,
  input  logic        status_busy,
  input  logic        status_fail,
  input  logic        status_down_run,
  input  logic        status_up_run,
  input  logic [7:0]  lane_dir,
  input  logic [15:0] lane_state,
  input  logic [31:0] offset_force,

  // Lane status and events
  input  logic [7:0]  lane_locked,
  input  logic [7:0]  hdr_err,
  input  logic [7:0]  align_err,
  input  logic [31:0] align_words,
  input  logic [7:0]  overflow,
  input  logic [7:0]  underflow,
  input  logic        drop_down,
  input  logic        repeat_down,
  input  logic        drop_up,
  input  logic        repeat_up
);

  localparam logic [5:0] WORD_CTRL         = ADDR_CTRL[7:2];
  localparam logic [5:0] WORD_STATUS       = ADDR_STATUS[7:2];
  localparam logic [5:0] WORD_START_FILL   = ADDR_START_FILL[7:2];
  localparam logic [5:0] WORD_CREDITS      = ADDR_CREDITS[7:2];
  localparam logic [5:0] WORD_LOCK_TIMEOUT = ADDR_LOCK_TIMEOUT[7:2];
  localparam logic [5:0] WORD_XBAR_MAP     = ADDR_XBAR_MAP[7:2];
  localparam logic [5:0] WORD_XBAR_APPLY   = ADDR_XBAR_APPLY[7:2];
  localparam logic [5:0] WORD_DROP_REPEAT  = ADDR_DROP_REPEAT[7:2];
  localparam logic [2:0] OFFSET_BLOCK      = ADDR_OFFSET[7:5];
  localparam logic [2:0] LANE_STAT_BLOCK   = ADDR_LANE_STAT[7:5];

  localparam logic [4:0] CREDITS_MAX       = 5'(FIFO_DEPTH);
  localparam logic [4:0] CREDITS_LOW       = 5'(CREDITS_RESET);
  localparam logic [4:0] START_FILL_LOW    = 5'(START_FILL_MIN);

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------
  // Writes take effect one cycle after the access, so the address compare
  // and the counter update each get a cycle of their own.
  logic        write_ctrl;
  logic        write_start_fill;
  logic        write_credits;
  logic        write_lock_timeout;
  logic        write_xbar_map;
  logic        write_xbar_apply;
  logic        write_drop_repeat;
  logic [7:0]  write_offset;
  logic [7:0]  write_lane_stat;
  logic [15:0] write_data;
  logic        write_access;

  assign write_access = reg_valid && reg_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ctrl         <= 1'b0;
      write_start_fill   <= 1'b0;
      write_credits      <= 1'b0;
      write_lock_timeout <= 1'b0;
      write_xbar_map     <= 1'b0;
      write_xbar_apply   <= 1'b0;
      write_drop_repeat  <= 1'b0;
      write_offset       <= 8'd0;
      write_lane_stat    <= 8'd0;
    end else begin
      write_ctrl         <= write_access && (reg_addr == WORD_CTRL);
      write_start_fill   <= write_access && (reg_addr == WORD_START_FILL);
      write_credits      <= write_access && (reg_addr == WORD_CREDITS);
      write_lock_timeout <= write_access && (reg_addr == WORD_LOCK_TIMEOUT);
      write_xbar_map     <= write_access && (reg_addr == WORD_XBAR_MAP);
      write_xbar_apply   <= write_access && (reg_addr == WORD_XBAR_APPLY) && reg_wdata[0];
      write_drop_repeat  <= write_access && (reg_addr == WORD_DROP_REPEAT);
      for (int i = 0; i < 8; i++) begin
        write_offset[i]    <= write_access && (reg_addr == {OFFSET_BLOCK, 3'(i)});
        write_lane_stat[i] <= write_access && (reg_addr == {LANE_STAT_BLOCK, 3'(i)});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_access) begin
      write_data <= reg_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable        <= 1'b0;
      ctrl_asym          <= 1'b0;
      ctrl_offset_manual <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_enable        <= write_data[0];
      ctrl_asym          <= write_data[1];
      ctrl_offset_manual <= write_data[2];
    end
  end

  // Start fill below the minimum is raised to it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_fill <= START_FILL_LOW;
    end else if (write_start_fill) begin
      if (write_data[4:0] < START_FILL_LOW) begin
        start_fill <= START_FILL_LOW;
      end else begin
        start_fill <= write_data[4:0];
      end
    end
  end

  // Credits are clamped to the reset value .. FIFO_DEPTH, because fewer than
  // the credit loop with slow crossings would let the transmitters underflow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'(CREDITS_RESET);
    end else if (write_credits) begin
      if (write_data[4:0] < CREDITS_LOW) begin
        credits <= CREDITS_LOW;
      end else if (write_data[4:0] > CREDITS_MAX) begin
        credits <= CREDITS_MAX;
      end else begin
        credits <= write_data[4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_timeout <= 16'd1024;
    end else if (write_lock_timeout) begin
      lock_timeout <= write_data[15:0];
    end
  end

  // Identity map: transmitting lane j takes source j mod 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_map <= 16'hE4E4;
    end else if (write_xbar_map) begin
      xbar_map <= write_data[15:0];
    end
  end

  assign xbar_apply = write_xbar_apply;

  for (genvar i = 0; i < 8; i++) begin : g_offset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        offset_prog[4*i +: 4] <= 4'd0;
      end else if (write_offset[i]) begin
        offset_prog[4*i +: 4] <= write_data[3:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------
  // A write clears a counter, and an event on the clearing cycle is counted
  // after the clear, so no event is lost.
  logic [7:0] hdr_err_count   [8];
  logic [7:0] align_err_count [8];
  logic [7:0] overflow_seen;
  logic [7:0] underflow_seen;

  for (genvar i = 0; i < 8; i++) begin : g_lane_stat
    logic [7:0] hdr_err_base;
    logic [7:0] align_err_base;
    logic [8:0] align_err_sum;

    always_comb begin
      hdr_err_base   = write_lane_stat[i] ? 8'd0 : hdr_err_count[i];
      align_err_base = write_lane_stat[i] ? 8'd0 : align_err_count[i];
      align_err_sum  = {1'b0, align_err_base} + {5'd0, align_words[4*i +: 4]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hdr_err_count[i] <= 8'd0;
      end else if (hdr_err[i] && hdr_err_base != 8'hFF) begin
        hdr_err_count[i] <= hdr_err_base + 8'd1;
      end else begin
        hdr_err_count[i] <= hdr_err_base;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        align_err_count[i] <= 8'd0;
      end else if (align_err[i]) begin
        align_err_count[i] <= align_err_sum[8] ? 8'hFF : align_err_sum[7:0];
      end else begin
        align_err_count[i] <= align_err_base;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        overflow_seen[i]  <= 1'b0;
        underflow_seen[i] <= 1'b0;
      end else begin
        overflow_seen[i]  <= overflow[i] || (overflow_seen[i] && !write_lane_stat[i]);
        underflow_seen[i] <= underflow[i] || (underflow_seen[i] && !write_lane_stat[i]);
      end
    end
  end

  logic [7:0] drop_repeat_count [4];
  logic [3:0] drop_repeat_event;

  always_comb begin
    drop_repeat_event = {repeat_up, drop_up, repeat_down, drop_down};
  end

  for (genvar k = 0; k < 4; k++) begin : g_drop_repeat
    logic [7:0] base;

    always_comb begin
      base = write_drop_repeat ? 8'd0 : drop_repeat_count[k];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drop_repeat_count[k] <= 8'd0;
      end else if (drop_repeat_event[k] && base != 8'hFF) begin
        drop_repeat_count[k] <= base + 8'd1;
      end else begin
        drop_repeat_count[k] <= base;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data, two cycles after the access
  // --------------------------------------------------------------------------
  // The first stage selects among the fixed registers and among the eight
  // lanes, and the second picks the block. Both run freely, because the
  // bridge holds the address and takes the data on a fixed cycle.
  logic [31:0] fixed_value;
  logic [31:0] fixed_read;
  logic [7:0]  offset_read;
  logic [20:0] lane_stat_read;
  logic [2:0]  block_read;

  always_comb begin
    fixed_value = 32'd0;
    case (reg_addr)
      WORD_CTRL: begin
        fixed_value[2:0] = {ctrl_offset_manual, ctrl_asym, ctrl_enable};
      end
      WORD_STATUS: begin
        fixed_value[4:0]   = {status_up_run, status_down_run, status_fail, status_busy, status_config};
        fixed_value[15:8]  = lane_locked;
        fixed_value[23:16] = lane_dir;
      end
      WORD_START_FILL: begin
        fixed_value[4:0] = start_fill;
      end
      WORD_CREDITS: begin
        fixed_value[4:0] = credits;
      end
      WORD_LOCK_TIMEOUT: begin
        fixed_value[15:0] = lock_timeout;
      end
      WORD_XBAR_MAP: begin
        fixed_value[15:0] = xbar_map;
      end
      WORD_DROP_REPEAT: begin
        fixed_value = {drop_repeat_count[3], drop_repeat_count[2], drop_repeat_count[1], drop_repeat_count[0]};
      end
      default: begin
        fixed_value = 32'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    fixed_read            <= fixed_value;
    block_read            <= reg_addr[5:3];
    offset_read[3:0]      <= offset_prog[4*reg_addr[2:0] +: 4];
    offset_read[7:4]      <= offset_force[4*reg_addr[2:0] +: 4];
    lane_stat_read[7:0]   <= hdr_err_count[reg_addr[2:0]];
    lane_stat_read[15:8]  <= align_err_count[reg_addr[2:0]];
    lane_stat_read[16]    <= lane_locked[reg_addr[2:0]];
    lane_stat_read[17]    <= overflow_seen[reg_addr[2:0]];
    lane_stat_read[18]    <= underflow_seen[reg_addr[2:0]];
    lane_stat_read[20:19] <= lane_state[2*reg_addr[2:0] +: 2];
  end

  always_ff @(posedge clk) begin
    if (block_read == OFFSET_BLOCK) begin
      reg_rdata <= {20'd0, offset_read[7:4], 4'd0, offset_read[3:0]};
    end else if (block_read == LANE_STAT_BLOCK) begin
      reg_rdata <= {10'd0, lane_stat_read[20:19], 1'b0, lane_stat_read[18:0]};
    end else begin
      reg_rdata <= fixed_read;
    end
  end

endmodule
