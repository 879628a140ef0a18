module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic [COPIES-1:0] rst_sync_n
);

  logic async_stage1;
  logic async_stage2;
  logic hold_stage1;
  logic [COPIES-1:0] reset_copy;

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
  end

  // The last stage is repeated for each unit, so that each copy is placed beside the registers it resets
  // and the reset gets a whole cycle to cross the die. Synthesis is told to keep the copies apart.
  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    always_ff @(posedge clk) begin
      reset_copy[k] <= hold_stage1;
    end
  end

  assign rst_sync_n = test_mode ? {COPIES{rst_async_n}} : reset_copy;

endmodule
