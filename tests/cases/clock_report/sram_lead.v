// ----------------------------------------------------------------------------
// sram_lead.v  Eight SRAMs ahead of their lanes, one hung too late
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
  wire [3:0] lane_trunk;
  wire [1:0] late;
  wire [7:0] sram_clock;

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

  // The lanes' gates sit behind a chain, so that the lanes' registers follow the SRAMs
  BUFx2_ASAP7_75t_L u_lane_delay0 (.A(trunk), .Y(lane_trunk[0]));
  BUFx2_ASAP7_75t_L u_lane_delay1 (.A(lane_trunk[0]), .Y(lane_trunk[1]));
  BUFx2_ASAP7_75t_L u_lane_delay2 (.A(lane_trunk[1]), .Y(lane_trunk[2]));
  BUFx2_ASAP7_75t_L u_lane_delay3 (.A(lane_trunk[2]), .Y(lane_trunk[3]));

  clk_gate u_cg_lane0 (.clk(lane_trunk[3]), .enable(enable[0]), .test_enable(scan_en), .gclk(gclk[0]));
  clk_gate u_cg_lane1 (.clk(lane_trunk[3]), .enable(enable[1]), .test_enable(scan_en), .gclk(gclk[1]));
  clk_gate u_cg_lane2 (.clk(lane_trunk[3]), .enable(enable[2]), .test_enable(scan_en), .gclk(gclk[2]));
  clk_gate u_cg_lane3 (.clk(lane_trunk[3]), .enable(enable[3]), .test_enable(scan_en), .gclk(gclk[3]));
  clk_gate u_cg_lane4 (.clk(lane_trunk[3]), .enable(enable[4]), .test_enable(scan_en), .gclk(gclk[4]));
  clk_gate u_cg_lane5 (.clk(lane_trunk[3]), .enable(enable[5]), .test_enable(scan_en), .gclk(gclk[5]));
  clk_gate u_cg_lane6 (.clk(lane_trunk[3]), .enable(enable[6]), .test_enable(scan_en), .gclk(gclk[6]));
  clk_gate u_cg_lane7 (.clk(lane_trunk[3]), .enable(enable[7]), .test_enable(scan_en), .gclk(gclk[7]));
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

  // SRAM 2 hangs behind a chain of its own and is clocked after its lane
  BUFx2_ASAP7_75t_L u_late0 (.A(gclk[8]), .Y(late[0]));
  BUFx2_ASAP7_75t_L u_late1 (.A(late[0]), .Y(late[1]));
  BUFx12f_ASAP7_75t_L u_sram0_clock (.A(gclk[8]), .Y(sram_clock[0]));
  fakeregfile_128x64 \u_sram0.u_macro  (.rclk(sram_clock[0]), .wclk(sram_clock[0]));
  BUFx12f_ASAP7_75t_L u_sram1_clock (.A(gclk[8]), .Y(sram_clock[1]));
  fakeregfile_128x64 \u_sram1.u_macro  (.rclk(sram_clock[1]), .wclk(sram_clock[1]));
  BUFx12f_ASAP7_75t_L u_sram2_clock (.A(late[1]), .Y(sram_clock[2]));
  fakeregfile_128x64 \u_sram2.u_macro  (.rclk(sram_clock[2]), .wclk(sram_clock[2]));
  BUFx12f_ASAP7_75t_L u_sram3_clock (.A(gclk[8]), .Y(sram_clock[3]));
  fakeregfile_128x64 \u_sram3.u_macro  (.rclk(sram_clock[3]), .wclk(sram_clock[3]));
  BUFx12f_ASAP7_75t_L u_sram4_clock (.A(gclk[9]), .Y(sram_clock[4]));
  fakeregfile_128x64 \u_sram4.u_macro  (.rclk(sram_clock[4]), .wclk(sram_clock[4]));
  BUFx12f_ASAP7_75t_L u_sram5_clock (.A(gclk[9]), .Y(sram_clock[5]));
  fakeregfile_128x64 \u_sram5.u_macro  (.rclk(sram_clock[5]), .wclk(sram_clock[5]));
  BUFx12f_ASAP7_75t_L u_sram6_clock (.A(gclk[9]), .Y(sram_clock[6]));
  fakeregfile_128x64 \u_sram6.u_macro  (.rclk(sram_clock[6]), .wclk(sram_clock[6]));
  BUFx12f_ASAP7_75t_L u_sram7_clock (.A(gclk[9]), .Y(sram_clock[7]));
  fakeregfile_128x64 \u_sram7.u_macro  (.rclk(sram_clock[7]), .wclk(sram_clock[7]));

  DFFHQNx1_ASAP7_75t_L u_down (.CLK(gclk[8]), .D(d), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_L u_up (.CLK(gclk[9]), .D(d), .QN(q[9]));
endmodule
