// ----------------------------------------------------------------------------
// lane_tx_out.sv  Transmit codeword sequencing and PHY output registers
// ----------------------------------------------------------------------------
module lane_tx_out
  import retimer_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cw_start,
  input  logic        cw_idle,
  input  logic        cw_skip,
  input  logic        transmit,
  input  logic [63:0] head_data,
  input  logic        head_hdr,
  input  logic        head_empty,
  input  logic        head_ahead,
  output logic        head_read,
  output logic [63:0] phy_tx_data,
  output logic        forwarding,
  output logic        start_ready,
  output logic        underflow_toggle
);

  logic        transmit_sync;
  logic [7:0]  seq;
  logic [7:0]  own_seq;
  logic [1:0]  own_type;
  logic [63:0] own_header;
  logic        head_is_header;
  logic        head_is_payload;
  logic        take_header;
  logic [63:0] boundary_word;
  logic [63:0] inside_word;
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
  // The counter runs on every port boundary whatever the lane sends, and
  // tx_port gives the skip places, so all transmitters of a port agree on
  // sequence numbers and skip places.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq <= '0;
    end else if (cw_start && !cw_skip) begin
      seq <= seq + 1'b1;
    end
  end

  // A skip repeats the last number
  assign own_seq    = cw_skip ? seq - 1'b1 : seq;
  assign own_type   = cw_skip ? TYPE_SKIP : TYPE_IDLE;
  assign own_header = {22'd0, own_type, own_seq, HDR_MARKER};

  // --------------------------------------------------------------------------
  // Word selection
  // --------------------------------------------------------------------------
  // A payload word left at the head outside a forwarded codeword belongs to a
  // broken codeword, so it is read and dropped to free its entry.
  assign head_is_header  = !head_empty & head_hdr;
  assign head_is_payload = !head_empty & !head_hdr;

  // A boundary that tx_port pulls in at a restart ends the old codeword and
  // starts an own one, even with a header already at the head, because the
  // restarted boundary follows within a few cycles and must take that header.
  assign take_header = head_is_header & !cw_idle;

  // The restarted boundary waits for every transmitting lane of the port to
  // show its first header and the word behind it. The boundary follows a
  // cycle after the test, and each later word's write pointer step, however
  // slow, then shows by the cycle of its read. A receiving lane never holds
  // the boundary.
  assign start_ready = !transmit_sync | (head_is_header & head_ahead);

  always_comb begin
    head_read       = 1'b0;
    forwarding_next = forwarding;
    underflow       = 1'b0;

    // Codeword boundary
    if (cw_start) begin
      head_read       = take_header | head_is_payload;
      forwarding_next = take_header;

    // Inside a forwarded codeword
    end else if (forwarding) begin
      if (head_is_payload) begin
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

  // The boundary strobe comes late from tx_port, so it is kept as the last
  // select in front of the output register.
  assign boundary_word = take_header ? head_data : own_header;
  assign inside_word   = (forwarding && head_is_payload) ? head_data : '0;
  assign word_next     = cw_start ? boundary_word : inside_word;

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
