module line_decoder (clk, d, q);
  input clk;
  input d;
  output q;

  wire first_qn;

  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk), .D(d), .QN(first_qn));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk), .D(first_qn), .QN(q));
endmodule
