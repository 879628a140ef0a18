module link_out (
  input  logic clk_core,
  input  logic rst_n,
  input  logic link_valid,
  input  logic [255:0] link_data,
  input  logic link_ready,
  output logic link_credit,
  output logic rec_valid,
  output logic [255:0] rec_data,
  output logic rec_ready,
  input  logic rec_credit
);

  logic middle_valid;
  logic [255:0] middle_data;
  logic middle_ready;

  // A credit is taken only while rec_ready is high at the pin, which the arbiter's link_ready leads by
  // the two stages below.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      link_credit <= 1'b0;
    end else begin
      link_credit <= rec_credit && rec_ready;
    end
  end

  // two stages to the east edge
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      middle_ready <= 1'b0;
      rec_valid <= 1'b0;
      rec_ready <= 1'b0;
    end else begin
      middle_valid <= link_valid;
      middle_ready <= link_ready;
      rec_valid <= middle_valid;
      rec_ready <= middle_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    if (link_valid) begin
      middle_data <= link_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (middle_valid) begin
      rec_data <= middle_data;
    end
  end

endmodule
