module line_arbiter_decide
  import walhalla_pkg::*;
#(
  parameter int PAYLOAD_COPIES = 8
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] live_valid,
  input  logic [1:0] live_tag [2],
  input  logic [5:0] live_channel [2],
  input  logic [31:0] live_seq [2],
  output logic [1:0] live_take,

  input  logic [1:0] report_valid,
  input  logic [1:0] report_ok,
  input  logic [5:0] report_channel [2],
  input  logic [31:0] report_first [2],
  input  logic [7:0] report_count [2],
  output logic [1:0] report_take,

  input  logic [1:0] drained_valid,
  input  logic [5:0] drained_channel [2],
  input  logic [31:0] drained_seq [2],
  input  logic [2:0] drained_slot,

  input  logic [1:0] notice_valid,
  input  logic [5:0] notice_channel [2],
  input  logic [31:0] notice_seq [2],

  input  logic [1:0] line_up,
  input  logic [31:0] channel_wait,
  input  logic link_credit,

  output logic state_read_enable,
  output logic [5:0] state_read_address,
  input  logic [63:0] state_read_data,
  output logic state_write_enable,
  output logic [5:0] state_write_address,
  output logic [63:0] state_write_data,

  output logic swept,
  output logic [PAYLOAD_COPIES-1:0] payload_drained,
  output logic [PAYLOAD_COPIES-1:0] payload_line,
  output logic [2*PAYLOAD_COPIES-1:0] payload_tag,
  output logic [3*PAYLOAD_COPIES-1:0] payload_slot,
  input  logic [255:0] payload,
  output logic link_valid,
  output logic [255:0] link_data,

  output logic [1:0] verdict_valid,
  output logic [1:0] verdict_op,
  output logic [1:0] verdict_tag,
  output logic [7:0] verdict_address,
  output logic run_valid,
  output logic [5:0] run_channel,
  output logic [1:0] run_base,
  output logic [4:0] run_mask,
  output logic [4:0] run_line_b,
  output logic early_valid,
  output logic early_line,
  output logic [7:0] early_address,

  output logic [7:0] event_count
);

  typedef enum logic [2:0] {
    OP_NONE,
    OP_DRAINED,
    OP_EVENT,
    OP_REPORT,
    OP_LIVE,
    OP_NOTICE,
    OP_PARKED
  } op_kind_t;

  typedef struct packed {
    logic [4:0] issued;
    logic [7:0] mark_b;
    logic [7:0] mark_a;
    logic [4:0] held_b;
    logic [4:0] held_a;
    logic sync;
    logic [31:0] expected;
  } channel_state_t;

  // sweep after reset

  logic [6:0] sweep_address;

  assign swept = sweep_address[6];

  always_ff @(posedge clk) begin
    if (!rst_n)
      sweep_address <= '0;
    else if (!swept)
      sweep_address <= sweep_address + 7'd1;
  end

  // channel tables in flops

  logic [1:0] silent [64];
  logic [7:0] overload [64];
  logic [1:0] passed [64];
  logic [1:0] age [64];

  // drained records

  logic drained_queue_push;
  logic drained_queue_pop;
  logic [41:0] drained_queue_head;
  logic drained_queue_not_empty;
  logic drained_direct_line;
  logic drained_direct_valid;

  assign drained_direct_valid = drained_valid[0] || drained_valid[1];
  assign drained_direct_line = !drained_valid[0];

  // the queue keeps headers only, the payload waits in the drained store at drained_slot
  line_arbiter_fifo #(.WIDTH(42), .DEPTH(4)) u_drained (
    .clk(clk),
    .rst_n(rst_n),
    .push(drained_queue_push),
    .push_data({drained_direct_line, drained_slot, drained_channel[drained_direct_line], drained_seq[drained_direct_line]}),
    .pop(drained_queue_pop),
    .head(drained_queue_head),
    .not_empty(drained_queue_not_empty)
  );

  // event scan

  logic [5:0] scan_channel;
  logic [31:0] tick_count;
  logic tick;
  logic credit_available;
  logic event_candidate;
  logic [1:0] scan_gone;
  logic [1:0] scan_expired;

  // the scanned channel's entries, read a cycle ahead (see channel tables)
  logic scan_overload_set;
  logic [1:0] scan_silent;
  logic [1:0] scan_passed;
  logic scan_age_full;

  assign tick = {tick_count, 1'b0} >= {1'b0, channel_wait};
  assign scan_gone = ~line_up | scan_silent;
  assign scan_expired = scan_age_full ? ~scan_passed : 2'b00;
  assign event_candidate =
      (scan_overload_set && credit_available)
   || (scan_passed == 2'b11)
   || (scan_passed == 2'b01 && (scan_gone[1] || scan_expired[1]))
   || (scan_passed == 2'b10 && (scan_gone[0] || scan_expired[0]));

  // parked live records, two per line

  logic [1:0] park_count [2];
  logic [1:0] park_ready;
  logic [1:0] park_tag [2][2];
  logic [5:0] park_channel [2][2];
  logic [31:0] park_seq [2][2];
  logic [1:0] park_take;
  logic [1:0] park_woken;
  logic [1:0] live_open;
  logic [1:0] report_open;

  // notices, each kept until it is selected or a newer one of its line arrives

  logic [1:0] notice_kept;
  logic [5:0] kept_channel [2];
  logic [31:0] kept_seq [2];
  logic [1:0] notice_open;
  logic [5:0] open_channel [2];
  logic [31:0] open_seq [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      notice_open[l] = notice_valid[l] || notice_kept[l];
      open_channel[l] = notice_valid[l] ? notice_channel[l] : kept_channel[l];
      open_seq[l] = notice_valid[l] ? notice_seq[l] : kept_seq[l];
    end
  end

  // select stage

  logic replay;
  op_kind_t select_kind;
  logic select_line;
  logic [5:0] select_channel;

  op_kind_t op_kind;
  op_kind_t decide_kind;
  logic op_line;
  logic [5:0] op_channel;
  logic [31:0] op_seq;
  logic [1:0] op_tag;
  logic op_ok;
  logic [31:0] op_first;
  logic [7:0] op_count;

  // a line waits while it has parked records, and its report also waits for the record in decision
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      park_woken[l] = decide_kind != OP_NONE && op_channel == park_channel[l][0]
                      && !(op_kind == OP_PARKED && op_line == l[0]);
      park_take[l] = park_count[l] != 2'd0 && (park_ready[l] || park_woken[l]);
      live_open[l] = live_valid[l] && park_count[l] == 2'd0;
      report_open[l] = report_valid[l] && park_count[l] == 2'd0
                       && !((op_kind == OP_LIVE || op_kind == OP_PARKED) && op_line == l[0]);
    end
  end

  // The choice is made without replay, which comes late from the decision and only gates it at the end.
  op_kind_t choice_kind;
  logic choice_line;
  logic [5:0] choice_channel;
  logic [1:0] choice_live_take;
  logic [1:0] choice_report_take;
  logic choice_drained_pop;

  always_comb begin
    choice_kind = OP_NONE;
    choice_line = 1'b0;
    choice_channel = 6'd0;
    choice_live_take = 2'b00;
    choice_report_take = 2'b00;
    choice_drained_pop = 1'b0;
    if (swept) begin
      if (drained_queue_not_empty) begin
        choice_kind = OP_DRAINED;
        choice_line = drained_queue_head[41];
        choice_channel = drained_queue_head[37:32];
        choice_drained_pop = 1'b1;
      end else if (drained_direct_valid) begin
        choice_kind = OP_DRAINED;
        choice_line = drained_direct_line;
        choice_channel = drained_channel[drained_direct_line];
      end else if (park_take != 2'b00) begin
        choice_kind = OP_PARKED;
        choice_line = !park_take[0];
        choice_channel = park_channel[choice_line][0];
      end else if (event_candidate) begin
        choice_kind = OP_EVENT;
        choice_channel = scan_channel;
      end else if (report_open != 2'b00) begin
        choice_kind = OP_REPORT;
        choice_line = !report_open[0];
        choice_channel = report_channel[choice_line];
        choice_report_take[choice_line] = 1'b1;
      end else if (live_open != 2'b00) begin
        choice_kind = OP_LIVE;
        choice_line = !live_open[0];
        choice_channel = live_channel[choice_line];
        choice_live_take[choice_line] = 1'b1;
      end else if (notice_open != 2'b00) begin
        choice_kind = OP_NOTICE;
        choice_line = !notice_open[0];
        choice_channel = open_channel[choice_line];
      end
    end
  end

  always_comb begin
    select_kind = choice_kind;
    if (replay)
      select_kind = OP_NONE;
  end

  assign select_line = choice_line;
  assign select_channel = choice_channel;
  assign live_take = replay ? 2'b00 : choice_live_take;
  assign report_take = replay ? 2'b00 : choice_report_take;
  assign drained_queue_pop = !replay && choice_drained_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_kept <= 2'b00;
    end else begin
      for (int l = 0; l < 2; l++)
        notice_kept[l] <= notice_open[l] && !(select_kind == OP_NOTICE && select_line == l[0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (notice_valid[l]) begin
        kept_channel[l] <= notice_channel[l];
        kept_seq[l] <= notice_seq[l];
      end
    end
  end

  // a drained record that is not taken at once waits in the drained queue
  assign drained_queue_push = drained_direct_valid && !(select_kind == OP_DRAINED && !drained_queue_not_empty);

  assign state_read_enable = swept && (replay || select_kind != OP_NONE);
  assign state_read_address = replay ? op_channel : select_channel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_kind <= OP_NONE;
    end else if (!replay) begin
      op_kind <= select_kind;
    end
  end

  logic op_load;
  logic [31:0] select_seq;
  logic [31:0] op_seq_next;
  logic [23:0] op_upper_back;

  assign op_load = !replay && select_kind != OP_NONE;

  always_comb begin
    case (choice_kind)
      OP_DRAINED:
        select_seq = drained_queue_not_empty ? drained_queue_head[31:0] : drained_seq[drained_direct_line];
      OP_LIVE: select_seq = live_seq[select_line];
      OP_PARKED: select_seq = park_seq[select_line][0];
      OP_NOTICE: select_seq = open_seq[select_line];
      default: select_seq = op_seq;
    endcase
  end

  // Sums of the number alone are registered beside it, so the decision needs no incrementer. They load with
  // op_seq and hold with it, so the sums are made from the select stage's number before the late load enable.
  always_ff @(posedge clk) begin
    if (op_load) begin
      op_seq_next <= select_seq + 32'd1;
      op_upper_back <= select_seq[31:8] - 24'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (op_load) begin
      op_line <= select_line;
      op_channel <= select_channel;
      op_seq <= select_seq;
      case (choice_kind)
        OP_LIVE: begin
          op_tag <= live_tag[select_line];
        end
        OP_PARKED: begin
          op_tag <= park_tag[select_line][0];
        end
        OP_REPORT: begin
          op_ok <= report_ok[select_line];
          op_first <= report_first[select_line];
          op_count <= report_count[select_line];
        end
        default: begin
        end
      endcase
    end
  end

  // payload of the record in decision, read from the stores

  // The store's read select repeats op_kind == OP_DRAINED, op_line, op_tag and op_slot in one copy for each
  // slice of the payload, each loaded as the register it repeats. Synthesis keeps registers named *_copy.
  logic [PAYLOAD_COPIES-1:0] payload_drained_copy;
  logic [PAYLOAD_COPIES-1:0] payload_line_copy;
  logic [2*PAYLOAD_COPIES-1:0] payload_tag_copy;
  logic [3*PAYLOAD_COPIES-1:0] payload_slot_copy;

  for (genvar k = 0; k < PAYLOAD_COPIES; k++) begin : g_payload_select
    always_ff @(posedge clk) begin
      if (!rst_n)
        payload_drained_copy[k] <= 1'b0;
      else if (!replay)
        payload_drained_copy[k] <= select_kind == OP_DRAINED;
    end

    always_ff @(posedge clk) begin
      if (op_load) begin
        payload_line_copy[k] <= select_line;
        case (choice_kind)
          OP_DRAINED: begin
            payload_slot_copy[3*k +: 3] <= drained_queue_not_empty ? drained_queue_head[40:38] : drained_slot;
          end
          OP_LIVE: begin
            payload_tag_copy[2*k +: 2] <= live_tag[select_line];
          end
          OP_PARKED: begin
            payload_tag_copy[2*k +: 2] <= park_tag[select_line][0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign payload_drained = payload_drained_copy;
  assign payload_line = payload_line_copy;
  assign payload_tag = payload_tag_copy;
  assign payload_slot = payload_slot_copy;

  // decision stage

  logic bypass_valid;
  channel_state_t last_write;
  channel_state_t current;

  assign current = bypass_valid ? last_write : state_read_data;

  // Icarus takes no variable bit select of a struct member
  logic [4:0] current_issued;

  assign current_issued = current.issued;

  // an amount of 256 or more (wide) clears every mark and held bit
  function automatic logic [4:0] shift_down(input logic [4:0] bits, input logic wide, input logic [7:0] amount);
    return (wide || amount >= 8'd5) ? 5'd0 : bits >> amount[2:0];
  endfunction

  function automatic logic [7:0] mark_down(input logic [7:0] mark, input logic wide, input logic [7:0] amount);
    return (!wide && mark > amount && mark != 8'd255) ? mark - amount : 8'd0;
  endfunction

  // the new expected number is passed in, as the caller has it without an adder in series
  function automatic channel_state_t advance(input channel_state_t state, input logic [31:0] expected,
                                             input logic wide, input logic [7:0] amount);
    channel_state_t result;
    result = state;
    result.expected = expected;
    result.held_a = shift_down(state.held_a, wide, amount);
    result.held_b = shift_down(state.held_b, wide, amount);
    result.issued = shift_down(state.issued, wide, amount);
    result.mark_a = mark_down(state.mark_a, wide, amount);
    result.mark_b = mark_down(state.mark_b, wide, amount);
    return result;
  endfunction

  function automatic logic [4:0] held_run(input logic [4:0] held, input logic [2:0] from);
    logic [4:0] run;
    logic going;
    going = 1'b1;
    for (int j = 0; j < 5; j++) begin
      going = going && (j < from || held[j]);
      run[j] = going && j >= from;
    end
    return run;
  endfunction

  function automatic logic [7:0] saturate_mark(input logic [31:0] offset);
    return offset >= 32'd255 ? 8'd255 : offset[7:0];
  endfunction

  logic [31:0] offset;
  logic is_before;
  logic is_equal;
  logic x_line;
  logic y_line;
  logic [4:0] held_x;
  logic [4:0] held_any;
  logic [7:0] mark_x;
  logic [7:0] mark_y;
  logic [1:0] gone;
  logic [7:0] op_overload;
  logic [1:0] op_silent;
  logic op_age_full;
  logic [31:0] gap_length;
  logic [2:0] lowest_held;

  assign offset = op_seq - current.expected;
  assign is_equal = op_seq == current.expected;
  assign is_before = offset[31] && op_seq[30:0] != current.expected[30:0];
  assign x_line = op_line;
  assign y_line = !op_line;

  // The per-line frame and replacement registers take their own copy of the operation's line, so that
  // their wide selects and enables do not load op_line. The reset keeps it apart from op_line.
  logic frame_line_copy;
  logic frame_x;
  logic frame_y;

  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_line_copy <= 1'b0;
    else if (op_load)
      frame_line_copy <= select_line;
  end

  assign frame_x = frame_line_copy;
  assign frame_y = !frame_line_copy;
  assign held_x = x_line ? current.held_b : current.held_a;
  assign held_any = current.held_a | current.held_b;
  assign mark_x = x_line ? current.mark_b : current.mark_a;
  assign mark_y = x_line ? current.mark_a : current.mark_b;
  assign gone = ~line_up | op_silent;

  always_comb begin
    lowest_held = 3'd7;
    for (int j = 4; j >= 1; j--) begin
      if (held_any[j])
        lowest_held = 3'(j);
    end
  end

  // gap lengths

  logic [7:0] limit_x;
  logic [7:0] limit_y;
  logic [7:0] limit_held;
  logic [7:0] nearest;
  logic [31:0] expected_nearest;
  logic offset_short;
  logic offset_first;
  logic [31:0] beyond_length;
  logic [31:0] beyond_expected;
  logic beyond_wide;
  logic [7:0] beyond_amount;

  // every mark and held record lies within 255 of E, so the nearest is found with 8-bit compares side by side
  assign limit_x = mark_x != 8'd0 ? mark_x : 8'd255;
  assign limit_y = mark_y != 8'd0 ? mark_y : 8'd255;
  assign limit_held = lowest_held != 3'd7 ? {5'd0, lowest_held} : 8'd255;

  logic pick_x;
  logic pick_y;

  assign pick_x = limit_x <= limit_y && limit_x <= limit_held;
  assign pick_y = !pick_x && limit_y <= limit_held;
  assign nearest = pick_x ? limit_x : pick_y ? limit_y : limit_held;

  // E plus a gap of at most 255, as an 8-bit sum for each candidate and one shared increment of the upper bits
  logic [23:0] expected_upper_next;
  logic [8:0] sum_x;
  logic [8:0] sum_y;
  logic [8:0] sum_held;
  logic [8:0] sum_nearest;

  assign expected_upper_next = current.expected[31:8] + 24'd1;
  assign sum_x = {1'b0, current.expected[7:0]} + {1'b0, limit_x};
  assign sum_y = {1'b0, current.expected[7:0]} + {1'b0, limit_y};
  assign sum_held = {1'b0, current.expected[7:0]} + {1'b0, limit_held};
  assign sum_nearest = pick_x ? sum_x : pick_y ? sum_y : sum_held;
  assign expected_nearest = {sum_nearest[8] ? expected_upper_next : current.expected[31:8], sum_nearest[7:0]};

  // offset[31:8] is zero when the upper bits of the number, less the borrow of the lower byte, equal those of E
  logic offset_borrow;

  assign offset_borrow = op_seq[7:0] < current.expected[7:0];
  assign offset_short = offset_borrow ? op_upper_back == current.expected[31:8] : op_seq[31:8] == current.expected[31:8];

  // the record itself is the nearest when no mark or held record comes first, and E + offset is its own number
  assign offset_first = (mark_x == 8'd0 && mark_y == 8'd0 && lowest_held == 3'd7)
                     || (offset_short && offset[7:0] <= limit_x && offset[7:0] <= limit_y
                         && offset[7:0] <= limit_held);
  assign beyond_length = offset_first ? offset : {24'd0, nearest};
  assign beyond_expected = offset_first ? op_seq : expected_nearest;
  assign beyond_wide = offset_first && !offset_short;
  assign beyond_amount = offset_first ? offset[7:0] : nearest;

  // drain runs of each branch, found side by side rather than after the new state
  logic [4:0] run_after_step;
  logic [4:0] run_after_beyond;
  logic [4:0] run_after_event;
  logic [4:0] run_after_hold;
  logic [4:0] run_after_notice;

  assign run_after_step = held_run(held_any >> 1, 3'd0) & ~(current.issued >> 1);
  assign run_after_beyond = held_run(shift_down(held_any, beyond_wide, beyond_amount), 3'd0)
                          & ~shift_down(current.issued, beyond_wide, beyond_amount);
  assign run_after_event = held_run(shift_down(held_any, 1'b0, nearest), 3'd0)
                         & ~shift_down(current.issued, 1'b0, nearest);
  assign run_after_hold = held_run(held_any | (5'd1 << offset[2:0]), offset[2:0]) & ~current.issued;
  assign run_after_notice = held_run(held_any, 3'd1) & ~current.issued;

  // per-line frame state and replacement ranges
  logic [1:0] frame_active;
  logic [5:0] frame_channel [2];
  logic [1:0] frame_committed;
  logic [31:0] frame_low [2];
  logic [31:0] frame_high [2];
  logic [1:0] frame_saved_valid;
  logic [31:0] frame_saved [2];
  logic [1:0] frame_synced;
  logic [1:0] frame_gapped;
  logic [1:0] frame_beyond;
  logic [1:0] replace_valid;
  logic [5:0] replace_channel [2];
  logic [31:0] replace_low [2];
  logic [31:0] replace_high [2];

  logic [7:0] credit_count;
  assign credit_available = credit_count != 8'd0;

  // decision outputs
  channel_state_t next_state;
  logic write;
  logic emit;
  logic [255:0] record;
  logic [255:0] built_record;
  logic record_from_payload;
  logic [3:0] record_kind;
  logic record_marks_drained;
  logic [7:0] next_overload;
  logic overload_write;
  logic [1:0] silent_set;
  logic silent_clear;
  logic run_request;
  logic gap_by_record;
  logic scan_gap;
  logic record_beyond;
  logic frame_commit;
  logic frame_close;
  logic frame_open;
  logic frame_fail;
  logic [31:0] withdraw_low;
  logic [31:0] withdraw_high;
  logic withdraw_replaceable;
  logic [31:0] replace_top;
  logic other_output;
  logic [7:0] lowest_restored_a;
  logic [7:0] lowest_restored_b;
  logic live_op;
  logic behind;
  logic in_flight;
  logic park_push;
  logic park_keep;
  logic park_pop;

  // a live record of a line with parked records is parked behind them undecided
  assign behind = op_kind == OP_LIVE && park_count[op_line] != 2'd0;
  always_comb begin
    decide_kind = op_kind;
    if (behind)
      decide_kind = OP_NONE;
  end
  assign live_op = op_kind == OP_LIVE || op_kind == OP_PARKED;

  always_comb begin
    in_flight = offset >= 32'd1 && offset <= 32'd4;
    for (int j = 0; j < 4; j++) begin
      if (32'(j) < offset && !(held_any[j] && current_issued[j]))
        in_flight = 1'b0;
    end
  end

  function automatic logic [255:0] gap_record(input logic [5:0] channel, input logic [31:0] first, input logic [31:0] count, input logic overloaded);
    logic [255:0] result;
    result = '0;
    result[REC_KIND_HI:REC_KIND_LO] = KIND_GAP;
    result[REC_OVERLOAD] = overloaded;
    result[REC_CHANNEL_HI:REC_CHANNEL_LO] = channel;
    result[REC_SEQ_HI:REC_SEQ_LO] = first;
    result[REC_COUNT_HI:REC_COUNT_LO] = count;
    return result;
  endfunction

  function automatic logic [31:0] smaller(input logic [31:0] a, input logic [31:0] b);
    return (b - a) < 32'h8000_0000 ? a : b;
  endfunction

  always_comb begin
    next_state = current;
    write = 1'b0;
    emit = 1'b0;
    built_record = '0;
    record_from_payload = 1'b0;
    record_kind = KIND_MESSAGE;
    record_marks_drained = 1'b0;
    replay = 1'b0;
    next_overload = op_overload;
    overload_write = 1'b0;
    silent_set = 2'b00;
    silent_clear = 1'b0;
    run_request = 1'b0;
    run_mask = 5'd0;
    gap_by_record = 1'b0;
    scan_gap = 1'b0;
    record_beyond = 1'b0;
    frame_commit = 1'b0;
    frame_close = 1'b0;
    frame_open = 1'b0;
    frame_fail = 1'b0;
    withdraw_low = '0;
    withdraw_high = '0;
    withdraw_replaceable = 1'b0;
    replace_top = '0;
    other_output = 1'b0;
    verdict_valid = 2'b00;
    verdict_op = WIN_RELEASE;
    verdict_tag = op_tag;
    verdict_address = {op_channel, op_seq[1:0]};
    event_count = 8'd0;
    gap_length = 32'd0;
    lowest_restored_a = 8'd0;
    lowest_restored_b = 8'd0;
    park_push = behind;
    park_keep = 1'b0;
    early_valid = 1'b0;

    case (decide_kind)
      OP_LIVE, OP_DRAINED, OP_PARKED: begin
        if (live_op) begin
          silent_clear = 1'b1;
          frame_open = !frame_active[frame_x];
        end
        if (live_op && !current.sync) begin
          if (op_overload != 8'd0 && credit_available) begin
            emit = 1'b1;
            built_record = gap_record(op_channel, current.expected - {24'd0, op_overload}, {24'd0, op_overload}, 1'b1);
            next_overload = 8'd0;
            overload_write = 1'b1;
            replay = 1'b1;
            event_count[4] = 1'b1;
          end else begin
            next_state = current;
            next_state.sync = 1'b1;
            next_state.expected = op_seq_next;
            next_state.held_a = '0;
            next_state.held_b = '0;
            next_state.mark_a = '0;
            next_state.mark_b = '0;
            next_state.issued = '0;
            write = 1'b1;
            verdict_valid[x_line] = 1'b1;
            if (credit_available) begin
              emit = 1'b1;
              record_from_payload = 1'b1;
              frame_commit = 1'b1;
              event_count[0] = 1'b1;
            end else begin
              next_overload = 8'd1;
              overload_write = 1'b1;
              event_count[5] = 1'b1;
            end
          end
        end else if (!current.sync) begin
          // drained record of a channel that lost its synchronization
        end else if (is_equal && (live_op || held_x[0])) begin
          if (op_overload != 8'd0 && credit_available) begin
            emit = 1'b1;
            built_record = gap_record(op_channel, current.expected - {24'd0, op_overload}, {24'd0, op_overload}, 1'b1);
            next_overload = 8'd0;
            overload_write = 1'b1;
            replay = 1'b1;
            event_count[4] = 1'b1;
          end else if (credit_available || op_overload != 8'd255) begin
            next_state = advance(current, op_seq_next, 1'b0, 8'd1);
            write = 1'b1;
            run_request = 1'b1;
            run_mask = run_after_step;
            verdict_valid[x_line] = live_op;
            if (credit_available) begin
              emit = 1'b1;
              record_from_payload = 1'b1;
              record_marks_drained = 1'b1;
              frame_commit = 1'b1;
              event_count[0] = 1'b1;
            end else begin
              next_overload = op_overload + 8'd1;
              overload_write = 1'b1;
              event_count[5] = 1'b1;
            end
          end else begin
            replay = 1'b1;
          end
        end else if (op_kind == OP_DRAINED) begin
          if (!is_before && !is_equal && offset < 32'd5) begin
            next_state.issued = next_state.issued & ~(5'd1 << offset[2:0]);
            write = 1'b1;
          end
        end else if (is_before || is_equal) begin
          verdict_valid[x_line] = 1'b1;
          if (replace_valid[frame_y] && replace_channel[frame_y] == op_channel
              && (op_seq - replace_low[frame_y]) <= (replace_high[frame_y] - replace_low[frame_y])
              && credit_available) begin
            emit = 1'b1;
            record_from_payload = 1'b1;
            record_kind = KIND_REPLACEMENT;
            other_output = 1'b1;
            event_count[6] = 1'b1;
          end else begin
            event_count[1] = 1'b1;
          end
        end else if (!held_any[0] && (mark_y != 8'd0 || gone[y_line])) begin
          record_beyond = 1'b1;
          gap_length = beyond_length;
          replay = 1'b1;
          if (op_overload != 8'd0 && credit_available) begin
            emit = 1'b1;
            built_record = gap_record(op_channel, current.expected - {24'd0, op_overload}, {24'd0, op_overload}, 1'b1);
            next_overload = 8'd0;
            overload_write = 1'b1;
            event_count[4] = 1'b1;
          end else if (credit_available) begin
            emit = 1'b1;
            built_record = gap_record(op_channel, current.expected, gap_length, 1'b0);
            next_state = advance(current, beyond_expected, beyond_wide, beyond_amount);
            write = 1'b1;
            run_request = 1'b1;
            run_mask = run_after_beyond;
            gap_by_record = 1'b1;
            event_count[4] = 1'b1;
          end else if (!beyond_wide && {1'b0, op_overload} + {1'b0, beyond_amount} <= 9'd255) begin
            next_overload = op_overload + gap_length[7:0];
            overload_write = 1'b1;
            next_state = advance(current, beyond_expected, beyond_wide, beyond_amount);
            write = 1'b1;
            run_request = 1'b1;
            run_mask = run_after_beyond;
            event_count[5] = 1'b1;
          end
        end else if (live_op && in_flight && (op_kind == OP_PARKED || park_count[x_line] == 2'd0)) begin
          // every number before it is on its way back from a window, so it waits here for them
          record_beyond = 1'b1;
          park_push = op_kind == OP_LIVE;
          park_keep = op_kind == OP_PARKED;
        end else begin
          record_beyond = 1'b1;
          verdict_valid[x_line] = 1'b1;
          write = 1'b1;
          if (mark_x == 8'd0) begin
            if (x_line)
              next_state.mark_b = saturate_mark(offset);
            else
              next_state.mark_a = saturate_mark(offset);
          end
          if (offset < 32'd5 && !held_x[offset[2:0]] && !(offset == 32'd4 && held_x[0])) begin
            verdict_op = WIN_HOLD;
            if (x_line)
              next_state.held_b = next_state.held_b | (5'd1 << offset[2:0]);
            else
              next_state.held_a = next_state.held_a | (5'd1 << offset[2:0]);
            if (current_issued[offset[2:0] - 3'd1]) begin
              run_request = 1'b1;
              run_mask = run_after_hold;
            end
            event_count[2] = 1'b1;
          end else begin
            event_count[3] = 1'b1;
          end
        end
      end

      OP_NOTICE: begin
        if (current.sync && is_equal && !held_any[0] && held_any[1] && !current.issued[1]) begin
          write = 1'b1;
          run_request = 1'b1;
          run_mask = run_after_notice;
          early_valid = 1'b1;
        end
      end

      OP_EVENT: begin
        if (op_overload != 8'd0) begin
          if (credit_available) begin
            emit = 1'b1;
            built_record = gap_record(op_channel, current.expected - {24'd0, op_overload}, {24'd0, op_overload}, 1'b1);
            next_overload = 8'd0;
            overload_write = 1'b1;
            other_output = 1'b1;
            event_count[4] = 1'b1;
          end
        end else if (current.sync) begin
          if (current.mark_a != 8'd0 && current.mark_b == 8'd0 && op_age_full)
            silent_set[1] = 1'b1;
          if (current.mark_b != 8'd0 && current.mark_a == 8'd0 && op_age_full)
            silent_set[0] = 1'b1;
          if (!held_any[0]
              && ((current.mark_a != 8'd0 && (current.mark_b != 8'd0 || gone[1] || silent_set[1]))
               || (current.mark_b != 8'd0 && (gone[0] || silent_set[0])))) begin
            gap_length = {24'd0, nearest};
            next_state = advance(current, expected_nearest, 1'b0, nearest);
            write = 1'b1;
            run_request = 1'b1;
            run_mask = run_after_event;
            other_output = 1'b1;
            if (credit_available) begin
              emit = 1'b1;
              built_record = gap_record(op_channel, current.expected, gap_length, 1'b0);
              scan_gap = 1'b1;
              event_count[4] = 1'b1;
            end else if ({1'b0, op_overload} + {1'b0, nearest} <= 9'd255) begin
              next_overload = op_overload + nearest;
              overload_write = 1'b1;
              event_count[5] = 1'b1;
            end else begin
              next_state = current;
              write = 1'b0;
              run_request = 1'b0;
            end
          end
        end
      end

      OP_REPORT: begin
        if (op_ok || !frame_active[frame_x] || frame_channel[frame_x] != op_channel || !current.sync) begin
          frame_close = 1'b1;
        end else if (op_overload != 8'd0) begin
          replay = 1'b1;
          if (credit_available) begin
            emit = 1'b1;
            built_record = gap_record(op_channel, current.expected - {24'd0, op_overload}, {24'd0, op_overload}, 1'b1);
            next_overload = 8'd0;
            overload_write = 1'b1;
            event_count[4] = 1'b1;
          end
        end else if (!credit_available && (frame_committed[frame_x] || frame_saved_valid[frame_x])) begin
          replay = 1'b1;
        end else begin
          frame_close = 1'b1;
          frame_fail = 1'b1;
          write = 1'b1;
          run_request = 1'b1;
          for (int j = 0; j < 5; j++) begin
            if ((current.expected + 32'(j) - op_first) < {24'd0, op_count}) begin
              if (x_line)
                next_state.held_b = next_state.held_b & ~(5'd1 << j);
              else
                next_state.held_a = next_state.held_a & ~(5'd1 << j);
            end
          end
          next_state.issued = '0;
          if (x_line)
            next_state.mark_b = '0;
          else
            next_state.mark_a = '0;
          withdraw_replaceable = !frame_gapped[frame_x];
          replace_top = frame_high[frame_x];
          if (frame_synced[frame_x]) begin
            next_state.sync = 1'b0;
            next_state.held_a = '0;
            next_state.held_b = '0;
            next_state.mark_a = '0;
            next_state.mark_b = '0;
            withdraw_low = frame_low[frame_x];
            withdraw_high = current.expected - 32'd1;
            withdraw_replaceable = 1'b0;
          end else if (frame_saved_valid[frame_x]) begin
            gap_length = current.expected - frame_saved[frame_x];
            next_state.expected = frame_saved[frame_x];
            next_state.held_a = gap_length >= 32'd5 ? 5'd0 : next_state.held_a << gap_length[2:0];
            next_state.held_b = gap_length >= 32'd5 ? 5'd0 : next_state.held_b << gap_length[2:0];
            if (next_state.mark_a != 8'd0)
              next_state.mark_a = saturate_mark({24'd0, next_state.mark_a} + gap_length);
            if (next_state.mark_b != 8'd0)
              next_state.mark_b = saturate_mark({24'd0, next_state.mark_b} + gap_length);
            for (int j = 4; j >= 1; j--) begin
              if (next_state.mark_a == 8'd0 && (next_state.held_a & (5'd1 << j)) != 5'd0)
                lowest_restored_a = 8'(j);
              if (next_state.mark_b == 8'd0 && (next_state.held_b & (5'd1 << j)) != 5'd0)
                lowest_restored_b = 8'(j);
            end
            if (next_state.mark_a == 8'd0)
              next_state.mark_a = lowest_restored_a;
            if (next_state.mark_b == 8'd0)
              next_state.mark_b = lowest_restored_b;
            withdraw_low = frame_committed[frame_x] ? smaller(frame_low[frame_x], frame_saved[frame_x]) : frame_saved[frame_x];
            withdraw_high = current.expected - 32'd1;
            withdraw_replaceable = withdraw_replaceable && frame_committed[frame_x]
                                   && frame_low[frame_x] != frame_saved[frame_x]
                                   && smaller(frame_low[frame_x], frame_saved[frame_x]) == frame_low[frame_x];
            replace_top = frame_saved[frame_x] - 32'd1;
          end else begin
            withdraw_low = frame_low[frame_x];
            withdraw_high = frame_high[frame_x];
            if ((op_first - withdraw_low) < 32'h8000_0000)
              withdraw_low = op_first;
            if ((withdraw_high - (op_first + {24'd0, op_count} - 32'd1)) < 32'h8000_0000)
              withdraw_high = op_first + {24'd0, op_count} - 32'd1;
            replace_top = withdraw_high;
          end
          if (frame_committed[frame_x] || frame_saved_valid[frame_x]) begin
            if ((withdraw_high - withdraw_low) < 32'h8000_0000) begin
              emit = 1'b1;
              built_record[REC_KIND_HI:REC_KIND_LO] = KIND_WITHDRAW;
              built_record[REC_LINE] = x_line;
              built_record[REC_CHANNEL_HI:REC_CHANNEL_LO] = op_channel;
              built_record[REC_SEQ_HI:REC_SEQ_LO] = withdraw_low;
              built_record[REC_COUNT_HI:REC_COUNT_LO] = withdraw_high - withdraw_low + 32'd1;
              event_count[7] = 1'b1;
            end else begin
              withdraw_replaceable = 1'b0;
            end
          end else begin
            withdraw_replaceable = 1'b0;
          end
        end
      end

      default: begin
      end
    endcase

    park_pop = op_kind == OP_PARKED && !replay && !park_keep;

    // drain commands for the held run
    if (decide_kind == OP_REPORT)
      run_mask = held_run(next_state.held_a | next_state.held_b, 3'd0) & ~next_state.issued;
    run_valid = 1'b0;
    if (run_request && next_state.sync && run_mask != 5'd0) begin
      run_valid = 1'b1;
      next_state.issued = next_state.issued | run_mask;
    end
    run_channel = op_channel;
    run_base = next_state.expected[1:0];
    run_line_b = ~next_state.held_a;
  end

  // A sent record is either a payload with its kind and line set, or built from the header alone. The
  // payload bits thus see a single select, not the branches of the decision.
  always_comb begin
    record = built_record;
    if (record_from_payload) begin
      record = payload;
      record[REC_KIND_HI:REC_KIND_LO] = record_kind;
      record[REC_LINE] = x_line;
      if (record_marks_drained)
        record[REC_DRAINED] = op_kind == OP_DRAINED;
    end
  end

  // first drain of a notice run, known from the notice alone
  assign early_line = !current.held_a[1];
  assign early_address = {op_channel, op_seq[1:0] + 2'd1};

  // table write and bypass register

  always_comb begin
    if (!swept) begin
      state_write_enable = 1'b1;
      state_write_address = sweep_address[5:0];
      state_write_data = '0;
    end else begin
      state_write_enable = write;
      state_write_address = op_channel;
      state_write_data = next_state;
    end
  end

  // the channel match of the bypass is known one cycle early, from the operation being selected
  always_ff @(posedge clk) begin
    if (!rst_n)
      bypass_valid <= 1'b0;
    else
      bypass_valid <= swept && write && (!op_load || select_channel == op_channel);
  end

  always_ff @(posedge clk) begin
    last_write <= next_state;
  end

  // parked records

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_count[0] <= 2'd0;
      park_count[1] <= 2'd0;
      park_ready <= 2'b00;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (park_pop && op_line == l[0]) begin
          park_count[l] <= park_count[l] - 2'd1;
          park_ready[l] <= 1'b1;
        end else if (park_push && op_line == l[0]) begin
          park_count[l] <= park_count[l] + 2'd1;
          if (park_count[l] == 2'd0)
            park_ready[l] <= 1'b0;
        end else if (select_kind == OP_PARKED && select_line == l[0]) begin
          park_ready[l] <= 1'b0;
        end else if (park_woken[l]) begin
          park_ready[l] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (park_pop && op_line == l[0]) begin
        park_channel[l][0] <= park_channel[l][1];
        park_seq[l][0] <= park_seq[l][1];
        park_tag[l][0] <= park_tag[l][1];
      end else if (park_push && op_line == l[0]) begin
        park_channel[l][park_count[l][0]] <= op_channel;
        park_seq[l][park_count[l][0]] <= op_seq;
        park_tag[l][park_count[l][0]] <= op_tag;
      end
    end
  end

  // link output register and credits

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      credit_count <= '0;
    end else begin
      link_valid <= emit;
      if (link_credit && !emit && credit_count != 8'd255)
        credit_count <= credit_count + 8'd1;
      else if (emit && !link_credit)
        credit_count <= credit_count - 8'd1;
    end
  end

  // Bits that only a payload carries are loaded in every cycle and cleared at the output for a built
  // record, so the late emit enables only the header. link_out takes link_data only with link_valid.
  localparam logic [255:0] PAYLOAD_ONLY = {7'd0, 3'b111, 38'd0, 16'hFFFF, 32'd0, {160{1'b1}}};

  logic [255:0] link_header;
  logic [255:0] link_payload;
  logic link_from_payload;

  always_ff @(posedge clk) begin
    if (emit) begin
      link_header <= record;
      link_from_payload <= record_from_payload;
    end
  end

  always_ff @(posedge clk) begin
    link_payload <= payload;
  end

  assign link_data = (link_header & ~PAYLOAD_ONLY) | (link_payload & PAYLOAD_ONLY & {256{link_from_payload}});

  // channel tables

  // The operation's overload count, silent bits and age are read in the select stage, with a bypass from
  // the decision, so the 64-entry selects stay out of the decision.
  logic table_write;
  logic [7:0] select_overload;
  logic [1:0] select_silent;
  logic [1:0] select_passed;
  logic [1:0] select_age;
  logic [1:0] next_silent;
  logic [1:0] new_passed;
  logic age_clear;

  assign table_write = swept && op_kind != OP_NONE;
  assign select_overload = overload[select_channel];
  assign select_silent = silent[select_channel];
  assign select_passed = passed[select_channel];
  assign select_age = age[select_channel];

  always_comb begin
    next_silent = op_silent;
    if (silent_clear)
      next_silent[x_line] = 1'b0;
    if (silent_set != 2'b00)
      next_silent = op_silent | silent_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_overload <= 8'd0;
      op_silent <= 2'b00;
    end else if (op_load) begin
      if (table_write && overload_write && select_channel == op_channel)
        op_overload <= next_overload;
      else
        op_overload <= select_overload;
      if (table_write && (silent_clear || silent_set != 2'b00) && select_channel == op_channel)
        op_silent <= next_silent;
      else
        op_silent <= select_silent;
    end else begin
      if (table_write && overload_write)
        op_overload <= next_overload;
      if (table_write && (silent_clear || silent_set != 2'b00))
        op_silent <= next_silent;
    end
  end

  // The tables are written through their own copy of the operation's channel, so that their 64-entry
  // decode does not load op_channel. Synthesis keeps registers named *_copy, and the reset keeps this one
  // from being merged with op_channel, which has none.
  logic [5:0] table_channel_copy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      table_channel_copy <= 6'd0;
    else if (op_load)
      table_channel_copy <= select_channel;
  end

  assign new_passed = {next_state.mark_b != 8'd0, next_state.mark_a != 8'd0};
  assign age_clear = (next_state.sync ? new_passed : 2'b00) != passed[table_channel_copy];

  // age of an event's channel as it will be after this edge
  always_ff @(posedge clk) begin
    if (op_load)
      op_age_full <= !(table_write && write && age_clear && select_channel == op_channel)
                     && (select_age == 2'd3
                         || (tick && (select_passed == 2'b01 || select_passed == 2'b10) && select_age == 2'd2));
  end

  // The next scanned channel is read a cycle ahead, with this cycle's table write and age tick applied,
  // so the event check that starts the select stage reads registers only.
  logic [5:0] ahead_channel;
  logic ahead_hit;
  logic [1:0] ahead_passed;
  logic [1:0] ahead_age;
  logic [1:0] ahead_age_next;

  assign ahead_channel = scan_channel + 6'd1;
  assign ahead_hit = table_write && table_channel_copy == ahead_channel;
  assign ahead_passed = passed[ahead_channel];
  assign ahead_age = age[ahead_channel];

  always_comb begin
    ahead_age_next = ahead_age;
    if (tick && (ahead_passed == 2'b01 || ahead_passed == 2'b10) && ahead_age != 2'd3)
      ahead_age_next = ahead_age + 2'd1;
    if (ahead_hit && write && age_clear)
      ahead_age_next = 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_overload_set <= 1'b0;
      scan_silent <= 2'b00;
      scan_passed <= 2'b00;
      scan_age_full <= 1'b0;
    end else begin
      if (ahead_hit && overload_write)
        scan_overload_set <= next_overload != 8'd0;
      else
        scan_overload_set <= overload[ahead_channel] != 8'd0;
      if (ahead_hit && (silent_clear || silent_set != 2'b00))
        scan_silent <= next_silent;
      else
        scan_silent <= silent[ahead_channel];
      if (ahead_hit && write)
        scan_passed <= next_state.sync ? new_passed : 2'b00;
      else
        scan_passed <= ahead_passed;
      scan_age_full <= ahead_age_next == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
      scan_channel <= '0;
      for (int c = 0; c < 64; c++) begin
        silent[c] <= 2'b00;
        overload[c] <= 8'd0;
        passed[c] <= 2'b00;
        age[c] <= 2'd0;
      end
    end else begin
      scan_channel <= scan_channel + 6'd1;
      tick_count <= tick ? 32'd0 : tick_count + 32'd1;
      for (int c = 0; c < 64; c++) begin
        if (tick && (passed[c] == 2'b01 || passed[c] == 2'b10) && age[c] != 2'd3)
          age[c] <= age[c] + 2'd1;
      end
      if (swept && op_kind != OP_NONE) begin
        if (overload_write)
          overload[table_channel_copy] <= next_overload;
        if (silent_clear || silent_set != 2'b00)
          silent[table_channel_copy] <= next_silent;
        if (write) begin
          passed[table_channel_copy] <= next_state.sync ? new_passed : 2'b00;
          if (age_clear)
            age[table_channel_copy] <= 2'd0;
        end
      end
    end
  end

  // frame state

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 2'b00;
      frame_committed <= 2'b00;
      frame_saved_valid <= 2'b00;
      frame_synced <= 2'b00;
      frame_gapped <= 2'b00;
      frame_beyond <= 2'b00;
      replace_valid <= 2'b00;
    end else if (op_kind != OP_NONE && !replay) begin
      if (frame_open) begin
        frame_active[frame_x] <= 1'b1;
        frame_channel[frame_x] <= op_channel;
        frame_committed[frame_x] <= 1'b0;
        frame_saved_valid[frame_x] <= 1'b0;
        frame_synced[frame_x] <= 1'b0;
        frame_gapped[frame_x] <= 1'b0;
        frame_beyond[frame_x] <= record_beyond;
      end else if (record_beyond && frame_active[frame_x] && frame_channel[frame_x] == op_channel) begin
        frame_beyond[frame_x] <= 1'b1;
      end
      if (frame_commit && (frame_open || (frame_active[frame_x] && frame_channel[frame_x] == op_channel))) begin
        frame_committed[frame_x] <= 1'b1;
        if (frame_open || !frame_committed[frame_x])
          frame_low[frame_x] <= op_seq;
        frame_high[frame_x] <= op_seq;
        if (!current.sync)
          frame_synced[frame_x] <= 1'b1;
      end
      for (int l = 0; l < 2; l++) begin
        if (frame_active[l] && frame_channel[l] == op_channel) begin
          if (scan_gap && frame_beyond[l] && (l == 0 ? current.mark_a : current.mark_b) != 8'd0) begin
            if (!frame_saved_valid[l]) begin
              frame_saved_valid[l] <= 1'b1;
              frame_saved[l] <= current.expected;
            end
          end else if (other_output || overload_write || (emit && l != int'(x_line))) begin
            frame_saved_valid[l] <= 1'b0;
            frame_synced[l] <= 1'b0;
            if (scan_gap)
              frame_gapped[l] <= 1'b1;
          end
        end
      end
      if (frame_close) begin
        frame_active[frame_x] <= 1'b0;
        frame_committed[frame_x] <= 1'b0;
        frame_saved_valid[frame_x] <= 1'b0;
        frame_synced[frame_x] <= 1'b0;
        frame_gapped[frame_x] <= 1'b0;
        frame_beyond[frame_x] <= 1'b0;
      end
      if (frame_fail && record[REC_KIND_HI:REC_KIND_LO] == KIND_WITHDRAW && emit) begin
        replace_valid[frame_x] <= withdraw_replaceable;
        replace_channel[frame_x] <= op_channel;
        replace_low[frame_x] <= withdraw_low;
        replace_high[frame_x] <= replace_top;
      end
    end else if (op_kind != OP_NONE && gap_by_record) begin
      if ((frame_active[frame_x] || frame_open) && !frame_saved_valid[frame_x]) begin
        frame_saved_valid[frame_x] <= 1'b1;
        frame_saved[frame_x] <= current.expected;
      end
      if (frame_open) begin
        frame_active[frame_x] <= 1'b1;
        frame_channel[frame_x] <= op_channel;
        frame_committed[frame_x] <= 1'b0;
        frame_synced[frame_x] <= 1'b0;
        frame_gapped[frame_x] <= 1'b0;
      end
      if (frame_active[frame_x] || frame_open)
        frame_beyond[frame_x] <= 1'b1;

      // the twin's open frame stood beyond E too, so its failure can undo this gap
      if (frame_active[frame_y] && frame_channel[frame_y] == op_channel) begin
        if (frame_beyond[frame_y] && mark_y != 8'd0) begin
          if (!frame_saved_valid[frame_y]) begin
            frame_saved_valid[frame_y] <= 1'b1;
            frame_saved[frame_y] <= current.expected;
          end
        end else begin
          frame_saved_valid[frame_y] <= 1'b0;
          frame_synced[frame_y] <= 1'b0;
          frame_gapped[frame_y] <= 1'b1;
        end
      end
    end else if (op_kind != OP_NONE && emit) begin
      for (int l = 0; l < 2; l++) begin
        if (frame_active[l] && frame_channel[l] == op_channel) begin
          frame_saved_valid[l] <= 1'b0;
          frame_synced[l] <= 1'b0;
          frame_gapped[l] <= 1'b1;
        end
      end
    end
  end

endmodule
