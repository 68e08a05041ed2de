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
  input  logic [11:0]                 offset_prog,

  // sequencer
  input  logic [3:0]                  member,
  input  logic [3:0]                  drain,
  input  logic [3:0]                  tx_active,
  input  logic [7:0]                  map_shadow,
  input  logic                        map_apply,
  output logic [3:0]                  running,
  output logic [3:0]                  drained,
  output logic                        boundary,

  // writers of the set
  input  logic [4*(SRAM_ADDR_BITS+1)-1:0] wr_ptr,
  input  logic [3:0]                  hdr_write,
  input  logic [31:0]                 hdr_seq,
  input  logic [7:0]                  hdr_type,
  input  logic [11:0]                 hdr_slot,
  input  logic [31:0]                 slot_skip,
  output logic [11:0]                 read_slot,
  output logic [3:0]                  read_hold,

  // SRAM read ports
  output logic [3:0]                  rd_en,
  output logic [4*SRAM_ADDR_BITS-1:0] rd_addr,
  input  logic [4*WORD_BITS-1:0]      rd_data,

  // words to the crossbar
  output logic [3:0]                  out_valid,
  output logic [3:0]                  out_hdr,
  output logic [4*WORD_BITS-1:0]      out_data,

  // transmit port
  input  logic [3:0]                  tx_credit,
  input  logic [3:0]                  phase_gray,
  output logic                        restart,

  // status
  output logic                        set_running,
  output logic [11:0]                 offset_used,
  output logic                        drop,
  output logic                        repeat_skip
);

  always_comb begin
    running     = '0;
    drained     = '0;
    boundary    = 1'b0;
    read_slot   = '0;
    read_hold   = '0;
    rd_en       = '0;
    rd_addr     = '0;
    out_valid   = '0;
    out_hdr     = '0;
    out_data    = '0;
    restart     = 1'b0;
    set_running = 1'b0;
    offset_used = '0;
    drop        = 1'b0;
    repeat_skip = 1'b0;
  end

endmodule
