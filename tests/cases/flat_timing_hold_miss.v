module line_decoder (clk, d, q);
  input clk;
  input d;
  output q;

  wire first_qn;
  wire [5:0] late_clk;

  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk), .D(d), .QN(first_qn));
  BUFx2_ASAP7_75t_R u_clock_delay0 (.A(clk), .Y(late_clk[0]));
  BUFx2_ASAP7_75t_R u_clock_delay1 (.A(late_clk[0]), .Y(late_clk[1]));
  BUFx2_ASAP7_75t_R u_clock_delay2 (.A(late_clk[1]), .Y(late_clk[2]));
  BUFx2_ASAP7_75t_R u_clock_delay3 (.A(late_clk[2]), .Y(late_clk[3]));
  BUFx2_ASAP7_75t_R u_clock_delay4 (.A(late_clk[3]), .Y(late_clk[4]));
  BUFx2_ASAP7_75t_R u_clock_delay5 (.A(late_clk[4]), .Y(late_clk[5]));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(late_clk[5]), .D(first_qn), .QN(q));
endmodule
