module lane (rx_clk, phy_rx_data, q);
  input rx_clk;
  input phy_rx_data;
  output q;
  SDFHx9_ASAP7_75t_R capture (.CLK(rx_clk), .D(phy_rx_data), .SE(1'b0), .SI(1'b0), .QN(q));
endmodule
