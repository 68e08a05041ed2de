// ----------------------------------------------------------------------------
// lane_aligner.sv  Window shifter, header flag and receive FIFO entry
// ----------------------------------------------------------------------------
module lane_aligner
  import retimer_pkg::*;
(
  input  logic [127:0] window,
  input  logic [5:0]   offset,
  input  logic         write,
  input  logic         first,
  output logic         aligned_hdr,
  output logic         fifo_write,
  output logic [65:0]  fifo_data
);

  logic [63:0] aligned;

  // Word at the framing offset
  assign aligned     = window[{1'b0, offset} +: 64];
  assign aligned_hdr = aligned[31:0] == HDR_MARKER;

  // Receive FIFO entry
  assign fifo_write = write;
  assign fifo_data  = {first, aligned_hdr, aligned};

endmodule
