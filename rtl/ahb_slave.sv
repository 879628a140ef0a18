module ahb_slave (
  input  logic clk_ahb,
  input  logic rst_ahb_n,
  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,
  output logic [2:0] read_index,
  input  logic [31:0] read_data,
  output logic write_enable,
  output logic [2:0] write_index,
  output logic request_start,
  output logic request_write,
  output logic [2:0] request_target,
  output logic [9:0] request_addr,
  input  logic response_valid,
  input  logic response_error,
  input  logic [31:0] response_rdata
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // address decode
  logic transfer;
  logic [3:0] page;
  logic word;
  logic top_hit;
  logic drops_hit;
  logic decoder_hit;
  logic arbiter_hit;
  logic bridge_hit;
  logic top_access;
  logic [2:0] target;

  assign transfer = ahb_hsel && ahb_hready && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);
  assign page = ahb_haddr[15:12];
  assign word = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0;
  assign top_hit = page == 4'd0 && ahb_haddr[11:5] == 7'd0 && ahb_haddr[4:2] <= 3'd4;
  assign drops_hit = page == 4'd0 && ahb_haddr[11:4] == 8'h02;
  assign decoder_hit = page >= 4'd1 && page <= 4'd4;
  assign arbiter_hit = page == 4'd8 || page == 4'd9;
  assign bridge_hit = word && (drops_hit || decoder_hit || arbiter_hit);
  assign top_access = word && top_hit;

  always_comb begin
    if (decoder_hit) begin
      target = page[2:0];
    end else if (arbiter_hit) begin
      target = {2'b10, page[0]} + 3'd1;
    end else begin
      target = 3'd0;
    end
  end

  assign read_index = ahb_haddr[4:2];

  // transfer phases
  logic bridge_wait;
  logic error_first;

  always_ff @(posedge clk_ahb) begin
    if (!rst_ahb_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      write_enable <= 1'b0;
      request_start <= 1'b0;
      bridge_wait <= 1'b0;
      error_first <= 1'b0;
    end else begin
      write_enable <= 1'b0;
      request_start <= 1'b0;
      if (error_first) begin
        error_first <= 1'b0;
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b1;
      end else if (bridge_wait) begin
        if (response_valid) begin
          bridge_wait <= 1'b0;
          if (response_error) begin
            error_first <= 1'b1;
            ahb_hresp <= 1'b1;
          end else begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end
      end else if (transfer && bridge_hit) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b0;
        request_start <= 1'b1;
        bridge_wait <= 1'b1;
      end else if (transfer && !top_access) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
        error_first <= 1'b1;
      end else begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
        write_enable <= transfer && ahb_hwrite;
      end
    end
  end

  // data phase request
  always_ff @(posedge clk_ahb) begin
    if (transfer) begin
      write_index <= ahb_haddr[4:2];
      request_write <= ahb_hwrite;
      request_target <= target;
      request_addr <= ahb_haddr[11:2];
    end
  end

  // read data
  always_ff @(posedge clk_ahb) begin
    if (transfer && top_access && !ahb_hwrite && !bridge_wait && !error_first) begin
      ahb_hrdata <= read_data;
    end else if (bridge_wait && response_valid) begin
      ahb_hrdata <= response_rdata;
    end
  end

endmodule
