// ----------------------------------------------------------------------------
// ebuf_write.sv  Elastic buffer write pointer for one lane
// ----------------------------------------------------------------------------
module ebuf_write
  import retimer_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // sequencer
  input  logic                      enable,
  output logic                      stopped,

  // lane receive words
  input  logic [WORD_BITS-1:0]      rx_data,
  input  logic                      rx_hdr,
  input  logic                      rx_valid,
  input  logic                      rx_first,

  // SRAM write port
  output logic                      wr_en,
  output logic [SRAM_ADDR_BITS-1:0] wr_addr,
  output logic [WORD_BITS-1:0]      wr_data,

  // pointer and headers to the reader
  output logic [SRAM_ADDR_BITS:0]   wr_ptr,
  output logic                      hdr_write,
  output logic [7:0]                hdr_seq,
  output logic [1:0]                hdr_type,
  output logic [2:0]                hdr_slot,
  output logic [7:0]                slot_skip,

  // reader position
  input  logic [2:0]                read_slot,
  input  logic                      read_hold,

  // events
  output logic                      align_err,
  output logic [3:0]                align_words,
  output logic                      overflow
);

  always_comb begin
    stopped     = 1'b0;
    wr_en       = 1'b0;
    wr_addr     = '0;
    wr_data     = '0;
    wr_ptr      = '0;
    hdr_write   = 1'b0;
    hdr_seq     = '0;
    hdr_type    = '0;
    hdr_slot    = '0;
    slot_skip   = '0;
    align_err   = 1'b0;
    align_words = '0;
    overflow    = 1'b0;
  end

endmodule
