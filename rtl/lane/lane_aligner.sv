// ----------------------------------------------------------------------------
// lane_aligner.sv  Window shifter and receive FIFO entry
// ----------------------------------------------------------------------------
module lane_aligner (
  input  logic [127:0] window,
  input  logic [5:0]   offset,
  input  logic         aligned_hdr,
  input  logic         write,
  input  logic         first,
  output logic         fifo_write,
  output logic [65:0]  fifo_data
);

  logic [63:0] aligned;

  // Word at the framing offset
  assign aligned = window[{1'b0, offset} +: 64];

  // Receive FIFO entry
  assign fifo_write = write;
  assign fifo_data  = {first, aligned_hdr, aligned};

endmodule
