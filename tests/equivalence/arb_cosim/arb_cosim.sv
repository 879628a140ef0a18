module arb_cosim (
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] notice_valid,
  input  logic [11:0] notice_channel,
  input  logic [63:0] notice_seq,
  input  logic [1:0] rec_valid,
  input  logic [511:0] rec_data,
  input  logic [3:0] rec_tag,
  input  logic [1:0] rec_drained,
  input  logic [1:0] frame_valid,
  input  logic [1:0] frame_ok,
  input  logic [11:0] frame_channel,
  input  logic [63:0] frame_first,
  input  logic [23:0] frame_count,
  input  logic [1:0] lock,
  input  logic link_credit,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [9:0] cfg_addr,
  input  logic [31:0] cfg_wdata,

  output logic [1:0] ref_rec_ready,
  output logic [1:0] ref_win_valid,
  output logic [3:0] ref_win_op,
  output logic [3:0] ref_win_tag,
  output logic [15:0] ref_win_addr,
  output logic ref_link_valid,
  output logic [255:0] ref_link_data,
  output logic ref_link_ready,
  output logic ref_cfg_ready,
  output logic ref_cfg_rvalid,
  output logic [31:0] ref_cfg_rdata,

  output logic [1:0] ref_report_take,
  output logic ref_state_write_enable,
  output logic [5:0] ref_state_write_address,
  output logic [63:0] ref_state_write_data,

  output logic [15:0] differ,
  output logic [15:0] probe,
  output logic [1:0] wide_report,
  output logic [2:0] drained_queued,
  output logic [3:0] fault,
  output logic drain_held
);

  // revised unit

  logic [1:0] rec_ready_new, win_valid_new;
  logic [1:0] win_op_new [2];
  logic [1:0] win_tag_new [2];
  logic [7:0] win_addr_new [2];
  logic link_valid_new, link_ready_new, cfg_ready_new, cfg_rvalid_new;
  logic [255:0] link_data_new;
  logic [31:0] cfg_rdata_new;

  line_arbiter u_revised (
    .clk_core(clk), .rst_n,
    .a_notice_valid(notice_valid[0]), .a_notice_channel(notice_channel[5:0]), .a_notice_seq(notice_seq[31:0]),
    .a_rec_valid(rec_valid[0]), .a_rec_ready(rec_ready_new[0]), .a_rec_data(rec_data[255:0]),
    .a_rec_tag(rec_tag[1:0]), .a_rec_drained(rec_drained[0]),
    .a_frame_valid(frame_valid[0]), .a_frame_ok(frame_ok[0]), .a_frame_channel(frame_channel[5:0]),
    .a_frame_first(frame_first[31:0]), .a_frame_count(frame_count[11:0]),
    .a_win_valid(win_valid_new[0]), .a_win_op(win_op_new[0]), .a_win_tag(win_tag_new[0]), .a_win_addr(win_addr_new[0]),
    .b_notice_valid(notice_valid[1]), .b_notice_channel(notice_channel[11:6]), .b_notice_seq(notice_seq[63:32]),
    .b_rec_valid(rec_valid[1]), .b_rec_ready(rec_ready_new[1]), .b_rec_data(rec_data[511:256]),
    .b_rec_tag(rec_tag[3:2]), .b_rec_drained(rec_drained[1]),
    .b_frame_valid(frame_valid[1]), .b_frame_ok(frame_ok[1]), .b_frame_channel(frame_channel[11:6]),
    .b_frame_first(frame_first[63:32]), .b_frame_count(frame_count[23:12]),
    .b_win_valid(win_valid_new[1]), .b_win_op(win_op_new[1]), .b_win_tag(win_tag_new[1]), .b_win_addr(win_addr_new[1]),
    .a_lock(lock[0]), .b_lock(lock[1]),
    .link_valid(link_valid_new), .link_data(link_data_new), .link_credit, .link_ready(link_ready_new),
    .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata,
    .cfg_ready(cfg_ready_new), .cfg_rvalid(cfg_rvalid_new), .cfg_rdata(cfg_rdata_new)
  );

  // previous unit

  logic [1:0] rec_ready_old, win_valid_old;
  logic [1:0] win_op_old [2];
  logic [1:0] win_tag_old [2];
  logic [7:0] win_addr_old [2];
  logic link_valid_old, link_ready_old, cfg_ready_old, cfg_rvalid_old;
  logic [255:0] link_data_old;
  logic [31:0] cfg_rdata_old;

  line_arbiter_previous u_previous (
    .clk_core(clk), .rst_n,
    .a_notice_valid(notice_valid[0]), .a_notice_channel(notice_channel[5:0]), .a_notice_seq(notice_seq[31:0]),
    .a_rec_valid(rec_valid[0]), .a_rec_ready(rec_ready_old[0]), .a_rec_data(rec_data[255:0]),
    .a_rec_tag(rec_tag[1:0]), .a_rec_drained(rec_drained[0]),
    .a_frame_valid(frame_valid[0]), .a_frame_ok(frame_ok[0]), .a_frame_channel(frame_channel[5:0]),
    .a_frame_first(frame_first[31:0]), .a_frame_count(frame_count[11:0]),
    .a_win_valid(win_valid_old[0]), .a_win_op(win_op_old[0]), .a_win_tag(win_tag_old[0]), .a_win_addr(win_addr_old[0]),
    .b_notice_valid(notice_valid[1]), .b_notice_channel(notice_channel[11:6]), .b_notice_seq(notice_seq[63:32]),
    .b_rec_valid(rec_valid[1]), .b_rec_ready(rec_ready_old[1]), .b_rec_data(rec_data[511:256]),
    .b_rec_tag(rec_tag[3:2]), .b_rec_drained(rec_drained[1]),
    .b_frame_valid(frame_valid[1]), .b_frame_ok(frame_ok[1]), .b_frame_channel(frame_channel[11:6]),
    .b_frame_first(frame_first[63:32]), .b_frame_count(frame_count[23:12]),
    .b_win_valid(win_valid_old[1]), .b_win_op(win_op_old[1]), .b_win_tag(win_tag_old[1]), .b_win_addr(win_addr_old[1]),
    .a_lock(lock[0]), .b_lock(lock[1]),
    .link_valid(link_valid_old), .link_data(link_data_old), .link_credit, .link_ready(link_ready_old),
    .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata,
    .cfg_ready(cfg_ready_old), .cfg_rvalid(cfg_rvalid_old), .cfg_rdata(cfg_rdata_old)
  );

  // outputs in driver order

  // link_data counts only with link_valid, the only cycles in which link_out takes it
  assign differ = {
    cfg_rdata_new != cfg_rdata_old,
    cfg_rvalid_new != cfg_rvalid_old,
    cfg_ready_new != cfg_ready_old,
    link_ready_new != link_ready_old,
    link_valid_old && link_data_new != link_data_old,
    link_valid_new != link_valid_old,
    win_addr_new[1] != win_addr_old[1],
    win_tag_new[1] != win_tag_old[1],
    win_op_new[1] != win_op_old[1],
    win_valid_new[1] != win_valid_old[1],
    rec_ready_new[1] != rec_ready_old[1],
    win_addr_new[0] != win_addr_old[0],
    win_tag_new[0] != win_tag_old[0],
    win_op_new[0] != win_op_old[0],
    win_valid_new[0] != win_valid_old[0],
    rec_ready_new[0] != rec_ready_old[0]
  };

  // reference outputs

  assign ref_rec_ready = rec_ready_old;
  assign ref_win_valid = win_valid_old;
  assign ref_win_op = {win_op_old[1], win_op_old[0]};
  assign ref_win_tag = {win_tag_old[1], win_tag_old[0]};
  assign ref_win_addr = {win_addr_old[1], win_addr_old[0]};
  assign ref_link_valid = link_valid_old;
  assign ref_link_data = link_data_old;
  assign ref_link_ready = link_ready_old;
  assign ref_cfg_ready = cfg_ready_old;
  assign ref_cfg_rvalid = cfg_rvalid_old;
  assign ref_cfg_rdata = cfg_rdata_old;

  // report takes never reach the pins, but the decoder model counts them to keep two reports at most queued
  assign ref_report_take = u_previous.report_take;
  assign ref_state_write_enable = u_previous.state_write_enable;
  assign ref_state_write_address = u_previous.state_write_address;
  assign ref_state_write_data = u_previous.state_write_data;

  // reference cases in driver order

  logic drain_pending;

  assign drain_pending = u_previous.u_commands.run_not_empty && u_previous.u_commands.run_pending != 5'd0;

  assign probe = {
    u_previous.line_up != 2'b11 && u_previous.swept,
    u_previous.u_decide.scan_gap,
    drain_pending && u_previous.u_commands.drain_blocked,
    u_previous.u_commands.early_drain,
    u_previous.u_decide.park_pop,
    u_previous.u_decide.park_push,
    u_previous.u_decide.replay,
    u_previous.u_decide.drained_queue_push && u_previous.u_decide.drained_queue_not_empty,
    u_previous.event_count
  };

  assign drained_queued = u_previous.u_decide.u_drained.count;

  // a failed frame's decision with a count above a byte, and one that discards a held number of its line
  // 256 or more past the report's first number
  logic [4:0] held_far;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      logic [31:0] offset;
      offset = u_previous.u_decide.current.expected + 32'(j) - u_previous.u_decide.op_first;
      held_far[j] = (u_previous.u_decide.x_line ? u_previous.u_decide.current.held_b[j]
                                                : u_previous.u_decide.current.held_a[j])
                    && offset >= 32'd256 && offset < {20'd0, u_previous.u_decide.op_count};
    end
  end

  assign wide_report = {u_previous.u_decide.frame_fail && held_far != 5'd0,
                        u_previous.u_decide.frame_fail && u_previous.u_decide.op_count > 12'd255};

  // a drain that the revised unit holds back for want of room in its drained queue
  assign drain_held = !u_revised.u_commands.drain_room
                      && (u_revised.u_commands.drain_ready
                          || (u_revised.u_commands.early_valid && !u_revised.u_commands.run_not_empty
                              && !u_revised.u_commands.early_blocked));

  // reference overruns in driver order

  logic [1:0] queue_overrun;
  logic [1:0] report_overrun;

  for (genvar l = 0; l < 2; l++) begin : g_overruns
    assign queue_overrun[l] = u_previous.g_lines[l].u_queue.queue_push && !u_previous.g_lines[l].u_queue.queue_pop
                              && u_previous.g_lines[l].u_queue.queue_count == 3'd4;
    assign report_overrun[l] = u_previous.frame_valid[l] && u_previous.g_lines[l].u_queue.report_pending == 2'b11
                               && !u_previous.report_take[l];
  end

  assign fault = {
    u_previous.u_decide.drained_queue_push && !u_previous.u_decide.drained_queue_pop
      && u_previous.u_decide.u_drained.count == 3'd4,
    u_previous.rec_valid[0] && u_previous.rec_drained[0] && u_previous.rec_valid[1] && u_previous.rec_drained[1],
    report_overrun != 2'b00,
    queue_overrun != 2'b00
  };

endmodule
