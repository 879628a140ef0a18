module decoder_window_port #(
  parameter int WINDOW_DEPTH = 4,
  localparam int ADDRESS_BITS = 6 + $clog2(WINDOW_DEPTH)
) (
  input  logic clk_core,
  input  logic rst_n,

  input  logic command_valid,
  input  logic [1:0] command_op,
  input  logic [1:0] command_tag,
  input  logic [ADDRESS_BITS-1:0] command_address,

  output logic free_valid,
  output logic [1:0] free_tag,
  input  logic [255:0] held_record,

  output logic drain_valid,
  output logic [255:0] drain_data
);

  logic stage_valid;
  logic [1:0] stage_op;
  logic [1:0] stage_tag;
  logic [ADDRESS_BITS-1:0] stage_address;
  logic read_pending;
  logic memory_enable;
  logic memory_write;
  logic [255:0] memory_rdata;

  // command stage, so that the macro pins are driven from flops
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= command_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    stage_op <= command_op;
    stage_tag <= command_tag;
    stage_address <= command_address;
  end

  assign memory_enable = stage_valid & ((stage_op == walhalla_pkg::WIN_HOLD) | (stage_op == walhalla_pkg::WIN_DRAIN));
  assign memory_write = stage_op == walhalla_pkg::WIN_HOLD;

  // release and hold both free the entry, and a hold reads it in that same cycle
  assign free_valid = stage_valid & ((stage_op == walhalla_pkg::WIN_RELEASE) | (stage_op == walhalla_pkg::WIN_HOLD));
  assign free_tag = stage_tag;

  sram_window #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_window (
    .clk(clk_core),
    .ce_in(memory_enable),
    .we_in(memory_write),
    .addr_in(stage_address),
    .wd_in(held_record),
    .rd_out(memory_rdata)
  );

  // drained record
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      read_pending <= stage_valid & (stage_op == walhalla_pkg::WIN_DRAIN);
      drain_valid <= read_pending;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_pending) begin
      drain_data <= memory_rdata;
    end
  end

endmodule
