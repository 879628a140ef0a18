module sram_window #(
  parameter int WINDOW_DEPTH = 4,
  localparam int ADDRESS_BITS = 6 + $clog2(WINDOW_DEPTH)
) (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [ADDRESS_BITS-1:0] addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [7:0] macro_address;
  logic bank_select;
  logic bank_zero_enable;
  logic [255:0] bank_zero_data;

  // macro address
  if (ADDRESS_BITS > 8) begin : g_wide_address
    assign macro_address = addr_in[7:0];
    assign bank_select = addr_in[ADDRESS_BITS-1];
  end else begin : g_narrow_address
    assign macro_address = 8'(addr_in);
    assign bank_select = 1'b0;
  end

  assign bank_zero_enable = ce_in & ~bank_select;

  fakeram_256x128 u_macro_low (
    .clk(clk),
    .ce_in(bank_zero_enable),
    .we_in(we_in),
    .addr_in(macro_address),
    .wd_in(wd_in[127:0]),
    .rd_out(bank_zero_data[127:0])
  );

  fakeram_256x128 u_macro_high (
    .clk(clk),
    .ce_in(bank_zero_enable),
    .we_in(we_in),
    .addr_in(macro_address),
    .wd_in(wd_in[255:128]),
    .rd_out(bank_zero_data[255:128])
  );

  // second bank at depth 8
  if (ADDRESS_BITS > 8) begin : g_second_bank
    logic bank_one_enable;
    logic bank_read_select;
    logic [255:0] bank_one_data;

    assign bank_one_enable = ce_in & bank_select;

    fakeram_256x128 u_macro_low (
      .clk(clk),
      .ce_in(bank_one_enable),
      .we_in(we_in),
      .addr_in(macro_address),
      .wd_in(wd_in[127:0]),
      .rd_out(bank_one_data[127:0])
    );

    fakeram_256x128 u_macro_high (
      .clk(clk),
      .ce_in(bank_one_enable),
      .we_in(we_in),
      .addr_in(macro_address),
      .wd_in(wd_in[255:128]),
      .rd_out(bank_one_data[255:128])
    );

    always_ff @(posedge clk) begin
      if (ce_in) begin
        bank_read_select <= bank_select;
      end
    end

    assign rd_out = bank_read_select ? bank_one_data : bank_zero_data;
  end else begin : g_single_bank
    assign rd_out = bank_zero_data;
  end

endmodule
