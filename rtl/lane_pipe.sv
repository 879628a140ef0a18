module lane_pipe (
  input  logic clk_core,
  input  logic rst_n,
  input  logic in_valid,
  input  logic in_sof,
  input  logic in_eof,
  input  logic [2:0] in_bytes,
  input  logic in_err,
  input  logic [63:0] in_data,
  output logic in_ready,
  output logic out_valid,
  output logic out_sof,
  output logic out_eof,
  output logic [2:0] out_bytes,
  output logic out_err,
  output logic [63:0] out_data,
  input  logic out_ready
);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= in_valid;
      in_ready <= out_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    if (in_valid) begin
      out_sof <= in_sof;
      out_eof <= in_eof;
      out_bytes <= in_bytes;
      out_err <= in_err;
      out_data <= in_data;
    end
  end

endmodule
