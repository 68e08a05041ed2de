module retimer(clk, x, y, z);
  input clk;
  input [24:0] x;
  output y;
  output z;
  wire _101_;
  wire _102_;
  wire _103_;
  wire _104_;
  wire _105_;
  wire _106_;
  wire _107_;
  wire _108_;
  wire _109_;
  wire _110_;
  wire _111_;
  wire _113_;
  wire _114_;
  wire _115_;
  AND4x1_ASAP7_75t_L _120_ (.A(x[0]), .B(x[1]), .C(x[2]), .D(x[3]), .Y(_101_));
  AND4x1_ASAP7_75t_L _121_ (.A(x[4]), .B(x[5]), .C(x[6]), .D(x[7]), .Y(_102_));
  AND4x1_ASAP7_75t_L _122_ (.A(x[8]), .B(x[9]), .C(x[10]), .D(x[11]), .Y(_103_));
  AND3x1_ASAP7_75t_L _123_ (.A(_101_), .B(_102_), .C(_103_), .Y(_104_));
  AND4x1_ASAP7_75t_L _124_ (.A(x[12]), .B(x[13]), .C(x[14]), .D(x[15]), .Y(_105_));
  AND4x1_ASAP7_75t_L _125_ (.A(x[16]), .B(x[17]), .C(x[18]), .D(x[19]), .Y(_106_));
  AND4x1_ASAP7_75t_L _126_ (.A(x[20]), .B(x[21]), .C(x[22]), .D(x[23]), .Y(_107_));
  AND3x1_ASAP7_75t_L _127_ (.A(_105_), .B(_106_), .C(_107_), .Y(_108_));
  INVx1_ASAP7_75t_L _128_ (.A(z), .Y(_113_));
  AND3x1_ASAP7_75t_L _129_ (.A(_104_), .B(_108_), .C(_113_), .Y(_109_));
  INVx1_ASAP7_75t_L _130_ (.A(x[24]), .Y(_114_));
  NOR2x1_ASAP7_75t_L _131_ (.A(_114_), .B(_115_), .Y(_111_));
  INVx1_ASAP7_75t_L _132_ (.A(x[0]), .Y(_115_));
  DFFHQNx1_ASAP7_75t_L \r_q$_DFF_P_  (.CLK(clk), .D(_109_), .QN(_110_));
  DFFHQNx1_ASAP7_75t_L \s_q$_DFF_P_  (.CLK(clk), .D(_111_), .QN(z));
  INVx1_ASAP7_75t_L _133_ (.A(_110_), .Y(y));
endmodule
