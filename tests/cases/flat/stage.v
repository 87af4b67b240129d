module stage (clk, d, q);
  input clk;
  input d;
  output q;

  wire launched;
  wire inverted;
  wire restored;

  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(d), .QN(launched));
  INVx1_ASAP7_75t_L first (.A(launched), .Y(inverted));
  INVx1_ASAP7_75t_L second (.A(inverted), .Y(restored));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(restored), .QN(q));
endmodule
