// ----------------------------------------------------------------------------
// stuck_enable.v  Two stitched chains, one flop with its scan enable low
// ----------------------------------------------------------------------------
module lane (core_clk, rx_clk, rx_rst_n, scan_en, test_mode, d, q, scan_in, scan_out);
  input core_clk;
  input rx_clk;
  input rx_rst_n;
  input scan_en;
  input test_mode;
  input d;
  output q;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [3:0] core_qn;
  wire [1:0] rx_qn;
  wire hold_net;
  wire inverted;

  SDFHx1_ASAP7_75t_L u_core0 (.CLK(core_clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(core_qn[0]));
  HB1xp67_ASAP7_75t_L u_hold0 (.A(core_qn[0]), .Y(hold_net));
  SDFHx1_ASAP7_75t_L u_core1 (.CLK(core_clk), .D(core_qn[0]), .SE(scan_en), .SI(hold_net), .QN(core_qn[1]));
  INVx1_ASAP7_75t_SL u_invert0 (.A(core_qn[1]), .Y(inverted));
  SDFHx1_ASAP7_75t_R u_core2 (.CLK(core_clk), .D(core_qn[1]), .SE(scan_en), .SI(inverted), .QN(core_qn[2]));
  BUFx2_ASAP7_75t_L u_out0 (.A(core_qn[2]), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L u_rx0 (.CLK(rx_clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(rx_qn[0]));
  SDFHx1_ASAP7_75t_L u_rx1 (.CLK(rx_clk), .D(d), .SE(1'b0), .SI(rx_qn[0]), .QN(rx_qn[1]));
  assign scan_out[1] = rx_qn[1];
  assign q = core_qn[2];
endmodule
