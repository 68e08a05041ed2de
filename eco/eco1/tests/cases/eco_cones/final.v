module retimer(clk, scan_en, scan_in, x, y, z);
  input clk;
  input scan_en;
  input scan_in;
  input [24:0] x;
  output y;
  output z;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire _09_;
  wire _10_;
  wire _11_;
  wire clknet_0_clk;
  BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clknet_0_clk));
  AND4x1_ASAP7_75t_L _20_ (.A(x[0]), .B(x[1]), .C(x[2]), .D(x[3]), .Y(_01_));
  AND4x1_ASAP7_75t_L _21_ (.A(x[4]), .B(x[5]), .C(x[6]), .D(x[7]), .Y(_02_));
  AND4x1_ASAP7_75t_L _22_ (.A(x[8]), .B(x[9]), .C(x[10]), .D(x[11]), .Y(_03_));
  AND3x2_ASAP7_75t_R _23_ (.A(_01_), .B(_02_), .C(_03_), .Y(_04_));
  AND4x1_ASAP7_75t_L _24_ (.A(x[12]), .B(x[13]), .C(x[14]), .D(x[15]), .Y(_05_));
  AND4x1_ASAP7_75t_L _25_ (.A(x[16]), .B(x[17]), .C(x[18]), .D(x[19]), .Y(_06_));
  AND4x1_ASAP7_75t_L _26_ (.A(x[20]), .B(x[21]), .C(x[22]), .D(x[23]), .Y(_07_));
  AND3x1_ASAP7_75t_L _27_ (.A(_05_), .B(_06_), .C(_07_), .Y(_08_));
  AND2x2_ASAP7_75t_L _28_ (.A(_04_), .B(_08_), .Y(_09_));
  AND2x2_ASAP7_75t_L _29_ (.A(x[24]), .B(x[0]), .Y(_11_));
  SDFHx1_ASAP7_75t_L \r_q$_DFF_P_  (.CLK(clknet_0_clk), .SE(scan_en), .SI(scan_in), .D(_09_), .QN(_10_));
  SDFHx1_ASAP7_75t_L \s_q$_DFF_P_  (.CLK(clknet_0_clk), .SE(scan_en), .SI(scan_in), .D(_11_), .QN(z));
  INVx1_ASAP7_75t_L _30_ (.A(_10_), .Y(y));
endmodule
