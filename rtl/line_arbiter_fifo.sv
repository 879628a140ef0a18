module line_arbiter_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic not_empty,
  output logic [$clog2(DEPTH):0] fill
);

  localparam int POINTER = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER:0] count;

  assign head = storage[read_pointer];
  assign not_empty = count != 0;
  assign fill = count;

  always_ff @(posedge clk) begin
    if (push)
      storage[write_pointer] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

`ifndef SYNTHESIS
  // checked only once the unit has seen its reset, since the registers start random in a gate-level run
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && !pop && count == ($clog2(DEPTH) + 1)'(DEPTH)))
        else $error("%m: push into a full queue of %0d", DEPTH);
      assert (!(pop && count == 0))
        else $error("%m: pop from an empty queue");
    end
  end
`endif

endmodule
