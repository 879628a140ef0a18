module phy_clock_case (
  input  wire [3:0] rx_p,
  input  wire [3:0] rx_n,
  input  wire refclk_p,
  input  wire refclk_n,
  input  wire rst_n,
  output wire word_bit
);

  wire [3:0] rx_clk;
  wire [3:0] rx_valid;
  wire [3:0] rx_sof;
  wire [3:0] rx_eof;
  wire [11:0] rx_bytes;
  wire [3:0] rx_err;
  wire [255:0] rx_data;
  wire [3:0] lock;
  wire data_buffered;

  rx_phy u_phy (
    .rx_p(rx_p),
    .rx_n(rx_n),
    .refclk_p(refclk_p),
    .refclk_n(refclk_n),
    .rst_n(rst_n),
    .lane_en(4'b1111),
    .rx_clk(rx_clk),
    .rx_valid(rx_valid),
    .rx_sof(rx_sof),
    .rx_eof(rx_eof),
    .rx_bytes(rx_bytes),
    .rx_err(rx_err),
    .rx_data(rx_data),
    .lock(lock)
  );

  BUFx2_ASAP7_75t_R u_buffer (.A(rx_data[0]), .Y(data_buffered));

  DFFHQNx1_ASAP7_75t_R u_word (.CLK(rx_clk[0]), .D(data_buffered), .QN(word_bit));

endmodule
