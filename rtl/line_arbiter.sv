module line_arbiter
  import walhalla_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,

  input  logic a_notice_valid,
  input  logic [5:0] a_notice_channel,
  input  logic [31:0] a_notice_seq,
  input  logic a_rec_valid,
  output logic a_rec_ready,
  input  logic [255:0] a_rec_data,
  input  logic [1:0] a_rec_tag,
  input  logic a_rec_drained,
  input  logic a_frame_valid,
  input  logic a_frame_ok,
  input  logic [5:0] a_frame_channel,
  input  logic [31:0] a_frame_first,
  input  logic [11:0] a_frame_count,
  output logic a_win_valid,
  output logic [1:0] a_win_op,
  output logic [1:0] a_win_tag,
  output logic [7:0] a_win_addr,

  input  logic b_notice_valid,
  input  logic [5:0] b_notice_channel,
  input  logic [31:0] b_notice_seq,
  input  logic b_rec_valid,
  output logic b_rec_ready,
  input  logic [255:0] b_rec_data,
  input  logic [1:0] b_rec_tag,
  input  logic b_rec_drained,
  input  logic b_frame_valid,
  input  logic b_frame_ok,
  input  logic [5:0] b_frame_channel,
  input  logic [31:0] b_frame_first,
  input  logic [11:0] b_frame_count,
  output logic b_win_valid,
  output logic [1:0] b_win_op,
  output logic [1:0] b_win_tag,
  output logic [7:0] b_win_addr,

  input  logic a_lock,
  input  logic b_lock,
  output logic link_valid,
  output logic [255:0] link_data,
  input  logic link_credit,
  output logic link_ready,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [9:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ready,
  output logic cfg_rvalid,
  output logic [31:0] cfg_rdata
);

  // input registers

  logic [1:0] notice_valid;
  logic [5:0] notice_channel [2];
  logic [31:0] notice_seq [2];
  logic [1:0] rec_valid;
  logic [255:0] rec_data [2];
  logic [1:0] rec_tag [2];
  logic [1:0] rec_drained;
  logic [1:0] store_live_write;
  logic [1:0] store_drained_write;
  logic [1:0] frame_valid;
  logic [1:0] frame_ok;
  logic [5:0] frame_channel [2];
  logic [31:0] frame_first [2];
  logic [11:0] frame_count [2];
  logic [1:0] lock;
  logic credit;
  logic request_valid;
  logic request_write;
  logic [9:0] request_address;
  logic [31:0] request_data;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      notice_valid <= 2'b00;
      rec_valid <= 2'b00;
      frame_valid <= 2'b00;
      lock <= 2'b00;
      credit <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      notice_valid <= {b_notice_valid, a_notice_valid};
      rec_valid <= {b_rec_valid, a_rec_valid};
      frame_valid <= {b_frame_valid, a_frame_valid};
      lock <= {b_lock, a_lock};
      credit <= link_credit && link_ready;
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    notice_channel[0] <= a_notice_channel;
    notice_channel[1] <= b_notice_channel;
    notice_seq[0] <= a_notice_seq;
    notice_seq[1] <= b_notice_seq;
    rec_data[0] <= a_rec_data;
    rec_data[1] <= b_rec_data;
    rec_tag[0] <= a_rec_tag;
    rec_tag[1] <= b_rec_tag;
    rec_drained <= {b_rec_drained, a_rec_drained};
    frame_ok <= {b_frame_ok, a_frame_ok};
    frame_channel[0] <= a_frame_channel;
    frame_channel[1] <= b_frame_channel;
    frame_first[0] <= a_frame_first;
    frame_first[1] <= b_frame_first;
    frame_count[0] <= a_frame_count;
    frame_count[1] <= b_frame_count;
    request_write <= cfg_write;
    request_address <= cfg_addr;
    request_data <= cfg_wdata;
  end

  // The record store's write enables are registered from the ports on their own, so that the store's
  // enables do not load rec_valid and rec_drained, which start the select stage and the register file's
  // read address. They have no reset: a write that the store takes during a reset is overwritten by its
  // record's own arrival before any decision reads it.
  always_ff @(posedge clk_core) begin
    store_live_write <= {b_rec_valid && !b_rec_drained, a_rec_valid && !a_rec_drained};
    store_drained_write <= {b_rec_valid && b_rec_drained, a_rec_valid && a_rec_drained};
  end

  // line queues

  logic swept;
  logic [1:0] rec_ready;
  logic [1:0] live_valid;
  logic [1:0] live_tag [2];
  logic [5:0] live_channel [2];
  logic [31:0] live_seq [2];
  logic [1:0] live_take;
  logic [1:0] report_valid;
  logic [1:0] report_ok;
  logic [5:0] report_channel [2];
  logic [31:0] report_first [2];
  logic [11:0] report_count [2];
  logic [1:0] report_take;
  logic [1:0] drained_valid;

  for (genvar l = 0; l < 2; l++) begin : g_lines
    line_arbiter_queue u_queue (
      .clk(clk_core),
      .rst_n(rst_n),
      .enable(swept),
      .rec_valid(rec_valid[l]),
      .rec_drained(rec_drained[l]),
      .rec_tag(rec_tag[l]),
      .rec_channel(rec_data[l][REC_CHANNEL_HI:REC_CHANNEL_LO]),
      .rec_seq(rec_data[l][REC_SEQ_HI:REC_SEQ_LO]),
      .frame_valid(frame_valid[l]),
      .frame_ok(frame_ok[l]),
      .frame_channel(frame_channel[l]),
      .frame_first(frame_first[l]),
      .frame_count(frame_count[l]),
      .rec_ready(rec_ready[l]),
      .live_valid(live_valid[l]),
      .live_tag(live_tag[l]),
      .live_channel(live_channel[l]),
      .live_seq(live_seq[l]),
      .live_take(live_take[l]),
      .report_valid(report_valid[l]),
      .report_ok(report_ok[l]),
      .report_channel(report_channel[l]),
      .report_first(report_first[l]),
      .report_count(report_count[l]),
      .report_take(report_take[l])
    );
  end

  assign drained_valid = rec_valid & rec_drained;
  assign a_rec_ready = rec_ready[0];
  assign b_rec_ready = rec_ready[1];

  // record payloads

  localparam int PAYLOAD_COPIES = 8;

  logic [5:0] drained_channel [2];
  logic [31:0] drained_seq [2];
  logic [3:0] drained_slot;
  logic [3:0] drained_fill;
  // the store's read select comes in one copy for each 32-bit slice of the payload
  logic [PAYLOAD_COPIES-1:0] payload_drained;
  logic [PAYLOAD_COPIES-1:0] payload_line;
  logic [2*PAYLOAD_COPIES-1:0] payload_tag;
  logic [4*PAYLOAD_COPIES-1:0] payload_slot;
  logic [255:0] payload;

  for (genvar l = 0; l < 2; l++) begin : g_headers
    assign drained_channel[l] = rec_data[l][REC_CHANNEL_HI:REC_CHANNEL_LO];
    assign drained_seq[l] = rec_data[l][REC_SEQ_HI:REC_SEQ_LO];
  end

  line_arbiter_store #(.COPIES(PAYLOAD_COPIES)) u_store (
    .clk(clk_core),
    .rst_n(rst_n),
    .live_write(store_live_write),
    .live_tag(rec_tag),
    .drained_write(store_drained_write != 2'b00),
    .drained_line(!store_drained_write[0]),
    .write_data(rec_data),
    .drained_slot(drained_slot),
    .read_drained(payload_drained),
    .read_line(payload_line),
    .read_tag(payload_tag),
    .read_slot(payload_slot),
    .read_data(payload)
  );

  // channel state

  logic state_read_enable;
  logic [5:0] state_read_address;
  logic [63:0] state_read_data;
  logic state_write_enable;
  logic [5:0] state_write_address;
  logic [63:0] state_write_data;

  rf_channel_state u_channel_state (
    .clk(clk_core),
    .read_enable(state_read_enable),
    .read_address(state_read_address),
    .read_data(state_read_data),
    .write_enable(state_write_enable),
    .write_address(state_write_address),
    .write_data(state_write_data)
  );

  // decision

  logic [1:0] line_up;
  logic [1:0] line_down_scan;
  logic [31:0] channel_wait;
  logic [1:0] verdict_valid;
  logic [1:0] verdict_op;
  logic [1:0] verdict_tag;
  logic [7:0] verdict_address;
  logic run_valid;
  logic [5:0] run_channel;
  logic [1:0] run_base;
  logic [4:0] run_mask;
  logic [4:0] run_line_b;
  logic early_valid;
  logic early_line;
  logic [7:0] early_address;
  logic [7:0] event_count;

  line_arbiter_decide #(.PAYLOAD_COPIES(PAYLOAD_COPIES)) u_decide (
    .clk(clk_core),
    .rst_n(rst_n),
    .live_valid(live_valid),
    .live_tag(live_tag),
    .live_channel(live_channel),
    .live_seq(live_seq),
    .live_take(live_take),
    .report_valid(report_valid),
    .report_ok(report_ok),
    .report_channel(report_channel),
    .report_first(report_first),
    .report_count(report_count),
    .report_take(report_take),
    .drained_valid(drained_valid),
    .drained_channel(drained_channel),
    .drained_seq(drained_seq),
    .drained_slot(drained_slot),
    .drained_fill(drained_fill),
    .notice_valid(notice_valid),
    .notice_channel(notice_channel),
    .notice_seq(notice_seq),
    .line_up(line_up),
    .line_down_scan(line_down_scan),
    .channel_wait(channel_wait),
    .link_credit(credit),
    .state_read_enable(state_read_enable),
    .state_read_address(state_read_address),
    .state_read_data(state_read_data),
    .state_write_enable(state_write_enable),
    .state_write_address(state_write_address),
    .state_write_data(state_write_data),
    .swept(swept),
    .payload_drained(payload_drained),
    .payload_line(payload_line),
    .payload_tag(payload_tag),
    .payload_slot(payload_slot),
    .payload(payload),
    .link_valid(link_valid),
    .link_data(link_data),
    .verdict_valid(verdict_valid),
    .verdict_op(verdict_op),
    .verdict_tag(verdict_tag),
    .verdict_address(verdict_address),
    .run_valid(run_valid),
    .run_channel(run_channel),
    .run_base(run_base),
    .run_mask(run_mask),
    .run_line_b(run_line_b),
    .early_valid(early_valid),
    .early_line(early_line),
    .early_address(early_address),
    .event_count(event_count)
  );

  // window commands

  logic [1:0] win_valid;
  logic [1:0] win_op [2];
  logic [1:0] win_tag [2];
  logic [7:0] win_address [2];

  line_arbiter_commands u_commands (
    .clk(clk_core),
    .rst_n(rst_n),
    .verdict_valid(verdict_valid),
    .verdict_op(verdict_op),
    .verdict_tag(verdict_tag),
    .verdict_address(verdict_address),
    .run_valid(run_valid),
    .run_channel(run_channel),
    .run_base(run_base),
    .run_mask(run_mask),
    .run_line_b(run_line_b),
    .early_valid(early_valid),
    .early_line(early_line),
    .early_address(early_address),
    .drained_fill(drained_fill),
    .win_valid(win_valid),
    .win_op(win_op),
    .win_tag(win_tag),
    .win_address(win_address)
  );

  assign a_win_valid = win_valid[0];
  assign a_win_op = win_op[0];
  assign a_win_tag = win_tag[0];
  assign a_win_addr = win_address[0];
  assign b_win_valid = win_valid[1];
  assign b_win_op = win_op[1];
  assign b_win_tag = win_tag[1];
  assign b_win_addr = win_address[1];

  // registers

  // the bridge holds cfg_valid until it sees cfg_ready, so a request is taken once
  logic request_taken;
  logic ready_delayed;

  assign request_taken = request_valid && !cfg_ready && !ready_delayed;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
      ready_delayed <= 1'b0;
    end else begin
      cfg_ready <= request_taken;
      ready_delayed <= cfg_ready;
    end
  end

  line_arbiter_registers u_registers (
    .clk(clk_core),
    .rst_n(rst_n),
    .cfg_valid(request_taken),
    .cfg_write(request_write),
    .cfg_addr(request_address),
    .cfg_wdata(request_data),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .lock(lock),
    .frame_seen(frame_valid),
    .event_count(event_count),
    .line_up(line_up),
    .line_down_scan(line_down_scan),
    .channel_wait(channel_wait)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      link_ready <= 1'b0;
    else
      link_ready <= swept;
  end

endmodule
