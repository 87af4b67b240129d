module pair (clk, in, out);
  input clk;
  input in;
  output out;

  wire crossing;
  wire driven;

  stage u_first (.clk(clk), .d(in), .q(crossing));
  BUFx2_ASAP7_75t_L link (.A(crossing), .Y(driven));
  stage u_second (.clk(clk), .d(driven), .q(out));
endmodule
