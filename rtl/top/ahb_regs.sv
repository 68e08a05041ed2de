// ----------------------------------------------------------------------------
// ahb_regs.sv  AHB-Lite register slave on hclk
// ----------------------------------------------------------------------------
module ahb_regs
  import retimer_pkg::*;
(
  input  logic        hclk,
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
  logic        accept;
  logic        is_local;
  logic        is_core;
  logic [31:0] local_value;
  logic [16:0] unused_inputs;

  // --------------------------------------------------------------------------
  // Address phase decode
  // --------------------------------------------------------------------------
  // A new address phase is taken on the last cycle of the previous transfer,
  // which includes the second cycle of an ERROR response.
  assign bus_free = (bus_state == BUS_IDLE) || (bus_state == BUS_LAST);
  assign accept   = hsel && htrans[1] && hready && bus_free;

  always_comb begin
    is_local    = 1'b0;
    is_core     = 1'b0;
    local_value = 32'd0;
    case (haddr)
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
        is_core = (haddr[1:0] == 2'b00)
               && (haddr[7:5] == ADDR_OFFSET[7:5] || haddr[7:5] == ADDR_LANE_STAT[7:5]);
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
          if (done) begin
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
          end else if (hsize != SIZE_WORD || !(is_local || is_core)) begin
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
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      case (bus_state)
        BUS_LAUNCH: begin
          hreadyout <= 1'b0;
          hresp     <= !bridge_ready;
        end
        BUS_WAIT: begin
          hreadyout <= done;
          hresp     <= !done && !bridge_ready;
        end
        BUS_ERROR: begin
          hreadyout <= 1'b1;
          hresp     <= 1'b1;
        end
        default: begin
          if (accept && (hsize != SIZE_WORD || !(is_local || is_core) || (is_core && !bridge_ready))) begin
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else if (accept && is_core) begin
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
          end else begin
            hreadyout <= 1'b1;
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
      start_write <= hwrite;
      start_addr  <= haddr[7:2];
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
    end else if (bus_state == BUS_WAIT && done) begin
      hrdata <= done_rdata;
    end else if (accept && is_local) begin
      hrdata <= local_value;
    end
  end

endmodule
