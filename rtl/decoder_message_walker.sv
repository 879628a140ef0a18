module decoder_message_walker (
  input  logic clk_core,
  input  logic rst_n,

  input  logic frame_word,
  input  logic frame_end,
  input  logic header_cut,
  input  logic [63:0] word_data,
  input  logic payload_first,
  input  logic payload_start,
  input  logic payload_last,
  input  logic [7:0] payload_mask,
  input  logic sph_word,
  input  logic [7:0] continuation_length,
  input  logic [6:0] split_received,

  input  logic [5:0] channel,
  input  logic [31:0] sph_sequence,
  input  logic header_pass,
  input  logic [31:0] context_last,
  input  logic context_last_valid,
  input  logic context_split_valid,
  input  logic [6:0] context_length,
  input  logic queue_space,

  output logic step_valid,
  output logic [63:0] step_data,
  output logic [7:0] step_own,
  output logic [7:0] step_tag,
  output logic step_first,
  output logic serve_valid,
  output logic serve_start,
  output logic [7:0] serve_base,
  output logic serve_tag,
  output logic serve_end,
  output logic serve_split,
  output logic serve_continuation,
  output logic [6:0] serve_received,
  output logic type_valid,
  output logic [2:0] type_position,
  output logic type_for_served,
  output logic context_lookup,
  output logic flush,
  output logic [7:0] flush_base,
  output logic flush_tag,
  output logic [6:0] flush_received,
  output logic bad_length,
  output logic walk_done,

  output logic notice_valid,
  output logic [5:0] notice_channel,
  output logic [31:0] notice_sequence,
  output logic reserve,
  output logic record_dropped
);

  logic walking;
  logic finished;
  logic current_valid;
  logic current_known;
  logic [7:0] current_remaining;
  logic [6:0] current_offset;
  logic current_tag;
  logic current_continuation;
  logic current_served;

  logic walked;
  logic [7:0] byte_value [8];
  logic [3:0] low;
  logic [3:0] limit;
  logic a_valid;
  logic a_known;
  logic [7:0] a_remaining;
  logic [6:0] a_offset;
  logic a_tag;
  logic a_continuation;
  logic a_served;
  logic [7:0] a_length_low;
  logic a_dead;
  logic [7:0] a_span;
  logic a_fits;
  logic [3:0] a_last;
  logic a_complete;
  logic a_split;
  logic [3:0] start;
  logic n_exists;
  logic [7:0] n_high;
  logic [7:0] n_low;
  logic n_low_present;
  logic n_bad;
  logic n_ok;
  logic n_tag;
  logic done_here;
  logic a_type;
  logic [3:0] a_type_position;
  logic [3:0] n_type_position;

  logic [31:0] next_number;
  logic [31:0] number_base;
  logic [7:0] continuation_first;
  logic [7:0] continuation_length_byte;
  logic [7:0] joined_length;
  logic sequence_follows;
  logic join_ok;
  logic record_ok;

  for (genvar p = 0; p < 8; p++) begin : g_bytes
    assign byte_value[p] = word_data[8*p +: 8];
  end

  assign walked = frame_word & (payload_first | walking);

  // message at the start of the word
  always_comb begin
    if (payload_start) begin
      low = 4'd2;
      a_valid = continuation_length != 8'd0;
      a_known = 1'b1;
      a_remaining = continuation_length;
      a_offset = split_received;
      a_tag = 1'b0;
      a_continuation = 1'b1;
      a_served = 1'b0;
    end else begin
      low = 4'd0;
      a_valid = current_valid;
      a_known = current_known;
      a_remaining = current_remaining;
      a_offset = current_offset;
      a_tag = current_tag;
      a_continuation = current_continuation;
      a_served = current_served;
    end
  end

  // the mask is contiguous, so its top bit gives the end of the payload in this word
  always_comb begin
    limit = 4'd0;
    for (int p = 0; p < 8; p++) begin
      if (payload_mask[p]) begin
        limit = 4'(p + 1);
      end
    end
  end

  // a message begun at the last byte of the previous word has only its high length byte so far
  assign a_length_low = byte_value[0];
  assign a_dead = a_valid & ~a_known & ((a_length_low < 8'd16) | (a_length_low > 8'd64));
  assign a_span = a_known ? a_remaining : a_length_low - 8'd1;
  assign a_fits = a_span <= 8'(8 - low);
  assign a_last = low + a_span[3:0] - 4'd1;
  assign a_complete = a_valid & ~a_dead & a_fits & (a_last < limit);
  assign a_split = a_valid & ~a_dead & ~a_complete & payload_last;

  // message beginning in this word
  assign start = a_valid ? a_last + 4'd1 : low;
  assign n_exists = (~a_valid | a_complete) & (start < limit);
  assign n_high = byte_value[start[2:0]];
  assign n_low_present = (start + 4'd1) < limit;
  assign n_low = byte_value[3'(start[2:0] + 3'd1)];
  assign n_bad = n_exists & ((n_high != 8'd0) | (n_low_present & ((n_low < 8'd16) | (n_low > 8'd64))));
  assign n_ok = n_exists & ~n_bad;
  assign n_tag = a_valid ? ~a_tag : (payload_start | ~current_tag);
  assign done_here = payload_last | a_dead | n_bad;

  // The message at the start of the word takes the type lookup only if its type byte is still to come and it
  // runs past this word. A continuation that starts and ends in one word is shorter than 16 bytes and never
  // joins, so the lookup goes to the message after it.
  assign a_type = a_valid & ~a_dead & ~a_complete & (a_offset <= 7'd2);
  assign a_type_position = low + 4'd2 - {1'b0, a_offset[2:0]};
  assign n_type_position = start + 4'd2;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      walking <= 1'b0;
      finished <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      if (frame_end) begin
        walking <= 1'b0;
        finished <= 1'b0;
      end else if (walked) begin
        walking <= ~done_here;
        finished <= done_here;
      end

      if (walked) begin
        current_valid <= ~done_here & ((a_valid & ~a_dead & ~a_complete) | n_ok);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (walked) begin
      if (a_valid && !a_dead && !a_complete) begin
        current_known <= 1'b1;
        current_remaining <= a_span - 8'(8 - low);
        current_offset <= a_offset + 7'(8 - low);
        current_tag <= a_tag;
        current_continuation <= a_continuation;
        current_served <= 1'b1;
      end else if (n_ok) begin
        current_known <= n_low_present;
        current_remaining <= n_low - 8'(8 - start);
        current_offset <= 7'(8 - start);
        current_tag <= n_tag;
        current_continuation <= 1'b0;
        current_served <= ~a_valid;
      end
    end
  end

  // step for the capture stage
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      serve_valid <= 1'b0;
      type_valid <= 1'b0;
      context_lookup <= 1'b0;
      flush <= 1'b0;
      bad_length <= 1'b0;
      walk_done <= 1'b0;
    end else begin
      step_valid <= walked;
      serve_valid <= walked & ((a_valid & ~a_dead) | n_ok);
      type_valid <= walked & ((a_type & (a_type_position < limit)) | (n_ok & (n_type_position < limit)));
      context_lookup <= sph_word;
      flush <= walked & a_complete & n_ok & payload_last;
      bad_length <= walked & (a_dead | n_bad);
      walk_done <= (walked & done_here) | (frame_end & ~walked & ~finished & ~header_cut);
    end
  end

  always_ff @(posedge clk_core) begin
    step_data <= word_data;
    step_first <= payload_first;
    for (int p = 0; p < 8; p++) begin
      step_own[p] <= (a_valid & ~a_dead & (4'(p) >= low) & (4'(p) < limit) & (~a_complete | (4'(p) <= a_last)))
                     | (n_ok & (4'(p) >= start) & (4'(p) < limit));
      step_tag[p] <= (n_ok & (4'(p) >= start)) ? n_tag : a_tag;
    end

    if (a_valid && !a_dead) begin
      serve_start <= ~a_served;
      serve_base <= {1'b0, a_offset} - {4'd0, low} - 8'd8;
      serve_tag <= a_tag;
      serve_end <= a_complete;
      serve_split <= a_split;
      serve_continuation <= a_continuation;
      serve_received <= a_offset + {3'd0, limit} - {3'd0, low};
    end else begin
      serve_start <= 1'b1;
      serve_base <= 8'd0 - {4'd0, start} - 8'd8;
      serve_tag <= n_tag;
      serve_end <= 1'b0;
      serve_split <= payload_last;
      serve_continuation <= 1'b0;
      serve_received <= {3'd0, limit} - {3'd0, start};
    end

    if (a_type) begin
      type_position <= a_type_position[2:0];
      type_for_served <= 1'b1;
    end else begin
      type_position <= n_type_position[2:0];
      type_for_served <= ~a_valid;
    end

    flush_base <= 8'd0 - {4'd0, start};
    flush_tag <= n_tag;
    flush_received <= {3'd0, limit} - {3'd0, start};
  end

  // notice at the walk of a message's last byte
  assign number_base = payload_first ? sph_sequence : next_number;
  assign sequence_follows = context_last + 32'd2 == sph_sequence;
  assign continuation_length_byte = payload_first ? byte_value[2] : continuation_first;
  assign joined_length = (split_received >= 7'd2) ? {1'b0, context_length} : continuation_length_byte;
  assign join_ok = context_split_valid & context_last_valid & sequence_follows
                   & ({1'b0, split_received} + continuation_length == joined_length)
                   & (joined_length >= 8'd16) & (joined_length <= 8'd64);
  assign record_ok = walked & a_complete & header_pass & (~a_continuation | join_ok);
  assign reserve = record_ok & queue_space;
  assign record_dropped = record_ok & ~queue_space;

  always_ff @(posedge clk_core) begin
    if (walked) begin
      next_number <= (a_complete && !a_continuation) ? number_base + 32'd1 : number_base;
    end

    // a split after one byte has its length byte first in the continuation
    if (walked && payload_first) begin
      continuation_first <= byte_value[2];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      notice_valid <= 1'b0;
    end else begin
      notice_valid <= reserve;
    end
  end

  always_ff @(posedge clk_core) begin
    notice_channel <= channel;
    notice_sequence <= a_continuation ? sph_sequence - 32'd1 : number_base;
  end

endmodule
