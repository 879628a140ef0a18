module decoder_normalizer (
  input  logic clk_core,
  input  logic rst_n,

  input  logic window_valid,
  input  logic [127:0] window_data,
  input  logic [15:0] window_own,
  input  logic [15:0] window_tag,
  input  logic window_first,
  input  logic window_serve,
  input  logic window_start,
  input  logic [7:0] window_base,
  input  logic window_serve_tag,
  input  logic window_end,
  input  logic window_split,
  input  logic window_continuation,
  input  logic [6:0] window_received,
  input  logic lookup_valid,
  input  logic lookup_for_served,
  input  logic [35:0] lookup_offsets,
  input  logic window_bad_length,
  input  logic window_walk_done,
  input  logic window_keep,

  input  logic header_ok,
  input  logic [5:0] channel,
  input  logic [31:0] sph_sequence,
  input  logic [7:0] continuation_length,
  input  logic [255:0] context_image,

  output logic record_valid,
  output logic [255:0] record_data,

  output logic split_lost,
  output logic header_error_walk,

  output logic walk_finished,
  output logic [31:0] next_number,
  output logic [31:0] first_number,
  output logic [11:0] record_count,
  output logic split_save,
  output logic [6:0] split_received,
  output logic [6:0] split_length,
  output logic [7:0] split_type,
  output logic [191:0] split_fields
);

  logic [7:0] field [27];
  logic [7:0] field_next [27];
  logic [35:0] template_held;
  logic template_held_valid;
  logic template_fresh;
  logic [35:0] template_used;
  logic template_used_valid;
  logic [15:0] window_match;

  logic [31:0] context_last;
  logic context_last_valid;
  logic context_split_valid;
  logic [6:0] context_received;
  logic [6:0] context_length;
  logic [7:0] context_type;
  logic context_fields;
  logic [7:0] joined_length;
  logic join_ok;
  logic sequence_follows;
  logic message_end;
  logic notify;
  logic [31:0] number_base;
  logic [31:0] number_following;
  logic [31:0] number;
  logic first_record;
  logic [11:0] count_offset;
  logic first_valid;
  logic walk_started;

  logic completion_valid;
  logic [7:0] completion_field [27];
  logic [35:0] completion_template;
  logic completion_continuation;
  logic [31:0] completion_number;
  logic [5:0] completion_channel;
  logic [7:0] merged_length;
  logic [7:0] merged_type;
  logic [7:0] merged_header [3];
  logic [191:0] merged_fields;

  // capture from the window
  assign template_fresh = lookup_valid & lookup_for_served;
  assign template_used = template_fresh ? lookup_offsets : template_held;
  assign template_used_valid = template_fresh | template_held_valid;

  for (genvar i = 0; i < 16; i++) begin : g_match
    assign window_match[i] = window_own[i] & (window_tag[i] == window_serve_tag);
  end

  always_comb begin
    for (int j = 0; j < 27; j++) begin
      logic [6:0] offset;
      logic [7:0] position;
      logic hit;
      if (j < 3) begin
        offset = 7'(j);
      end else begin
        offset = {1'b0, template_used[6*((j-3)/4) +: 6]} + 7'((j - 3) % 4);
      end
      position = {1'b0, offset} - window_base;
      hit = (position[7:4] == 4'd0) & window_match[position[3:0]] & ((j < 3) | template_used_valid);
      if (hit) begin
        field_next[j] = window_data[8*position[3:0] +: 8];
      end else if (window_start) begin
        field_next[j] = 8'd0;
      end else begin
        field_next[j] = field[j];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (window_serve) begin
      for (int j = 0; j < 27; j++) begin
        field[j] <= field_next[j];
      end
    end

    if (lookup_valid) begin
      template_held <= lookup_offsets;
    end
  end

  // a lookup for the next message replaces the template of a message that ends in the same word
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      template_held_valid <= 1'b0;
    end else if (lookup_valid) begin
      template_held_valid <= 1'b1;
    end else if (window_serve && (window_end || window_split)) begin
      template_held_valid <= 1'b0;
    end
  end

  // join of a continuation
  assign context_last = context_image[31:0];
  assign context_last_valid = context_image[32];
  assign context_split_valid = context_image[34];
  assign context_received = context_image[41:35];
  assign context_length = context_image[48:42];
  assign context_type = context_image[56:49];
  // a split of fewer than 3 bytes writes context word 0 alone, so the field words may be stale
  assign context_fields = context_received >= 7'd3;
  assign joined_length = (context_received >= 7'd2) ? {1'b0, context_length} : field[1];
  // both operands hold still from the frame's sph word on, so the compare is registered
  always_ff @(posedge clk_core) begin
    sequence_follows <= context_last + 32'd2 == sph_sequence;
  end

  assign join_ok = context_split_valid & context_last_valid & sequence_follows
                   & ({1'b0, context_received} + continuation_length == joined_length)
                   & (joined_length >= 8'd16) & (joined_length <= 8'd64);

  // numbering
  // A message that ends here becomes a record only when the walker sent its notice.
  assign message_end = window_valid & window_serve & window_end;
  assign notify = message_end & window_keep;
  assign number_base = window_first ? sph_sequence : next_number;
  assign number = window_continuation ? sph_sequence - 32'd1 : number_base;
  assign number_following = (window_first ? sph_sequence : next_number) + 32'd1;
  assign first_record = notify & (window_first | ~first_valid);
  assign split_lost = window_valid & header_ok & window_serve & window_continuation
                      & ((window_end & ~join_ok) | window_split);
  assign header_error_walk = window_bad_length & header_ok;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      completion_valid <= 1'b0;
      walk_finished <= 1'b0;
      first_valid <= 1'b0;
      walk_started <= 1'b0;
      record_count <= '0;
    end else begin
      completion_valid <= notify;
      walk_finished <= window_walk_done;

      // the count runs from the first record sent to the last, over any dropped between them
      if (window_valid) begin
        if (first_record) begin
          record_count <= 12'd1;
        end else if (notify) begin
          record_count <= next_number[11:0] + count_offset;
        end else if (window_first) begin
          record_count <= '0;
        end
        first_valid <= (first_valid & ~window_first) | notify;
      end

      // a frame cut before its payload reports no record
      if (window_walk_done) begin
        walk_started <= 1'b0;
        if (!walk_started && !(window_valid && window_first)) begin
          record_count <= '0;
        end
      end else if (window_valid && window_first) begin
        walk_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (window_valid) begin
      next_number <= (message_end && !window_continuation) ? number_following : number_base;
    end

    // a frame that sends no record reports its sph number
    if (first_record) begin
      first_number <= number;
      count_offset <= 12'd1 - number[11:0];
    end else if ((window_valid && window_first) || (window_walk_done && !walk_started)) begin
      first_number <= sph_sequence;
    end

    if (message_end) begin
      for (int j = 0; j < 27; j++) begin
        completion_field[j] <= field_next[j];
      end
      completion_template <= template_used;
      completion_continuation <= window_continuation;
      completion_number <= number;
      completion_channel <= channel;
    end
  end

  // split state at the end of the walk
  always_ff @(posedge clk_core) begin
    if (window_walk_done) begin
      split_save <= window_serve & window_split & ~window_continuation
                    & ((window_received >= 7'd2) | (field_next[0] == 8'd0));
      split_received <= window_received;
    end
  end

  assign split_length = field[1][6:0];
  assign split_type = field[2];

  for (genvar k = 0; k < 6; k++) begin : g_split_fields
    assign split_fields[191-32*k -: 32] = {field[3+4*k], field[4+4*k], field[5+4*k], field[6+4*k]};
  end

  // record assembly
  assign merged_header[0] = completion_field[0];
  assign merged_header[1] = completion_field[1] | (completion_continuation ? {1'b0, context_length} : 8'd0);
  assign merged_header[2] = completion_field[2] | (completion_continuation ? context_type : 8'd0);
  assign merged_length = merged_header[1];
  assign merged_type = merged_header[2];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      for (int b = 0; b < 4; b++) begin
        logic [6:0] offset;
        logic [7:0] value;
        offset = {1'b0, completion_template[6*k +: 6]} + 7'(b);
        value = completion_field[3+4*k+b];
        if (completion_continuation && context_fields) begin
          value = value | context_image[248-32*k-8*b -: 8];
        end
        if (offset < 7'd3) begin
          value = merged_header[offset[1:0]];
        end
        if ({1'b0, offset} >= merged_length) begin
          value = 8'd0;
        end
        merged_fields[191-32*k-8*b -: 8] = value;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= completion_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (completion_valid) begin
      record_data <= {walhalla_pkg::KIND_MESSAGE, 4'd0, 2'd0, completion_channel, completion_number,
                      merged_type, merged_length, merged_fields};
    end
  end

endmodule
