// ----------------------------------------------------------------------------
// reg_cdc.sv  Register access handshake between hclk and core
// ----------------------------------------------------------------------------
module reg_cdc (
  // hclk side
  input  logic        hclk,
  input  logic        hrst_n,
  output logic        bridge_ready,
  input  logic        start,
  input  logic        start_write,
  input  logic [5:0]  start_addr,
  input  logic [15:0] start_wdata,
  output logic        done,
  output logic [31:0] done_rdata,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [5:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // Each side holds while its own reset is asserted or the other side's reset
  // is seen, and clears its toggle only while it also sees the other side
  // holding. Both toggles therefore return to zero together, so an
  // acknowledge from before a reset never completes an access after it.
  // The state synchronizers are not cleared by their own reset, because a
  // cleared copy would report the other side as holding when it is not.

  logic        hclk_active;
  logic        hclk_hold;
  logic        req_toggle;
  logic        req_write;
  logic [5:0]  req_addr;
  logic [15:0] req_wdata;
  logic        waiting;
  logic        ack_seen;
  logic        core_active_seen;
  logic        core_hold_seen;

  typedef enum logic [1:0] {
    CORE_IDLE   = 2'd0,
    CORE_ACCESS = 2'd1,
    CORE_WAIT   = 2'd2,
    CORE_REPLY  = 2'd3
  } core_state_t;

  core_state_t core_state;
  logic        core_active;
  logic        core_hold;
  logic        ack_toggle;
  logic [31:0] core_rdata;
  logic        req_seen;
  logic        hclk_active_seen;
  logic        hclk_hold_seen;

  // --------------------------------------------------------------------------
  // hclk side
  // --------------------------------------------------------------------------
  cdc_sync #(.WIDTH(1)) u_sync_ack (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  cdc_sync #(.WIDTH(2)) u_sync_core_state (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     ({core_hold, core_active}),
    .q     ({core_hold_seen, core_active_seen})
  );

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      hclk_active <= 1'b0;
      hclk_hold   <= 1'b1;
    end else begin
      hclk_active <= 1'b1;
      hclk_hold   <= !core_active_seen;
    end
  end

  // Ready falls straight from the synchronized core state, a cycle ahead of
  // the hold, so that an acknowledge still crossing when core resets is
  // refused and the access ends in ERROR.
  assign bridge_ready = !hclk_hold && core_active_seen;

  always_ff @(posedge hclk) begin
    if (hclk_hold && core_hold_seen) begin
      req_toggle <= 1'b0;
    end else if (start && !hclk_hold) begin
      req_toggle <= !req_toggle;
    end
  end

  // Request fields stay stable from start until the acknowledge
  always_ff @(posedge hclk) begin
    if (start && !hclk_hold) begin
      req_write <= start_write;
      req_addr  <= start_addr;
      req_wdata <= start_wdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n || !bridge_ready) begin
      waiting <= 1'b0;
      done    <= 1'b0;
    end else if (start) begin
      waiting <= 1'b1;
      done    <= 1'b0;
    end else if (waiting && ack_seen == req_toggle) begin
      waiting <= 1'b0;
      done    <= 1'b1;
    end else begin
      done    <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (waiting && ack_seen == req_toggle) begin
      done_rdata <= core_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // core side
  // --------------------------------------------------------------------------
  cdc_sync #(.WIDTH(1)) u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_seen)
  );

  cdc_sync #(.WIDTH(2)) u_sync_hclk_state (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({hclk_hold, hclk_active}),
    .q     ({hclk_hold_seen, hclk_active_seen})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_active <= 1'b0;
      core_hold   <= 1'b1;
    end else begin
      core_active <= 1'b1;
      core_hold   <= !hclk_active_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || core_hold) begin
      core_state <= CORE_IDLE;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (req_seen != ack_toggle) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          core_state <= CORE_WAIT;
        end
        CORE_WAIT: begin
          core_state <= CORE_REPLY;
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Request fields are taken once the toggle is seen, so they have settled
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && req_seen != ack_toggle) begin
      reg_write <= req_write;
      reg_addr  <= req_addr;
      reg_wdata <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || core_hold) begin
      reg_valid <= 1'b0;
    end else begin
      reg_valid <= (core_state == CORE_IDLE) && (req_seen != ack_toggle);
    end
  end

  // The hold is only registered at the first edge of a core reset, so the
  // reset itself stops an acknowledge on that edge.
  always_ff @(posedge clk) begin
    if (core_hold && hclk_hold_seen) begin
      ack_toggle <= 1'b0;
    end else if (core_state == CORE_REPLY && rst_n && !core_hold) begin
      ack_toggle <= !ack_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_REPLY) begin
      core_rdata <= reg_rdata;
    end
  end

endmodule
