// ----------------------------------------------------------------------------
// ahb_regs.sv  AHB-Lite register slave on hclk
// ----------------------------------------------------------------------------
module ahb_regs
  import retimer_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hrst_n,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [7:0]  haddr,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // Register bridge
  input  logic        bridge_ready,
  output logic        start,
  output logic        start_write,
  output logic [5:0]  start_addr,
  output logic [15:0] start_wdata,
  input  logic        done,
  input  logic [31:0] done_rdata
);

  localparam logic [2:0] SIZE_WORD = 3'b010;

  typedef enum logic [2:0] {
    BUS_IDLE   = 3'd0,
    BUS_LAUNCH = 3'd1,
    BUS_WAIT   = 3'd2,
    BUS_ERROR  = 3'd3,
    BUS_LAST   = 3'd4
  } bus_state_t;

  bus_state_t  bus_state;
  logic        bus_free;
  logic        early;
  logic        held;
  logic        held_write;
  logic [2:0]  held_size;
  logic [7:0]  held_addr;
  logic        request_write;
  logic [2:0]  request_size;
  logic [7:0]  request_addr;
  logic        hreadyout_q;
  logic        accept;
  logic        is_local;
  logic        is_core;
  logic [31:0] local_value;
  logic [16:0] unused_inputs;

  // --------------------------------------------------------------------------
  // Transfer held over the reset release
  // --------------------------------------------------------------------------
  // hrst_n rises two hclk edges after hresetn, and a transfer that starts in
  // between is captured here and stretched with wait states until the slave
  // runs. These flops are cleared by hresetn itself at the clock edge, so they
  // work from the first edge after the release. The bus releases hresetn
  // synchronously to hclk, so it is sampled here as a timed input.
  assign early = !hrst_n && !held && hsel && htrans[1] && hready;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      held <= 1'b0;
    end else if (early) begin
      held <= 1'b1;
    end else if (hrst_n) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (early) begin
      held_write <= hwrite;
      held_size  <= hsize;
      held_addr  <= haddr;
    end
  end

  assign hreadyout = hreadyout_q && !held;

  // --------------------------------------------------------------------------
  // Address phase decode
  // --------------------------------------------------------------------------
  // A new address phase is taken on the last cycle of the previous transfer,
  // which includes the second cycle of an ERROR response. A held transfer is
  // taken at the first edge out of reset, while HREADY is low on the bus.
  assign bus_free      = (bus_state == BUS_IDLE) || (bus_state == BUS_LAST);
  assign accept        = (held || (hsel && htrans[1] && hready)) && bus_free;
  assign request_write = held ? held_write : hwrite;
  assign request_size  = held ? held_size : hsize;
  assign request_addr  = held ? held_addr : haddr;

  always_comb begin
    is_local    = 1'b0;
    is_core     = 1'b0;
    local_value = 32'd0;
    case (request_addr)
      ADDR_ID: begin
        is_local    = 1'b1;
        local_value = ID_VALUE;
      end
      ADDR_BRIDGE: begin
        is_local    = 1'b1;
        local_value = {31'd0, bridge_ready};
      end
      ADDR_CTRL, ADDR_STATUS, ADDR_START_FILL, ADDR_CREDITS,
      ADDR_LOCK_TIMEOUT, ADDR_XBAR_MAP, ADDR_XBAR_APPLY, ADDR_DROP_REPEAT: begin
        is_core = 1'b1;
      end
      default: begin
        is_core = (request_addr[1:0] == 2'b00)
               && (request_addr[7:5] == ADDR_OFFSET[7:5] || request_addr[7:5] == ADDR_LANE_STAT[7:5]);
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Transfer state
  // --------------------------------------------------------------------------
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      bus_state <= BUS_IDLE;
    end else begin
      case (bus_state)
        BUS_LAUNCH: begin
          bus_state <= bridge_ready ? BUS_WAIT : BUS_ERROR;
        end
        BUS_WAIT: begin
          if (done && bridge_ready) begin
            bus_state <= BUS_IDLE;
          end else if (!bridge_ready) begin
            bus_state <= BUS_ERROR;
          end
        end
        BUS_ERROR: begin
          bus_state <= BUS_LAST;
        end
        default: begin
          if (!accept) begin
            bus_state <= BUS_IDLE;
          end else if (request_size != SIZE_WORD || !(is_local || is_core)) begin
            bus_state <= BUS_ERROR;
          end else if (is_core && !bridge_ready) begin
            bus_state <= BUS_ERROR;
          end else if (is_core) begin
            bus_state <= BUS_LAUNCH;
          end else begin
            bus_state <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      hreadyout_q <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      case (bus_state)
        BUS_LAUNCH: begin
          hreadyout_q <= 1'b0;
          hresp     <= !bridge_ready;
        end
        BUS_WAIT: begin
          hreadyout_q <= done && bridge_ready;
          hresp     <= !bridge_ready;
        end
        BUS_ERROR: begin
          hreadyout_q <= 1'b1;
          hresp     <= 1'b1;
        end
        default: begin
          if (accept && (request_size != SIZE_WORD || !(is_local || is_core) || (is_core && !bridge_ready))) begin
            hreadyout_q <= 1'b0;
            hresp     <= 1'b1;
          end else if (accept && is_core) begin
            hreadyout_q <= 1'b0;
            hresp     <= 1'b0;
          end else begin
            hreadyout_q <= 1'b1;
            hresp     <= 1'b0;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Core request, launched in the data phase
  // --------------------------------------------------------------------------
  always_ff @(posedge hclk) begin
    if (accept) begin
      start_write <= request_write;
      start_addr  <= request_addr[7:2];
    end
  end

  assign start         = (bus_state == BUS_LAUNCH) && bridge_ready;
  assign start_wdata   = hwdata[15:0];
  assign unused_inputs = {hwdata[31:16], htrans[0]};

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      hrdata <= 32'd0;
    end else if (bus_state == BUS_WAIT && done && bridge_ready) begin
      hrdata <= done_rdata;
    end else if (accept && is_local) begin
      hrdata <= local_value;
    end
  end

endmodule
