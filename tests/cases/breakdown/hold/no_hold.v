module retimer (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire d_buffered;
  BUFx2_ASAP7_75t_R input1 (.A(d), .Y(d_buffered));
  DFFHQNx1_ASAP7_75t_R q_reg (.CLK(core_clk), .D(d_buffered), .QN(q));
endmodule
