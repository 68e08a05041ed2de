// ----------------------------------------------------------------------------
// icg_cells.sv  Simulation model of the kit's clock gate cell
// ----------------------------------------------------------------------------
module ICGx2_ASAP7_75t_L (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  // Enable latch, open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
