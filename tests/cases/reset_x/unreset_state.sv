// ----------------------------------------------------------------------------
// unreset_state.sv  Top ports with a lane state register never reset
// ----------------------------------------------------------------------------
module retimer (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [7:0]   rx_clk,
  input  logic [7:0]   rx_rst_n,
  input  logic         tx_clk_a,
  input  logic         tx_clk_b,
  input  logic         tx_rst_n_a,
  input  logic         tx_rst_n_b,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic [511:0] phy_rx_data,
  input  logic [7:0]   phy_rx_valid,
  output logic [511:0] phy_tx_data,
  output logic [7:0]   lane_dir,
  output logic [15:0]  lane_state,
  input  logic         ahb_hsel,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [7:0]   ahb_haddr,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [79:0]  scan_in,
  output logic [79:0]  scan_out
);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_dir <= 8'b1100_0011;
    end else begin
      lane_dir <= lane_dir;
    end
  end

  // The fault: the state register holds its start value through reset
  always_ff @(posedge core_clk) begin
    lane_state <= lane_state;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

  assign ahb_hrdata = 32'h0;
  assign phy_tx_data = '0;
  assign scan_out = '0;

endmodule
