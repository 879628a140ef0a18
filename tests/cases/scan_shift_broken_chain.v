module scan_case (clk_core, rst_n, test_mode, scan_en, scan_in, scan_out, d_in, q_out);
  input clk_core;
  input rst_n;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input d_in;
  output q_out;
  wire q0;
  wire q1;
  wire q1_n;
  wire q2;
  wire q3;
  wire d0;
  wire gated_clk;
  wire r0;
  wire r1;
  wire r2;
  wire logic0;

  // chain 0: four flops of mixed flavor and an inverter
  NAND2xp5_ASAP7_75t_R u_d0 (.A(d_in), .B(rst_n), .Y(d0));
  SDFHx1_ASAP7_75t_R \u_core.state_reg[0]  (.CLK(clk_core), .D(d0), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx2_ASAP7_75t_L \u_core.state_reg[1]  (.CLK(clk_core), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  INVx1_ASAP7_75t_R u_scan_inv (.A(q1), .Y(q1_n));
  SDFHx1_ASAP7_75t_SL \u_core.state_reg[2]  (.CLK(clk_core), .D(q1), .SE(scan_en), .SI(q1_n), .QN(q2));
  SDFHx1_ASAP7_75t_R \u_core.state_reg[3]  (.CLK(clk_core), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
  BUFx2_ASAP7_75t_R u_scan_out0 (.A(q3), .Y(scan_out[0]));

  // chain 1: three flops behind a clock gate that is closed in function
  TIELOx1_ASAP7_75t_R u_tie (.L(logic0));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_core), .ENA(logic0), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L \u_core.count_reg[0]  (.CLK(gated_clk), .D(q3), .SE(scan_en), .SI(scan_in[1]), .QN(r0));
  SDFHx1_ASAP7_75t_L \u_core.count_reg[1]  (.CLK(gated_clk), .D(r0), .SE(scan_en), .SI(logic0), .QN(r1));
  SDFHx1_ASAP7_75t_L \u_core.count_reg[2]  (.CLK(gated_clk), .D(r1), .SE(scan_en), .SI(r1), .QN(r2));
  BUFx2_ASAP7_75t_R u_scan_out1 (.A(r2), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_R u_q_out (.A(r2), .Y(q_out));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
