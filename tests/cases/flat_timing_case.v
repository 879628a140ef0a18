module arb_top (clk_core, data_in, data_out);
  input clk_core;
  input data_in;
  output [3:0] data_out;

  wire launch_qn;
  wire [3:0] decoded;

  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk_core), .D(data_in), .QN(launch_qn));

  line_decoder u_decoder_a0 (.clk(clk_core), .d(launch_qn), .q(decoded[0]));
  line_decoder u_decoder_a1 (.clk(clk_core), .d(launch_qn), .q(decoded[1]));
  line_decoder u_decoder_b0 (.clk(clk_core), .d(launch_qn), .q(decoded[2]));
  line_decoder u_decoder_b1 (.clk(clk_core), .d(launch_qn), .q(decoded[3]));

  DFFHQNx1_ASAP7_75t_R u_capture0 (.CLK(clk_core), .D(decoded[0]), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_R u_capture1 (.CLK(clk_core), .D(decoded[1]), .QN(data_out[1]));
  DFFHQNx1_ASAP7_75t_R u_capture2 (.CLK(clk_core), .D(decoded[2]), .QN(data_out[2]));
  DFFHQNx1_ASAP7_75t_R u_capture3 (.CLK(clk_core), .D(decoded[3]), .QN(data_out[3]));
endmodule
