module decoder_frame_parser (
  input  logic clk_core,
  input  logic rst_n,

  input  logic word_valid,
  input  logic word_sof,
  input  logic word_eof,
  input  logic [2:0] word_bytes,
  input  logic word_err,
  input  logic [63:0] word_data,

  input  logic [15:0] port_base,
  input  logic [63:0] channel_enable,
  input  logic report_space,

  output logic frame_word,
  output logic frame_end,
  output logic payload_first,
  output logic payload_start,
  output logic payload_last,
  output logic [7:0] payload_mask,
  output logic sph_word,

  output logic read_start,
  output logic read_cancel,
  output logic [5:0] read_channel,
  output logic pre_read,

  output logic header_cut,
  output logic [1:0] frame_cuts,
  output logic header_result,
  output logic header_ok,
  output logic header_dropped,
  output logic header_pass,
  output logic [5:0] channel,
  output logic [31:0] sph_sequence,
  output logic [7:0] continuation_length,

  output logic end_valid,
  output logic end_length_ok,
  output logic end_error
);

  logic in_frame;
  logic [13:0] word_count;
  logic [13:0] word_index;
  logic [13:0] next_index;
  logic next_at_four;
  logic next_at_five;
  logic next_at_six;
  logic next_at_last;
  logic at_four;
  logic at_five;
  logic at_six;
  logic at_last;
  logic [16:0] payload_end;
  logic abort;
  logic [7:0] byte_value [8];
  logic [7:0] valid_bytes;

  logic ethertype_ok;
  logic version_ok;
  logic protocol_ok;
  logic total_ok;
  logic udp_ok;
  logic channel_ok;
  logic admitted;
  logic header_fields_ok;
  logic header_checks;
  logic header_drop;
  logic [15:0] total_length;
  logic [15:0] destination_port;
  logic [15:0] udp_length;
  logic [16:0] port_offset;
  logic [13:0] last_payload_word;
  logic [2:0] end_position;
  logic error_seen;
  logic [17:0] frame_length;

  logic [17:0] checksum_part;
  logic checksum_part_valid;
  logic checksum_part_first;
  logic checksum_part_last;
  logic [19:0] checksum_sum;
  logic checksum_sum_last;
  logic [16:0] checksum_fold;
  logic checksum_done;

  for (genvar p = 0; p < 8; p++) begin : g_bytes
    assign byte_value[p] = word_data[8*p +: 8];
  end

  // word position
  assign abort = word_valid & word_sof & in_frame;
  assign frame_word = word_valid & (word_sof | in_frame);
  assign word_index = word_sof ? 14'd0 : word_count;
  assign frame_end = (frame_word & word_eof) | abort;

  assign next_index = (word_index == 14'h3FFF) ? word_index : word_index + 14'd1;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      word_count <= '0;
    end else if (frame_word) begin
      in_frame <= ~word_eof;
      word_count <= next_index;
    end
  end

  // position flags of the next word are prepared a cycle ahead, to keep the walker's loop short
  assign payload_end = {1'b0, udp_length} + 17'd33;
  assign next_at_four = next_index == 14'd4;
  assign next_at_five = next_index == 14'd5;
  assign next_at_six = next_index == 14'd6;
  assign next_at_last = next_index == ((word_index == 14'd4) ? payload_end[16:3] : last_payload_word);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      at_four <= 1'b0;
      at_five <= 1'b0;
      at_six <= 1'b0;
      at_last <= 1'b0;
    end else if (frame_word) begin
      at_four <= next_at_four;
      at_five <= next_at_five;
      at_six <= next_at_six;
      at_last <= next_at_last;
    end
  end

  assign pre_read = in_frame & (word_count <= 14'd4);

  // header fields
  assign destination_port = {byte_value[4], byte_value[5]};
  assign udp_length = {byte_value[6], byte_value[7]};
  assign port_offset = {1'b0, destination_port} - {1'b0, port_base};

  always_ff @(posedge clk_core) begin
    if (frame_word && word_index == 14'd1) begin
      ethertype_ok <= {byte_value[4], byte_value[5]} == 16'h0800;
      version_ok <= byte_value[6] == 8'h45;
    end

    if (frame_word && word_index == 14'd2) begin
      total_length <= {byte_value[0], byte_value[1]};
      total_ok <= {byte_value[0], byte_value[1]} >= 16'd36;
      protocol_ok <= byte_value[7] == 8'd17;
    end

    // a word 4 that ends the frame short of byte 40 leaves the udp header incomplete
    if (frame_word && word_index == 14'd4) begin
      udp_ok <= (udp_length == total_length - 16'd20) & (~word_eof | (word_bytes == 3'd0));
      channel_ok <= port_offset[16:6] == 11'd0 && channel_enable[port_offset[5:0]];
      channel <= port_offset[5:0];
      {last_payload_word, end_position} <= payload_end;
      admitted <= report_space;
    end

    if (frame_word && word_index == 14'd5) begin
      sph_sequence <= {byte_value[2], byte_value[3], byte_value[4], byte_value[5]};
      continuation_length <= byte_value[7];
    end
  end

  // context read as soon as the port is known
  assign read_start = frame_word & ~word_sof & at_four;
  assign read_channel = destination_port[5:0] - port_base[5:0];
  assign sph_word = frame_word & ~word_sof & at_five;

  // A frame that ends before word 6 is never walked and needs context word 0 alone, so the rest of its read
  // stops and leaves those cycles to the write-back.
  assign read_cancel = (frame_word & ~word_sof & word_eof & (at_four | at_five)) | (abort & (at_five | at_six));

  // payload bytes
  assign valid_bytes = (word_eof && word_bytes != 3'd0) ? 8'((9'd1 << word_bytes) - 9'd1) : 8'hFF;

  always_comb begin
    payload_first = frame_word & ~word_sof & at_six;
    payload_last = frame_end | (~word_sof & at_last);
    payload_mask = word_sof ? 8'h00 : valid_bytes;
    if (at_last) begin
      payload_mask = payload_mask & 8'((9'd2 << end_position) - 9'd1);
    end
    if (at_six) begin
      payload_mask = payload_mask & 8'hFC;
    end
  end

  // a sof word is never walked as word 6, so the flag alone can steer the walker's data path
  assign payload_start = at_six;

  // ipv4 header checksum
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      checksum_part_valid <= 1'b0;
    end else begin
      checksum_part_valid <= frame_word & ~word_sof & (word_index >= 14'd1) & (word_index <= 14'd4);
    end
  end

  always_ff @(posedge clk_core) begin
    checksum_part_first <= word_index == 14'd1;
    checksum_part_last <= word_index == 14'd4;
    case (word_index)
      14'd1: checksum_part <= {2'd0, byte_value[6], byte_value[7]};
      14'd4: checksum_part <= {2'd0, byte_value[0], byte_value[1]};
      default: checksum_part <= {2'd0, byte_value[0], byte_value[1]} + {2'd0, byte_value[2], byte_value[3]}
                              + {2'd0, byte_value[4], byte_value[5]} + {2'd0, byte_value[6], byte_value[7]};
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (checksum_part_valid) begin
      checksum_sum <= (checksum_part_first ? 20'd0 : checksum_sum) + {2'd0, checksum_part};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      checksum_sum_last <= 1'b0;
      checksum_done <= 1'b0;
    end else begin
      checksum_sum_last <= checksum_part_valid & checksum_part_last;
      checksum_done <= checksum_sum_last;
    end
  end

  // a ones-complement sum of 0xFFFF folds from at most one carry nibble
  assign checksum_fold = {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};

  // Every check is valid from the cycle the sum is done to the end of the frame, which the walk uses. They are
  // kept then, since a frame that ends in word 4 can be followed at once by one whose first words replace them.
  assign header_fields_ok = ethertype_ok & version_ok & protocol_ok & total_ok & udp_ok & channel_ok
                            & (checksum_fold == 17'h0FFFF);
  assign header_pass = header_fields_ok & admitted;

  always_ff @(posedge clk_core) begin
    if (checksum_sum_last) begin
      header_checks <= header_fields_ok;
    end
  end

  // A frame cut before word 4 makes no header result. It is counted at once and gives no end, fcs or walk
  // result, so that only frames with a header result reach the frame close. A one-word frame that aborts the
  // frame before it ends in the same cycle; both are counted, and the end results belong to the aborted one.
  assign header_cut = (frame_word & word_eof & ~abort & (word_index <= 14'd3)) | (abort & (word_count <= 14'd4));

  // header result of every other frame; a frame that passes without a free report entry is dropped
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      header_result <= 1'b0;
      header_ok <= 1'b0;
      header_drop <= 1'b0;
      frame_cuts <= '0;
    end else begin
      header_result <= checksum_done;
      frame_cuts <= {1'b0, header_cut} + {1'b0, abort & word_eof};
      if (checksum_done) begin
        header_ok <= header_checks & admitted;
        header_drop <= header_checks & ~admitted;
      end
    end
  end

  assign header_dropped = header_result & header_drop;

  // frame end
  assign frame_length = {1'b0, word_index, 3'd0} + ((word_bytes == 3'd0) ? 18'd8 : {15'd0, word_bytes});

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      error_seen <= 1'b0;
      end_valid <= 1'b0;
    end else begin
      if (frame_word) begin
        error_seen <= (error_seen & ~word_sof) | word_err;
      end
      end_valid <= frame_end & ~header_cut;
    end
  end

  always_ff @(posedge clk_core) begin
    if (frame_end) begin
      end_error <= abort | error_seen | word_err;
      end_length_ok <= ~abort & ({2'd0, total_length} + 18'd18 <= frame_length);
    end
  end

endmodule
