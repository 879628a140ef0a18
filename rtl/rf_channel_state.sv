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

  // The write waits a cycle in a register, so that the decision's late word loads a register beside it and not
  // the macro's pins. A read of the address still waiting takes the waiting word instead of the macro's, so the
  // file reads at the end of each cycle as if every write had landed at once.
  logic write_pending;
  logic [5:0] pending_address;
  logic [63:0] pending_data;
  logic [63:0] macro_data;
  logic pending_hit;

  always_ff @(posedge clk) begin
    write_pending <= write_enable;
    pending_address <= write_address;
    pending_data <= write_data;
  end

  assign pending_hit = write_pending && pending_address == read_address;
  assign read_data = pending_hit ? pending_data : macro_data;

  fakeregfile_64x64 u_macro (
    .rclk(read_clock),
    .wclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(macro_data),
    .wen_in(write_pending),
    .waddr_in(pending_address),
    .wdata_in(pending_data),
    .wmask_in({64{1'b1}})
  );

endmodule
