module xprop_monitor #(
  parameter NAME = "signal",
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic armed,
  input  logic [WIDTH-1:0] value
);

  timeunit 1ns;
  timeprecision 1ps;

  integer edges = 0;
  integer unknown = 0;
  integer high = 0;

  // the value before the edge's own updates, as a receiving flop would take it
  always @(posedge clk) begin
    if (armed) begin
      edges = edges + 1;
      if ($isunknown(value)) begin
        unknown = unknown + 1;
        if (unknown <= 3)
          $display("XPROP unknown %0s = %b at %0t", NAME, value, $realtime);
      end else if (value != 0) begin
        high = high + 1;
      end
    end
  end

  task report(input string phase);
    $display("XPROP signal %0s phase %0s edges %0d unknown %0d nonzero %0d", NAME, phase, edges, unknown, high);
    edges = 0;
    unknown = 0;
    high = 0;
  endtask

endmodule
