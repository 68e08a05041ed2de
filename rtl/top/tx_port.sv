// ----------------------------------------------------------------------------
// tx_port.sv  Port transmit reset and codeword phase
// ----------------------------------------------------------------------------
module tx_port (
  input  logic       tx_clk,
  input  logic       tx_rst_n,
  input  logic       test_mode,

  // core requests
  input  logic       restart,

  // to the four lanes
  output logic       lane_tx_rst_n,
  output logic       cw_start,

  // phase into core
  output logic [3:0] phase_gray
);

  always_comb begin
    lane_tx_rst_n = 1'b0;
    cw_start      = 1'b0;
    phase_gray    = '0;
  end

endmodule
