module decide_cosim
  import walhalla_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] live_valid,
  input  logic [3:0] live_tag,
  input  logic [511:0] live_data,
  input  logic [1:0] report_valid,
  input  logic [1:0] report_ok,
  input  logic [11:0] report_channel,
  input  logic [63:0] report_first,
  input  logic [15:0] report_count,
  input  logic [1:0] drained_valid,
  input  logic [511:0] drained_data,
  input  logic [1:0] notice_valid,
  input  logic [11:0] notice_channel,
  input  logic [63:0] notice_seq,
  input  logic [1:0] line_up,
  input  logic [31:0] channel_wait,
  input  logic link_credit,

  output logic [1:0] ref_live_take,
  output logic [1:0] ref_report_take,
  output logic ref_state_write_enable,
  output logic [5:0] ref_state_write_address,
  output logic [63:0] ref_state_write_data,
  output logic [1:0] ref_verdict_valid,
  output logic [1:0] ref_verdict_op,
  output logic [7:0] ref_verdict_address,
  output logic ref_run_valid,
  output logic [5:0] ref_run_channel,
  output logic [4:0] ref_run_mask,
  output logic [4:0] ref_run_line_b,

  output logic [21:0] differ,
  output logic [19:0] branch
);

  // inputs in the unit's own shapes

  logic [1:0] live_tag_in [2];
  logic [255:0] live_data_in [2];
  logic [5:0] report_channel_in [2];
  logic [31:0] report_first_in [2];
  logic [7:0] report_count_in [2];
  logic [255:0] drained_data_in [2];
  logic [5:0] notice_channel_in [2];
  logic [31:0] notice_seq_in [2];

  for (genvar l = 0; l < 2; l++) begin : g_lines
    assign live_tag_in[l] = live_tag[2*l +: 2];
    assign live_data_in[l] = live_data[256*l +: 256];
    assign report_channel_in[l] = report_channel[6*l +: 6];
    assign report_first_in[l] = report_first[32*l +: 32];
    assign report_count_in[l] = report_count[8*l +: 8];
    assign drained_data_in[l] = drained_data[256*l +: 256];
    assign notice_channel_in[l] = notice_channel[6*l +: 6];
    assign notice_seq_in[l] = notice_seq[32*l +: 32];
  end

  // revised unit and its register file

  logic [1:0] live_take_new, report_take_new, verdict_valid_new, verdict_op_new, verdict_tag_new, run_base_new;
  logic state_read_enable_new, state_write_enable_new, swept_new, link_valid_new, run_valid_new;
  logic early_valid_new, early_line_new;
  logic [5:0] state_read_address_new, state_write_address_new, run_channel_new;
  logic [63:0] state_read_data_new, state_write_data_new;
  logic [255:0] link_data_new;
  logic [7:0] verdict_address_new, early_address_new, event_count_new;
  logic [4:0] run_mask_new, run_line_b_new;

  line_arbiter_decide u_new (
    .clk, .rst_n,
    .live_valid, .live_tag(live_tag_in), .live_data(live_data_in), .live_take(live_take_new),
    .report_valid, .report_ok, .report_channel(report_channel_in), .report_first(report_first_in),
    .report_count(report_count_in), .report_take(report_take_new),
    .drained_valid, .drained_data(drained_data_in),
    .notice_valid, .notice_channel(notice_channel_in), .notice_seq(notice_seq_in),
    .line_up, .channel_wait, .link_credit,
    .state_read_enable(state_read_enable_new), .state_read_address(state_read_address_new),
    .state_read_data(state_read_data_new), .state_write_enable(state_write_enable_new),
    .state_write_address(state_write_address_new), .state_write_data(state_write_data_new),
    .swept(swept_new), .link_valid(link_valid_new), .link_data(link_data_new),
    .verdict_valid(verdict_valid_new), .verdict_op(verdict_op_new), .verdict_tag(verdict_tag_new),
    .verdict_address(verdict_address_new), .run_valid(run_valid_new), .run_channel(run_channel_new),
    .run_base(run_base_new), .run_mask(run_mask_new), .run_line_b(run_line_b_new),
    .early_valid(early_valid_new), .early_line(early_line_new), .early_address(early_address_new),
    .event_count(event_count_new)
  );

  fakeregfile_64x64 u_state_new (
    .rclk(clk), .wclk(clk),
    .ren_in(state_read_enable_new), .raddr_in(state_read_address_new), .rdata_out(state_read_data_new),
    .wen_in(state_write_enable_new), .waddr_in(state_write_address_new), .wdata_in(state_write_data_new),
    .wmask_in({64{1'b1}})
  );

  // previous unit and its register file

  logic [1:0] live_take_old, report_take_old, verdict_valid_old, verdict_op_old, verdict_tag_old, run_base_old;
  logic state_read_enable_old, state_write_enable_old, swept_old, link_valid_old, run_valid_old;
  logic early_valid_old, early_line_old;
  logic [5:0] state_read_address_old, state_write_address_old, run_channel_old;
  logic [63:0] state_read_data_old, state_write_data_old;
  logic [255:0] link_data_old;
  logic [7:0] verdict_address_old, early_address_old, event_count_old;
  logic [4:0] run_mask_old, run_line_b_old;

  line_arbiter_decide_previous u_previous (
    .clk, .rst_n,
    .live_valid, .live_tag(live_tag_in), .live_data(live_data_in), .live_take(live_take_old),
    .report_valid, .report_ok, .report_channel(report_channel_in), .report_first(report_first_in),
    .report_count(report_count_in), .report_take(report_take_old),
    .drained_valid, .drained_data(drained_data_in),
    .notice_valid, .notice_channel(notice_channel_in), .notice_seq(notice_seq_in),
    .line_up, .channel_wait, .link_credit,
    .state_read_enable(state_read_enable_old), .state_read_address(state_read_address_old),
    .state_read_data(state_read_data_old), .state_write_enable(state_write_enable_old),
    .state_write_address(state_write_address_old), .state_write_data(state_write_data_old),
    .swept(swept_old), .link_valid(link_valid_old), .link_data(link_data_old),
    .verdict_valid(verdict_valid_old), .verdict_op(verdict_op_old), .verdict_tag(verdict_tag_old),
    .verdict_address(verdict_address_old), .run_valid(run_valid_old), .run_channel(run_channel_old),
    .run_base(run_base_old), .run_mask(run_mask_old), .run_line_b(run_line_b_old),
    .early_valid(early_valid_old), .early_line(early_line_old), .early_address(early_address_old),
    .event_count(event_count_old)
  );

  fakeregfile_64x64 u_state_old (
    .rclk(clk), .wclk(clk),
    .ren_in(state_read_enable_old), .raddr_in(state_read_address_old), .rdata_out(state_read_data_old),
    .wen_in(state_write_enable_old), .waddr_in(state_write_address_old), .wdata_in(state_write_data_old),
    .wmask_in({64{1'b1}})
  );

  // outputs compared, in the order of the driver's names

  // run_mask is compared only with run_valid high, as the command unit pushes it into the run queue only then
  assign differ = {
    event_count_new != event_count_old,
    early_address_new != early_address_old,
    early_line_new != early_line_old,
    early_valid_new != early_valid_old,
    run_line_b_new != run_line_b_old,
    (run_valid_new ? run_mask_new : 5'd0) != (run_valid_old ? run_mask_old : 5'd0),
    run_base_new != run_base_old,
    run_channel_new != run_channel_old,
    run_valid_new != run_valid_old,
    verdict_address_new != verdict_address_old,
    verdict_tag_new != verdict_tag_old,
    verdict_op_new != verdict_op_old,
    verdict_valid_new != verdict_valid_old,
    link_data_new != link_data_old,
    link_valid_new != link_valid_old,
    swept_new != swept_old,
    state_write_data_new != state_write_data_old,
    state_write_address_new != state_write_address_old,
    state_write_enable_new != state_write_enable_old,
    state_read_address_new != state_read_address_old,
    state_read_enable_new != state_read_enable_old,
    live_take_new != live_take_old || report_take_new != report_take_old
  };

  // stimulus follows the previous unit, the reference

  assign ref_live_take = live_take_old;
  assign ref_report_take = report_take_old;
  assign ref_state_write_enable = state_write_enable_old;
  assign ref_state_write_address = state_write_address_old;
  assign ref_state_write_data = state_write_data_old;
  assign ref_verdict_valid = verdict_valid_old;
  assign ref_verdict_op = verdict_op_old;
  assign ref_verdict_address = verdict_address_old;
  assign ref_run_valid = run_valid_old;
  assign ref_run_channel = run_channel_old;
  assign ref_run_mask = run_mask_old;
  assign ref_run_line_b = run_line_b_old;

  // branches of the reference decision, in the order of the driver's names

  logic record_kind;
  logic synced;
  logic branch_equal;
  logic branch_gap;
  logic branch_held;
  logic branch_notice;
  logic branch_drain;
  logic branch_failed;
  logic branch_event;

  assign record_kind = u_previous.decide_kind == 3'd1 || u_previous.decide_kind == 3'd4 || u_previous.decide_kind == 3'd6;
  assign synced = u_previous.current.sync;
  assign branch_equal = record_kind && synced && u_previous.is_equal && u_previous.write;
  assign branch_gap = record_kind && synced && u_previous.record_beyond && u_previous.replay && u_previous.write;
  assign branch_held = verdict_valid_old != 2'b00 && verdict_op_old == WIN_HOLD;
  assign branch_notice = u_previous.decide_kind == 3'd5 && u_previous.write;
  assign branch_drain = u_previous.decide_kind == 3'd1 && synced && !u_previous.is_equal && u_previous.write;
  assign branch_failed = u_previous.frame_fail;
  assign branch_event = u_previous.decide_kind == 3'd2 && u_previous.write;

  assign branch = {
    u_previous.park_push,
    event_count_old[7],
    event_count_old[5],
    event_count_old[6],
    event_count_old[1],
    record_kind && !synced && u_previous.write,
    branch_gap && u_previous.gap_length >= 32'd256,
    branch_event && run_valid_old,
    branch_failed && run_valid_old,
    branch_notice && run_valid_old,
    branch_held && run_valid_old,
    branch_gap && run_valid_old,
    branch_equal && run_valid_old,
    branch_event,
    branch_failed,
    branch_drain,
    branch_notice,
    branch_held,
    branch_gap,
    branch_equal
  };

endmodule
