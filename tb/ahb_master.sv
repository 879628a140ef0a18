module ahb_master (
  input  logic clk,
  output logic hsel,
  output logic [31:0] haddr,
  output logic [1:0] htrans,
  output logic hwrite,
  output logic [2:0] hsize,
  output logic [2:0] hburst,
  output logic [3:0] hprot,
  output logic [31:0] hwdata,
  input  logic hreadyout,
  input  logic [31:0] hrdata,
  input  logic hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  import record_check_pkg::miss;

  localparam realtime DRIVE_DELAY = 0.1ns;

  int wait_limit = 400;
  bit quiet;
  int last_waits;
  bit last_error;
  int transfers;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  // one process drives the bus, so that every caller shares one copy of the transfer
  bit request_pending;
  bit request_write;
  logic [31:0] request_address;
  logic [2:0] request_size;
  logic [31:0] request_wdata;
  bit request_now;
  logic [31:0] response_rdata;
  bit response_error;

  initial begin
    bit error_first;
    int waits;
    forever begin
      wait (request_pending);
      if (!request_now) begin
        @(posedge clk);
        #(DRIVE_DELAY);
      end
      hsel = 1'b1;
      haddr = request_address;
      htrans = 2'b10;
      hwrite = request_write;
      hsize = request_size;
      hburst = 3'd0;

      // address phase
      waits = 0;
      forever begin
        @(negedge clk);
        if (hreadyout === 1'b1)
          break;
        waits++;
        if (waits > wait_limit) begin
          miss($sformatf("ahb address phase at %h never accepted", request_address));
          break;
        end
        @(posedge clk);
      end
      @(posedge clk);
      #(DRIVE_DELAY);
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = request_wdata;

      // data phase
      waits = 0;
      error_first = 1'b0;
      forever begin
        @(negedge clk);
        if (hreadyout === 1'b1)
          break;
        error_first = (hresp === 1'b1);
        waits++;
        if (waits > wait_limit) begin
          miss($sformatf("ahb transfer at %h never completed", request_address));
          break;
        end
        @(posedge clk);
      end
      response_rdata = hrdata;
      response_error = (hresp === 1'b1);
      if (response_error && !error_first && !quiet)
        miss($sformatf("ahb ERROR at %h without its first cycle", request_address));
      if (!response_error && error_first && !quiet)
        miss($sformatf("ahb OKAY at %h after an ERROR first cycle", request_address));
      last_waits = waits;
      last_error = response_error;
      transfers++;
      @(posedge clk);
      #(DRIVE_DELAY);
      request_pending = 1'b0;
    end
  end

  // single transfer with an idle data phase, start_now right after a clk edge
  task automatic transfer(input bit write, input logic [31:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                          input bit start_now = 1'b0);
    wait (!request_pending);
    request_write = write;
    request_address = address;
    request_size = size;
    request_wdata = wdata;
    request_now = start_now;
    request_pending = 1'b1;
    wait (!request_pending);
    rdata = response_rdata;
    error = response_error;
  endtask

  task automatic write32(input logic [31:0] address, input logic [31:0] wdata, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    transfer(1'b1, address, 3'd2, wdata, rdata, error);
    if (error != expect_error)
      miss($sformatf("ahb write %h: %s, expected %s", address, error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read32(input logic [31:0] address, output logic [31:0] rdata, input bit expect_error = 1'b0);
    bit error;
    transfer(1'b0, address, 3'd2, '0, rdata, error);
    if (error != expect_error)
      miss($sformatf("ahb read %h: %s, expected %s", address, error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_check(input logic [31:0] address, input logic [31:0] expected, input logic [31:0] mask = '1,
                            input string name = "");
    logic [31:0] rdata;
    read32(address, rdata);
    if (!last_error && (rdata & mask) !== (expected & mask))
      miss($sformatf("register %s at %h reads %h, expected %h (mask %h)", name, address, rdata, expected, mask));
  endtask

endmodule
