module line_arbiter_store #(
  parameter int COPIES = 8
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] live_write,
  input  logic [1:0] live_tag [2],
  input  logic drained_write,
  input  logic drained_line,
  input  logic [255:0] write_data [2],
  output logic [3:0] drained_slot,

  input  logic [COPIES-1:0] read_drained,
  input  logic [COPIES-1:0] read_line,
  input  logic [2*COPIES-1:0] read_tag,
  input  logic [4*COPIES-1:0] read_slot,
  output logic [255:0] read_data
);

  localparam int DRAINED_SLOTS = 9;

  // live records by line and tag
  logic [255:0] live [2][4];

  // A tag is reused only after the record's verdict has left, so its payload stays until its decision.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (live_write[l])
        live[l][live_tag[l]] <= write_data[l];
    end
  end

  // drained records in arrival order
  logic [255:0] drained [DRAINED_SLOTS];

  // Nine slots cover the record in decision and the eight drained records that the drain commands in
  // flight and the drained queue can hold together.
  always_ff @(posedge clk) begin
    if (!rst_n)
      drained_slot <= 4'd0;
    else if (drained_write)
      drained_slot <= drained_slot == 4'(DRAINED_SLOTS - 1) ? 4'd0 : drained_slot + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (drained_write)
      drained[drained_slot] <= write_data[drained_line];
  end

  // Read for the record in decision: each slice of the payload is selected by its own copy of the read select,
  // so that no register drives the whole 256-bit multiplexer.
  localparam int SLICE = 256 / COPIES;

  for (genvar k = 0; k < COPIES; k++) begin : g_read
    logic [255:0] drained_word;
    logic [255:0] live_word;

    assign drained_word = drained[read_slot[4*k +: 4]];
    assign live_word = live[read_line[k]][read_tag[2*k +: 2]];
    assign read_data[SLICE*k +: SLICE] = read_drained[k] ? drained_word[SLICE*k +: SLICE] : live_word[SLICE*k +: SLICE];
  end

endmodule
