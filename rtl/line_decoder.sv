module line_decoder #(
  parameter int WINDOW_DEPTH = walhalla_pkg::WINDOW_DEPTH,
  localparam int WINDOW_ADDRESS_BITS = 6 + $clog2(WINDOW_DEPTH)
) (
  input  logic clk_core, input logic rst_n, input logic test_mode, input logic scan_en,
  input  logic [3:0] scan_in, output logic [3:0] scan_out,
  input  logic lane_valid, lane_sof, lane_eof, input logic [2:0] lane_bytes, input logic lane_err,
  input  logic [63:0] lane_data, output logic lane_ready,
  output logic rec_notice_valid, output logic [5:0] rec_notice_channel, output logic [31:0] rec_notice_seq,
  output logic rec_valid, input logic rec_ready, output logic [255:0] rec_data, output logic [1:0] rec_tag,
  output logic rec_drained,
  output logic rec_frame_valid, rec_frame_ok, output logic [5:0] rec_frame_channel,
  output logic [31:0] rec_frame_first, output logic [11:0] rec_frame_count,
  input  logic win_valid, input logic [1:0] win_op, input logic [1:0] win_tag,
  input  logic [WINDOW_ADDRESS_BITS-1:0] win_addr,
  input  logic cfg_valid, cfg_write, input logic [9:0] cfg_addr, input logic [31:0] cfg_wdata,
  output logic cfg_ready, cfg_rvalid, output logic [31:0] cfg_rdata);

  // lane input register
  logic word_valid;
  logic word_sof;
  logic word_eof;
  logic [2:0] word_bytes;
  logic word_err;
  logic [63:0] word_data;

  // other input registers
  logic ready_held;
  logic command_valid;
  logic [1:0] command_op;
  logic [1:0] command_tag;
  logic [WINDOW_ADDRESS_BITS-1:0] command_address;
  logic request_valid;
  logic request_write;
  logic [9:0] request_address;
  logic [31:0] request_wdata;

  logic sweep_done;

  // frame parser
  logic frame_word;
  logic frame_end;
  logic payload_first;
  logic payload_start;
  logic payload_last;
  logic [7:0] payload_mask;
  logic sph_word;
  logic read_start;
  logic read_cancel;
  logic [5:0] read_channel;
  logic pre_read;
  logic header_cut;
  logic [1:0] frame_cuts;
  logic header_result;
  logic header_ok;
  logic header_dropped;
  logic header_pass;
  logic [5:0] channel;
  logic [31:0] sph_sequence;
  logic [7:0] continuation_length;
  logic end_valid;
  logic end_length_ok;
  logic end_error;
  logic fcs_done;
  logic fcs_ok;

  // walker step
  logic step_valid;
  logic [63:0] step_data;
  logic [7:0] step_own;
  logic [7:0] step_tag;
  logic step_first;
  logic serve_valid;
  logic serve_start;
  logic [7:0] serve_base;
  logic serve_tag;
  logic serve_end;
  logic serve_split;
  logic serve_continuation;
  logic [6:0] serve_received;
  logic type_valid;
  logic [2:0] type_position;
  logic type_for_served;
  logic context_lookup;
  logic flush;
  logic [7:0] flush_base;
  logic flush_tag;
  logic [6:0] flush_received;
  logic bad_length;
  logic walk_done;

  // capture window
  logic window_valid;
  logic [127:0] window_data;
  logic [15:0] window_own;
  logic [15:0] window_tag;
  logic window_first;
  logic window_serve;
  logic window_start;
  logic [7:0] window_base;
  logic window_serve_tag;
  logic window_end;
  logic window_split;
  logic window_continuation;
  logic [6:0] window_received;
  logic lookup_valid;
  logic lookup_for_served;
  logic [35:0] lookup_offsets;
  logic window_bad_length;
  logic window_walk_done;
  logic window_keep;
  logic [4:0] template_index;
  logic [35:0] template_offsets;

  // records and frames
  logic queue_space;
  logic reserve;
  logic record_valid;
  logic [255:0] record_data;
  logic record_dropped;
  logic split_lost;
  logic header_error_walk;
  logic walk_finished;
  logic [31:0] next_number;
  logic [31:0] first_number;
  logic [11:0] record_count;
  logic split_save;
  logic [6:0] split_received;
  logic [6:0] split_length;
  logic [7:0] split_type;
  logic [191:0] split_fields;
  logic report_valid;
  logic report_ok;
  logic [5:0] report_channel;
  logic [31:0] report_first;
  logic [11:0] report_count;
  logic report_space;
  logic frame_reported;
  logic frame_failed;
  logic header_error_frame;
  logic record_sent;

  // context
  logic [255:0] context_image;
  logic frame_bank;
  logic writeback_valid;
  logic [5:0] writeback_channel;
  logic [255:0] writeback_image;
  logic writeback_full;
  logic writeback_space;
  logic bank_request;
  logic bank_write;
  logic [5:0] bank_channel;
  logic bank_value;
  logic bank_done;
  logic bank_read_value;

  // registers
  logic [15:0] port_base;
  logic [63:0] channel_enable;

  // window
  logic free_valid;
  logic [1:0] free_tag;
  logic [255:0] held_record;
  logic drain_valid;
  logic [255:0] drain_data;

  // test ports are used once the chains are stitched
  // verilator lint_off UNUSEDSIGNAL
  logic [5:0] test_inputs;
  assign test_inputs = {test_mode, scan_en, scan_in};
  // verilator lint_on UNUSEDSIGNAL
  assign scan_out = 4'd0;

  // pin registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      ready_held <= 1'b0;
      command_valid <= 1'b0;
      request_valid <= 1'b0;
      lane_ready <= 1'b0;
    end else begin
      word_valid <= lane_valid & lane_ready;
      ready_held <= rec_ready;
      command_valid <= win_valid;
      request_valid <= cfg_valid;
      lane_ready <= sweep_done;
    end
  end

  always_ff @(posedge clk_core) begin
    word_sof <= lane_sof;
    word_eof <= lane_eof;
    word_bytes <= lane_bytes;
    word_err <= lane_err;
    word_data <= lane_data;
    command_op <= win_op;
    command_tag <= win_tag;
    command_address <= win_addr;
    request_write <= cfg_write;
    request_address <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  decoder_frame_parser u_frame_parser (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .word_valid(word_valid),
    .word_sof(word_sof),
    .word_eof(word_eof),
    .word_bytes(word_bytes),
    .word_err(word_err),
    .word_data(word_data),
    .port_base(port_base),
    .channel_enable(channel_enable),
    .report_space(report_space),
    .frame_word(frame_word),
    .frame_end(frame_end),
    .payload_first(payload_first),
    .payload_start(payload_start),
    .payload_last(payload_last),
    .payload_mask(payload_mask),
    .sph_word(sph_word),
    .read_start(read_start),
    .read_cancel(read_cancel),
    .read_channel(read_channel),
    .pre_read(pre_read),
    .header_cut(header_cut),
    .frame_cuts(frame_cuts),
    .header_result(header_result),
    .header_ok(header_ok),
    .header_dropped(header_dropped),
    .header_pass(header_pass),
    .channel(channel),
    .sph_sequence(sph_sequence),
    .continuation_length(continuation_length),
    .end_valid(end_valid),
    .end_length_ok(end_length_ok),
    .end_error(end_error)
  );

  decoder_crc32 u_crc32 (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .frame_word(frame_word),
    .frame_end(frame_end),
    .header_cut(header_cut),
    .word_sof(word_sof),
    .word_bytes(word_bytes),
    .word_data(word_data),
    .fcs_done(fcs_done),
    .fcs_ok(fcs_ok)
  );

  decoder_message_walker u_message_walker (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .frame_word(frame_word),
    .frame_end(frame_end),
    .header_cut(header_cut),
    .word_data(word_data),
    .payload_first(payload_first),
    .payload_start(payload_start),
    .payload_last(payload_last),
    .payload_mask(payload_mask),
    .sph_word(sph_word),
    .continuation_length(continuation_length),
    .split_received(context_image[41:35]),
    .channel(channel),
    .sph_sequence(sph_sequence),
    .header_pass(header_pass),
    .context_last(context_image[31:0]),
    .context_last_valid(context_image[32]),
    .context_split_valid(context_image[34]),
    .context_length(context_image[48:42]),
    .queue_space(queue_space),
    .step_valid(step_valid),
    .step_data(step_data),
    .step_own(step_own),
    .step_tag(step_tag),
    .step_first(step_first),
    .serve_valid(serve_valid),
    .serve_start(serve_start),
    .serve_base(serve_base),
    .serve_tag(serve_tag),
    .serve_end(serve_end),
    .serve_split(serve_split),
    .serve_continuation(serve_continuation),
    .serve_received(serve_received),
    .type_valid(type_valid),
    .type_position(type_position),
    .type_for_served(type_for_served),
    .context_lookup(context_lookup),
    .flush(flush),
    .flush_base(flush_base),
    .flush_tag(flush_tag),
    .flush_received(flush_received),
    .bad_length(bad_length),
    .walk_done(walk_done),
    .notice_valid(rec_notice_valid),
    .notice_channel(rec_notice_channel),
    .notice_sequence(rec_notice_seq),
    .reserve(reserve),
    .record_dropped(record_dropped)
  );

  decoder_payload_aligner u_payload_aligner (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .step_valid(step_valid),
    .step_data(step_data),
    .step_own(step_own),
    .step_tag(step_tag),
    .step_first(step_first),
    .serve_valid(serve_valid),
    .serve_start(serve_start),
    .serve_base(serve_base),
    .serve_tag(serve_tag),
    .serve_end(serve_end),
    .serve_split(serve_split),
    .serve_continuation(serve_continuation),
    .serve_received(serve_received),
    .type_valid(type_valid),
    .type_position(type_position),
    .type_for_served(type_for_served),
    .context_lookup(context_lookup),
    .flush(flush),
    .flush_base(flush_base),
    .flush_tag(flush_tag),
    .flush_received(flush_received),
    .bad_length(bad_length),
    .walk_done(walk_done),
    .step_keep(rec_notice_valid),
    .frame_bank(frame_bank),
    .context_type(context_image[52:49]),
    .template_index(template_index),
    .template_offsets(template_offsets),
    .window_valid(window_valid),
    .window_data(window_data),
    .window_own(window_own),
    .window_tag(window_tag),
    .window_first(window_first),
    .window_serve(window_serve),
    .window_start(window_start),
    .window_base(window_base),
    .window_serve_tag(window_serve_tag),
    .window_end(window_end),
    .window_split(window_split),
    .window_continuation(window_continuation),
    .window_received(window_received),
    .lookup_valid(lookup_valid),
    .lookup_for_served(lookup_for_served),
    .lookup_offsets(lookup_offsets),
    .window_bad_length(window_bad_length),
    .window_walk_done(window_walk_done),
    .window_keep(window_keep)
  );

  decoder_normalizer u_normalizer (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .window_valid(window_valid),
    .window_data(window_data),
    .window_own(window_own),
    .window_tag(window_tag),
    .window_first(window_first),
    .window_serve(window_serve),
    .window_start(window_start),
    .window_base(window_base),
    .window_serve_tag(window_serve_tag),
    .window_end(window_end),
    .window_split(window_split),
    .window_continuation(window_continuation),
    .window_received(window_received),
    .lookup_valid(lookup_valid),
    .lookup_for_served(lookup_for_served),
    .lookup_offsets(lookup_offsets),
    .window_bad_length(window_bad_length),
    .window_walk_done(window_walk_done),
    .window_keep(window_keep),
    .header_ok(header_ok),
    .channel(channel),
    .sph_sequence(sph_sequence),
    .continuation_length(continuation_length),
    .context_image(context_image),
    .record_valid(record_valid),
    .record_data(record_data),
    .split_lost(split_lost),
    .header_error_walk(header_error_walk),
    .walk_finished(walk_finished),
    .next_number(next_number),
    .first_number(first_number),
    .record_count(record_count),
    .split_save(split_save),
    .split_received(split_received),
    .split_length(split_length),
    .split_type(split_type),
    .split_fields(split_fields)
  );

  decoder_frame_close u_frame_close (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .header_result(header_result),
    .header_ok(header_ok),
    .header_dropped(header_dropped),
    .channel(channel),
    .end_valid(end_valid),
    .end_length_ok(end_length_ok),
    .end_error(end_error),
    .fcs_done(fcs_done),
    .fcs_ok(fcs_ok),
    .walk_finished(walk_finished),
    .next_number(next_number),
    .first_number(first_number),
    .record_count(record_count),
    .split_save(split_save),
    .split_received(split_received),
    .split_length(split_length),
    .split_type(split_type),
    .split_fields(split_fields),
    .context_image(context_image),
    .writeback_space(writeback_space),
    .writeback_valid(writeback_valid),
    .writeback_channel(writeback_channel),
    .writeback_image(writeback_image),
    .writeback_full(writeback_full),
    .report_valid(report_valid),
    .report_ok(report_ok),
    .report_channel(report_channel),
    .report_first(report_first),
    .report_count(report_count),
    .frame_reported(frame_reported),
    .frame_failed(frame_failed),
    .header_error_frame(header_error_frame)
  );

  decoder_context_port u_context_port (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .sweep_done(sweep_done),
    .read_start(read_start),
    .read_cancel(read_cancel),
    .read_channel(read_channel),
    .pre_read(pre_read),
    .context_image(context_image),
    .frame_bank(frame_bank),
    .writeback_valid(writeback_valid),
    .writeback_channel(writeback_channel),
    .writeback_image(writeback_image),
    .writeback_full(writeback_full),
    .writeback_space(writeback_space),
    .bank_request(bank_request),
    .bank_write(bank_write),
    .bank_channel(bank_channel),
    .bank_value(bank_value),
    .bank_done(bank_done),
    .bank_read_value(bank_read_value)
  );

  decoder_pending_buffer u_pending_buffer (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .reserve(reserve),
    .queue_space(queue_space),
    .record_valid(record_valid),
    .record_data(record_data),
    .ready(ready_held),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .free_valid(free_valid),
    .free_tag(free_tag),
    .held_record(held_record),
    .report_reserve(header_result & header_ok),
    .report_space(report_space),
    .report_valid(report_valid),
    .report_ok(report_ok),
    .report_channel(report_channel),
    .report_first(report_first),
    .report_count(report_count),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_tag(rec_tag),
    .rec_drained(rec_drained),
    .rec_frame_valid(rec_frame_valid),
    .rec_frame_ok(rec_frame_ok),
    .rec_frame_channel(rec_frame_channel),
    .rec_frame_first(rec_frame_first),
    .rec_frame_count(rec_frame_count),
    .record_sent(record_sent)
  );

  decoder_window_port #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_window_port (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .command_valid(command_valid),
    .command_op(command_op),
    .command_tag(command_tag),
    .command_address(command_address),
    .free_valid(free_valid),
    .free_tag(free_tag),
    .held_record(held_record),
    .drain_valid(drain_valid),
    .drain_data(drain_data)
  );

  decoder_regs u_regs (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .cfg_valid(request_valid),
    .cfg_write(request_write),
    .cfg_addr(request_address),
    .cfg_wdata(request_wdata),
    .cfg_ready(cfg_ready),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .bank_request(bank_request),
    .bank_write(bank_write),
    .bank_channel(bank_channel),
    .bank_value(bank_value),
    .bank_done(bank_done),
    .bank_read_value(bank_read_value),
    .port_base(port_base),
    .channel_enable(channel_enable),
    .template_index(template_index),
    .template_offsets(template_offsets),
    .frame_reported(frame_reported),
    .frame_failed(frame_failed),
    .header_error_frame(header_error_frame),
    .header_error_walk(header_error_walk),
    .header_error_cuts(frame_cuts),
    .record_sent(record_sent),
    .record_dropped(record_dropped),
    .frame_dropped(header_dropped),
    .split_lost(split_lost)
  );

endmodule
