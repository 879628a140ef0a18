module decoder_crc32 (
  input  logic clk_core,
  input  logic rst_n,

  input  logic frame_word,
  input  logic frame_end,
  input  logic header_cut,
  input  logic word_sof,
  input  logic [2:0] word_bytes,
  input  logic [63:0] word_data,

  output logic fcs_done,
  output logic fcs_ok
);

  // register left by a frame whose fcs is good
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  logic [31:0] state;
  logic [31:0] start_state;
  logic [31:0] full_state;
  logic [31:0] half_state;
  logic tail_valid;
  logic tail_abort;
  logic [31:0] tail_state;
  logic [31:0] tail_data;
  logic [1:0] tail_count;
  logic [31:0] pair_state;
  logic [15:0] pair_data;
  logic [31:0] final_state;

  function automatic logic [31:0] crc_bytes(input logic [31:0] seed, input logic [63:0] data, input int count);
    logic [31:0] value;
    value = seed;
    for (int i = 0; i < 8 * count; i++) begin
      if (value[0] ^ data[i]) begin
        value = (value >> 1) ^ 32'hEDB88320;
      end else begin
        value = value >> 1;
      end
    end
    return value;
  endfunction

  // the update is linear in state and data, so each bit is a parity over a constant mask
  function automatic logic [3071:0] crc_matrix(input int count);
    logic [3071:0] matrix;
    logic [95:0] unit;
    logic [31:0] value;
    for (int input_bit = 0; input_bit < 96; input_bit++) begin
      unit = 96'd1 << input_bit;
      value = crc_bytes(unit[31:0], unit[95:32], count);
      for (int j = 0; j < 32; j++) begin
        matrix[96*j+input_bit] = value[j];
      end
    end
    return matrix;
  endfunction

  localparam logic [3071:0] MATRIX_EIGHT = crc_matrix(8);
  localparam logic [3071:0] MATRIX_FOUR = crc_matrix(4);
  localparam logic [3071:0] MATRIX_TWO = crc_matrix(2);
  localparam logic [3071:0] MATRIX_ONE = crc_matrix(1);

  function automatic logic [31:0] crc_apply(input logic [3071:0] matrix, input logic [31:0] seed,
                                            input logic [63:0] data);
    logic [31:0] value;
    for (int j = 0; j < 32; j++) begin
      value[j] = ^(matrix[96*j +: 96] & {data, seed});
    end
    return value;
  endfunction

  // eight bytes for each word
  assign start_state = word_sof ? 32'hFFFFFFFF : state;
  assign full_state = crc_apply(MATRIX_EIGHT, start_state, word_data);
  assign half_state = crc_apply(MATRIX_FOUR, start_state, word_data);

  always_ff @(posedge clk_core) begin
    if (frame_word) begin
      state <= full_state;
    end
  end

  // partial end word, four then two then one byte; a frame cut before its header gets no fcs result
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
    end else begin
      tail_valid <= frame_end & ~header_cut;
    end
  end

  always_ff @(posedge clk_core) begin
    if (frame_end) begin
      tail_abort <= word_sof;
      if (word_bytes == 3'd0) begin
        tail_state <= full_state;
        tail_data <= word_data[63:32];
        tail_count <= 2'd0;
      end else if (word_bytes[2]) begin
        tail_state <= half_state;
        tail_data <= word_data[63:32];
        tail_count <= word_bytes[1:0];
      end else begin
        tail_state <= start_state;
        tail_data <= word_data[31:0];
        tail_count <= word_bytes[1:0];
      end
    end
  end

  assign pair_state = tail_count[1] ? crc_apply(MATRIX_TWO, tail_state, {48'd0, tail_data[15:0]}) : tail_state;
  assign pair_data = tail_count[1] ? tail_data[31:16] : tail_data[15:0];
  assign final_state = tail_count[0] ? crc_apply(MATRIX_ONE, pair_state, {48'd0, pair_data}) : pair_state;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fcs_done <= 1'b0;
    end else begin
      fcs_done <= tail_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (tail_valid) begin
      fcs_ok <= ~tail_abort & (final_state == RESIDUE);
    end
  end

endmodule
