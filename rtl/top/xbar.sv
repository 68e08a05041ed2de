// ----------------------------------------------------------------------------
// xbar.sv  Port-to-port lane crossbar with replicated selects
// ----------------------------------------------------------------------------
module xbar
  import retimer_pkg::*;
(
  input  logic                   clk,
  input  logic                   clk_down,
  input  logic                   clk_up,
  input  logic                   rst_n,

  // Map in waiting and apply pulse per destination port (bit 0 port A)
  input  logic [15:0]            map_shadow,
  input  logic [1:0]             apply,

  // Source words by receiving lane of each set
  input  logic [3:0]             down_valid,
  input  logic [3:0]             down_hdr,
  input  logic [4*WORD_BITS-1:0] down_data,
  input  logic [3:0]             up_valid,
  input  logic [3:0]             up_hdr,
  input  logic [4*WORD_BITS-1:0] up_data,

  // Words to the transmitting lanes
  output logic [7:0]             tx_valid,
  output logic [7:0]             tx_hdr,
  output logic [8*WORD_BITS-1:0] tx_data,

  // Source of each transmitting lane in the map in force
  output logic [15:0]            tx_source
);

  // Each slice drives 66 select loads per source, so its one-hot select is
  // held in COPIES registers that each serve a group of GROUP_BITS bits.
  localparam int SLICE_BITS = WORD_BITS + 2;
  localparam int COPIES     = 4;
  localparam int GROUP_BITS = (SLICE_BITS + COPIES - 1) / COPIES;

  for (genvar j = 0; j < 8; j++) begin : g_slice
    // Lanes 0-3 transmit the up set, lanes 4-7 the down set
    localparam int PORT = j / 4;

    logic                  apply_local;
    logic [1:0]            source_next;
    logic [3:0]            select [COPIES];
    logic [SLICE_BITS-1:0] source_word [4];
    logic [SLICE_BITS-1:0] slice_word;
    logic                  slice_clk;
    logic                  out_valid;
    logic                  out_hdr;
    logic [WORD_BITS-1:0]  out_data;

    // ------------------------------------------------------------------------
    // Select distribution, ungated trunk
    // ------------------------------------------------------------------------
    // The apply pulse and this slice's map field are taken beside the slice
    // on the edge that ends the pulse, and the copies load one edge later.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        apply_local <= 1'b0;
      end else begin
        apply_local <= apply[PORT];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        source_next <= 2'(j % 4);
      end else if (apply[PORT]) begin
        source_next <= map_shadow[2*j +: 2];
      end
    end

    for (genvar c = 0; c < COPIES; c++) begin : g_copy
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          select[c] <= 4'b0001 << (j % 4);
        end else if (apply_local) begin
          select[c] <= 4'b0001 << source_next;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Select and output register, gated clock of the source half
    // ------------------------------------------------------------------------
    for (genvar k = 0; k < 4; k++) begin : g_source
      if (PORT == 0) begin : g_from_up
        assign source_word[k] = {up_valid[k], up_hdr[k], up_data[WORD_BITS*k +: WORD_BITS]};
      end else begin : g_from_down
        assign source_word[k] = {down_valid[k], down_hdr[k], down_data[WORD_BITS*k +: WORD_BITS]};
      end
    end

    always_comb begin
      slice_word = '0;
      for (int b = 0; b < SLICE_BITS; b++) begin
        for (int k = 0; k < 4; k++) begin
          slice_word[b] = slice_word[b] | (select[b / GROUP_BITS][k] & source_word[k][b]);
        end
      end
    end

    if (PORT == 0) begin : g_clock_up
      assign slice_clk = clk_up;
    end else begin : g_clock_down
      assign slice_clk = clk_down;
    end

    always_ff @(posedge slice_clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        out_hdr   <= 1'b0;
      end else begin
        out_valid <= slice_word[SLICE_BITS-1];
        out_hdr   <= slice_word[SLICE_BITS-2];
      end
    end

    always_ff @(posedge slice_clk) begin
      out_data <= slice_word[WORD_BITS-1:0];
    end

    assign tx_source[2*j +: 2]               = source_next;
    assign tx_valid[j]                       = out_valid;
    assign tx_hdr[j]                         = out_hdr;
    assign tx_data[WORD_BITS*j +: WORD_BITS] = out_data;
  end

endmodule
