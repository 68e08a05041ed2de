// ----------------------------------------------------------------------------
// lane_tx_out.sv  Transmit codeword sequencing and PHY output registers
// ----------------------------------------------------------------------------
module lane_tx_out
  import retimer_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cw_start,
  input  logic        transmit,
  input  logic [63:0] head_data,
  input  logic        head_hdr,
  input  logic        head_empty,
  output logic        head_read,
  output logic [63:0] phy_tx_data,
  output logic        forwarding,
  output logic        underflow_toggle
);

  logic        transmit_sync;
  logic [5:0]  cw_count;
  logic [7:0]  seq;
  logic        own_skip;
  logic [7:0]  own_seq;
  logic [1:0]  own_type;
  logic [63:0] own_header;
  logic        head_is_header;
  logic        head_is_payload;
  logic [63:0] word_next;
  logic        forwarding_next;
  logic        underflow;

  // Direction from core
  cdc_sync u_transmit_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (transmit),
    .q     (transmit_sync)
  );

  // --------------------------------------------------------------------------
  // Own idle and skip codewords
  // --------------------------------------------------------------------------
  // Both counters run on every port boundary whatever the lane sends, so all
  // transmitters of a port agree on sequence numbers and skip places.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_count <= '0;
      seq      <= '0;
    end else if (cw_start) begin
      cw_count <= cw_count + 1'b1;
      if (!own_skip) begin
        seq <= seq + 1'b1;
      end
    end
  end

  // Skips at boundaries 62 and 63 repeat the last number
  assign own_skip   = &cw_count[5:1];
  assign own_seq    = own_skip ? seq - 1'b1 : seq;
  assign own_type   = own_skip ? TYPE_SKIP : TYPE_IDLE;
  assign own_header = {22'd0, own_type, own_seq, HDR_MARKER};

  // --------------------------------------------------------------------------
  // Word selection
  // --------------------------------------------------------------------------
  // A payload word left at the head outside a forwarded codeword belongs to a
  // broken codeword, so it is read and dropped to free its entry.
  assign head_is_header  = !head_empty & head_hdr;
  assign head_is_payload = !head_empty & !head_hdr;

  always_comb begin
    word_next       = '0;
    head_read       = 1'b0;
    forwarding_next = forwarding;
    underflow       = 1'b0;

    // Codeword boundary
    if (cw_start) begin
      if (head_is_header) begin
        word_next       = head_data;
        head_read       = 1'b1;
        forwarding_next = 1'b1;
      end else begin
        word_next       = own_header;
        head_read       = head_is_payload;
        forwarding_next = 1'b0;
      end

    // Inside a forwarded codeword
    end else if (forwarding) begin
      if (head_is_payload) begin
        word_next = head_data;
        head_read = 1'b1;
      end else begin
        forwarding_next = 1'b0;
        underflow       = 1'b1;
      end

    // Inside an own codeword
    end else begin
      head_read = head_is_payload;
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || !transmit_sync) begin
      phy_tx_data <= '0;
    end else begin
      phy_tx_data <= word_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forwarding       <= 1'b0;
      underflow_toggle <= 1'b0;
    end else begin
      forwarding       <= forwarding_next;
      underflow_toggle <= underflow_toggle ^ underflow;
    end
  end

endmodule
