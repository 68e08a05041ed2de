// ----------------------------------------------------------------------------
// sram_128x64.sv  Elastic buffer SRAM wrapper, gated port clocks
// ----------------------------------------------------------------------------
module sram_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic read_clk;
  logic write_clk;

  // Each port's clock runs only in cycles that access it. The macro ignores
  // an edge whose enable is low, so only its clock pin energy changes.
  clk_gate u_cg_read (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  clk_gate u_cg_write (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  // Every write is a whole word
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
