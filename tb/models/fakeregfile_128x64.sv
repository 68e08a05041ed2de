// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv  Simulation model of the 128x64 register file
// ----------------------------------------------------------------------------
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Last access times, for the read-during-write collision
  realtime     write_time = -1.0;
  logic [6:0]  write_addr;
  realtime     read_time  = -1.0;
  logic [6:0]  read_addr;

  // Write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      for (int b = 0; b < 64; b++) begin
        if (wmask_in[b] === 1'b1) begin
          memory[waddr_in][b] <= wdata_in[b];
        end else if (wmask_in[b] !== 1'b0) begin
          memory[waddr_in][b] <= 1'bx;
        end
      end
      write_time = $realtime;
      write_addr = waddr_in;
      // A read of this address on the same edge, already taken, returns X
      if (read_time == $realtime && read_addr == waddr_in) begin
        rdata_out <= 'x;
      end
    end else if (wen_in !== 1'b0) begin
      // An unknown enable or address may have written any word
      for (int w = 0; w < 128; w++) begin
        memory[w] <= 'x;
      end
    end
  end

  // Read port
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      read_time = $realtime;
      read_addr = raddr_in;
      if ($isunknown(raddr_in)) begin
        rdata_out <= 'x;
      end else if (write_time == $realtime && write_addr == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
