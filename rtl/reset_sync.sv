module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic async_stage1;
  logic async_stage2;
  logic hold_stage1;
  logic hold_stage2;

  // the only asynchronous-reset flops of the design
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      async_stage1 <= 1'b0;
      async_stage2 <= 1'b0;
    end else begin
      async_stage1 <= 1'b1;
      async_stage2 <= async_stage1;
    end
  end

  // assertion also reaches synchronous-reset registers on a clock edge
  always_ff @(posedge clk) begin
    hold_stage1 <= async_stage2;
    hold_stage2 <= hold_stage1;
  end

  assign rst_sync_n = test_mode ? rst_async_n : hold_stage2;

endmodule
