module xprop_fifo_count_unreset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic push = 1'b0;
  logic pop = 1'b0;
  logic [7:0] push_data = 8'd0;
  logic [7:0] head;
  logic not_empty;
  logic armed = 1'b0;

  always #0.5 clk = !clk;

  line_arbiter_fifo #(.WIDTH(8), .DEPTH(4)) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(push),
    .push_data(push_data),
    .pop(pop),
    .head(head),
    .not_empty(not_empty)
  );

  xprop_monitor #(.NAME("not_empty")) u_not_empty (.clk(clk), .armed(armed), .value(not_empty));

  // random pushes and pops within the fifo's depth after a four-cycle reset
  integer level = 0;

  initial begin
    $display("XPROP MONITORS 1");
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    armed = 1'b1;
    repeat (300) begin
      @(negedge clk);
      push = level < 4 && ($urandom % 2);
      pop = level > 0 && ($urandom % 2);
      push_data = $urandom;
      level = level + push - pop;
    end
    u_not_empty.report("rst_n");
    $display("XPROP END misses 0");
    $finish;
  end

endmodule
