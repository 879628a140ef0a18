module decoder_payload_aligner (
  input  logic clk_core,
  input  logic rst_n,

  input  logic step_valid,
  input  logic [63:0] step_data,
  input  logic [7:0] step_own,
  input  logic [7:0] step_tag,
  input  logic step_first,
  input  logic serve_valid,
  input  logic serve_start,
  input  logic [7:0] serve_base,
  input  logic serve_tag,
  input  logic serve_end,
  input  logic serve_split,
  input  logic serve_continuation,
  input  logic [6:0] serve_received,
  input  logic type_valid,
  input  logic [2:0] type_position,
  input  logic type_for_served,
  input  logic context_lookup,
  input  logic flush,
  input  logic [7:0] flush_base,
  input  logic flush_tag,
  input  logic [6:0] flush_received,
  input  logic bad_length,
  input  logic walk_done,
  input  logic step_keep,

  input  logic frame_bank,
  input  logic [3:0] context_type,
  output logic [4:0] template_index,
  input  logic [35:0] template_offsets,

  output logic window_valid,
  output logic [127:0] window_data,
  output logic [15:0] window_own,
  output logic [15:0] window_tag,
  output logic window_first,
  output logic window_serve,
  output logic window_start,
  output logic [7:0] window_base,
  output logic window_serve_tag,
  output logic window_end,
  output logic window_split,
  output logic window_continuation,
  output logic [6:0] window_received,
  output logic lookup_valid,
  output logic lookup_for_served,
  output logic [35:0] lookup_offsets,
  output logic window_bad_length,
  output logic window_walk_done,
  output logic window_keep
);

  logic [63:0] previous_data;
  logic [7:0] previous_own;
  logic [7:0] previous_tag;
  logic flush_pending;
  logic [7:0] flush_pending_base;
  logic flush_pending_tag;
  logic [6:0] flush_pending_received;
  logic [3:0] type_nibble;

  // template lookup
  assign type_nibble = context_lookup ? context_type : step_data[8*type_position +: 4];
  assign template_index = {frame_bank, type_nibble};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= type_valid | context_lookup;
    end
  end

  always_ff @(posedge clk_core) begin
    lookup_offsets <= template_offsets;
    lookup_for_served <= type_valid & type_for_served;
  end

  // sixteen byte window over the previous and current word
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_serve <= 1'b0;
      window_bad_length <= 1'b0;
      window_walk_done <= 1'b0;
      window_keep <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      window_valid <= step_valid | flush_pending;
      window_serve <= (step_valid & serve_valid) | flush_pending;
      window_bad_length <= step_valid & bad_length;
      window_walk_done <= (walk_done & ~flush) | flush_pending;
      window_keep <= step_valid & step_keep;
      flush_pending <= step_valid & flush;
    end
  end

  always_ff @(posedge clk_core) begin
    if (step_valid) begin
      previous_data <= step_data;
      previous_own <= step_own;
      previous_tag <= step_tag;
    end

    if (step_valid && flush) begin
      flush_pending_base <= flush_base;
      flush_pending_tag <= flush_tag;
      flush_pending_received <= flush_received;
    end

    if (flush_pending) begin
      window_data <= {64'd0, previous_data};
      window_own <= {8'd0, previous_own};
      window_tag <= {8'd0, previous_tag};
      window_first <= 1'b0;
      window_start <= 1'b1;
      window_base <= flush_pending_base;
      window_serve_tag <= flush_pending_tag;
      window_end <= 1'b0;
      window_split <= 1'b1;
      window_continuation <= 1'b0;
      window_received <= flush_pending_received;
    end else begin
      window_data <= {step_data, previous_data};
      window_own <= {step_own, step_first ? 8'd0 : previous_own};
      window_tag <= {step_tag, previous_tag};
      window_first <= step_first;
      window_start <= serve_start;
      window_base <= serve_base;
      window_serve_tag <= serve_tag;
      window_end <= serve_end;
      window_split <= serve_split;
      window_continuation <= serve_continuation;
      window_received <= serve_received;
    end
  end

endmodule
