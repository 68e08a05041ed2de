// ----------------------------------------------------------------------------
// clk_gate.sv  Clock gate wrapper around the kit's ICG cell
// ----------------------------------------------------------------------------
module clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx2_ASAP7_75t_L u_icg (
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
