module fakeregfile_64x64 (
  input rclk,
  input wclk,
  input ren_in,
  input [5:0] raddr_in,
  output reg [63:0] rdata_out,
  input wen_in,
  input [5:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // a read of the address being written returns the old word
  integer i;

  always @(posedge wclk) begin
    if (wen_in)
      for (i = 0; i < 64; i = i + 1)
        if (wmask_in[i])
          mem[waddr_in][i] <= wdata_in[i];
  end

endmodule
