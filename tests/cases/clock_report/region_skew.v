// ----------------------------------------------------------------------------
// region_skew.v  Ten gated regions, one with a buffer chain
// ----------------------------------------------------------------------------
module clk_gate (clk, enable, test_enable, gclk);
  input clk;
  input enable;
  input test_enable;
  output gclk;
  ICGx2_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gclk));
endmodule

module lane (core_clk, rx_clk, tx_clk, d, q);
  input core_clk;
  input rx_clk;
  input tx_clk;
  input d;
  output q;
  wire core_q;
  wire rx_q;
  DFFHQNx1_ASAP7_75t_L u_core (.CLK(core_clk), .D(d), .QN(core_q));
  DFFHQNx1_ASAP7_75t_L u_rx (.CLK(rx_clk), .D(core_q), .QN(rx_q));
  DFFHQNx1_ASAP7_75t_L u_tx (.CLK(tx_clk), .D(rx_q), .QN(q));
endmodule

module retimer (core_clk, rx_clk, tx_clk_a, tx_clk_b, scan_en, d, q);
  input core_clk;
  input [7:0] rx_clk;
  input tx_clk_a;
  input tx_clk_b;
  input scan_en;
  input d;
  output [9:0] q;
  wire trunk;
  wire [9:0] enable;
  wire [9:0] gclk;
  wire [5:0] chain;

  BUFx4_ASAP7_75t_L u_trunk (.A(core_clk), .Y(trunk));

  DFFHQNx1_ASAP7_75t_L u_seq_enable0 (.CLK(trunk), .D(enable[0]), .QN(enable[0]));
  DFFHQNx1_ASAP7_75t_L u_seq_enable1 (.CLK(trunk), .D(enable[1]), .QN(enable[1]));
  DFFHQNx1_ASAP7_75t_L u_seq_enable2 (.CLK(trunk), .D(enable[2]), .QN(enable[2]));
  DFFHQNx1_ASAP7_75t_L u_seq_enable3 (.CLK(trunk), .D(enable[3]), .QN(enable[3]));
  DFFHQNx1_ASAP7_75t_L u_seq_enable4 (.CLK(trunk), .D(enable[4]), .QN(enable[4]));
  DFFHQNx1_ASAP7_75t_L u_seq_enable5 (.CLK(trunk), .D(enable[5]), .QN(enable[5]));
  DFFHQNx1_ASAP7_75t_L u_seq_enable6 (.CLK(trunk), .D(enable[6]), .QN(enable[6]));
  DFFHQNx1_ASAP7_75t_L u_seq_enable7 (.CLK(trunk), .D(enable[7]), .QN(enable[7]));
  DFFHQNx1_ASAP7_75t_L u_seq_enable8 (.CLK(trunk), .D(enable[8]), .QN(enable[8]));
  DFFHQNx1_ASAP7_75t_L u_seq_enable9 (.CLK(trunk), .D(enable[9]), .QN(enable[9]));

  clk_gate u_cg_lane0 (.clk(trunk), .enable(enable[0]), .test_enable(scan_en), .gclk(gclk[0]));
  clk_gate u_cg_lane1 (.clk(trunk), .enable(enable[1]), .test_enable(scan_en), .gclk(gclk[1]));
  clk_gate u_cg_lane2 (.clk(trunk), .enable(enable[2]), .test_enable(scan_en), .gclk(gclk[2]));
  clk_gate u_cg_lane3 (.clk(trunk), .enable(enable[3]), .test_enable(scan_en), .gclk(gclk[3]));
  clk_gate u_cg_lane4 (.clk(trunk), .enable(enable[4]), .test_enable(scan_en), .gclk(gclk[4]));
  clk_gate u_cg_lane5 (.clk(trunk), .enable(enable[5]), .test_enable(scan_en), .gclk(gclk[5]));
  clk_gate u_cg_lane6 (.clk(trunk), .enable(enable[6]), .test_enable(scan_en), .gclk(gclk[6]));
  clk_gate u_cg_lane7 (.clk(trunk), .enable(enable[7]), .test_enable(scan_en), .gclk(gclk[7]));
  clk_gate u_cg_down (.clk(trunk), .enable(enable[8]), .test_enable(scan_en), .gclk(gclk[8]));
  clk_gate u_cg_up (.clk(trunk), .enable(enable[9]), .test_enable(scan_en), .gclk(gclk[9]));

  lane u_lane0 (.core_clk(gclk[0]), .rx_clk(rx_clk[0]), .tx_clk(tx_clk_a), .d(d), .q(q[0]));
  lane u_lane1 (.core_clk(gclk[1]), .rx_clk(rx_clk[1]), .tx_clk(tx_clk_a), .d(d), .q(q[1]));
  lane u_lane2 (.core_clk(gclk[2]), .rx_clk(rx_clk[2]), .tx_clk(tx_clk_a), .d(d), .q(q[2]));
  lane u_lane3 (.core_clk(gclk[3]), .rx_clk(rx_clk[3]), .tx_clk(tx_clk_a), .d(d), .q(q[3]));
  lane u_lane4 (.core_clk(gclk[4]), .rx_clk(rx_clk[4]), .tx_clk(tx_clk_b), .d(d), .q(q[4]));
  lane u_lane5 (.core_clk(gclk[5]), .rx_clk(rx_clk[5]), .tx_clk(tx_clk_b), .d(d), .q(q[5]));
  lane u_lane6 (.core_clk(gclk[6]), .rx_clk(rx_clk[6]), .tx_clk(tx_clk_b), .d(d), .q(q[6]));
  lane u_lane7 (.core_clk(gclk[7]), .rx_clk(rx_clk[7]), .tx_clk(tx_clk_b), .d(d), .q(q[7]));

  BUFx2_ASAP7_75t_L u_chain0 (.A(gclk[8]), .Y(chain[0]));
  BUFx2_ASAP7_75t_L u_chain1 (.A(chain[0]), .Y(chain[1]));
  BUFx2_ASAP7_75t_L u_chain2 (.A(chain[1]), .Y(chain[2]));
  BUFx2_ASAP7_75t_L u_chain3 (.A(chain[2]), .Y(chain[3]));
  BUFx2_ASAP7_75t_L u_chain4 (.A(chain[3]), .Y(chain[4]));
  BUFx2_ASAP7_75t_L u_chain5 (.A(chain[4]), .Y(chain[5]));
  wire down_q;
  DFFHQNx1_ASAP7_75t_L u_down_near (.CLK(gclk[8]), .D(d), .QN(down_q));
  DFFHQNx1_ASAP7_75t_L u_down_far (.CLK(chain[5]), .D(down_q), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_L u_up (.CLK(gclk[9]), .D(d), .QN(q[9]));
endmodule
