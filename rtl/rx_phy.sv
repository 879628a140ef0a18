// verilator lint_off UNUSEDSIGNAL
// verilator lint_off UNDRIVEN
(* blackbox *)
module rx_phy (
  input  logic [3:0] rx_p,
  input  logic [3:0] rx_n,
  input  logic refclk_p,
  input  logic refclk_n,
  input  logic rst_n,
  input  logic [3:0] lane_en,
  output logic [3:0] rx_clk,
  output logic [3:0] rx_valid,
  output logic [3:0] rx_sof,
  output logic [3:0] rx_eof,
  output logic [11:0] rx_bytes,
  output logic [3:0] rx_err,
  output logic [255:0] rx_data,
  output logic [3:0] lock
);
endmodule
// verilator lint_on UNDRIVEN
// verilator lint_on UNUSEDSIGNAL
