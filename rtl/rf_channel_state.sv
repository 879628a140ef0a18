module rf_channel_state (
  input  logic clk,
  input  logic read_enable,
  input  logic [5:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [5:0] write_address,
  input  logic [63:0] write_data
);

  logic read_clock;

  // The read is taken at the falling edge, half a cycle after its address, and the decision registers its data
  // at the next rising edge, so that it starts from a register and not from the macro's clock-to-output.
  assign read_clock = ~clk;

  fakeregfile_64x64 u_macro (
    .rclk(read_clock),
    .wclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
