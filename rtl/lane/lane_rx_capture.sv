// ----------------------------------------------------------------------------
// lane_rx_capture.sv  PHY receive input registers
// ----------------------------------------------------------------------------
module lane_rx_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] phy_rx_data,
  input  logic        phy_rx_valid,
  output logic [63:0] word,
  output logic        word_valid
);

  always_ff @(posedge clk) begin
    word <= phy_rx_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= phy_rx_valid;
    end
  end

endmodule
