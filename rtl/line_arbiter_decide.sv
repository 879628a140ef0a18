module line_arbiter_decide
  import walhalla_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] live_valid,
  input  logic [1:0] live_tag [2],
  input  logic [255:0] live_data [2],
  output logic [1:0] live_take,

  input  logic [1:0] report_valid,
  input  logic [1:0] report_ok,
  input  logic [5:0] report_channel [2],
  input  logic [31:0] report_first [2],
  input  logic [7:0] report_count [2],
  output logic [1:0] report_take,

  input  logic [1:0] drained_valid,
  input  logic [255:0] drained_data [2],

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
  logic [256:0] drained_queue_head;
  logic drained_queue_not_empty;
  logic drained_direct_line;
  logic drained_direct_valid;

  assign drained_direct_valid = drained_valid[0] || drained_valid[1];
  assign drained_direct_line = !drained_valid[0];

  line_arbiter_fifo #(.WIDTH(257), .DEPTH(4)) u_drained (
    .clk(clk),
    .rst_n(rst_n),
    .push(drained_queue_push),
    .push_data({drained_direct_line, drained_data[drained_direct_line]}),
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

  assign tick = {tick_count, 1'b0} >= {1'b0, channel_wait};
  assign scan_gone = ~line_up | silent[scan_channel];
  assign scan_expired = age[scan_channel] == 2'd3 ? ~passed[scan_channel] : 2'b00;
  assign event_candidate =
      (overload[scan_channel] != 8'd0 && credit_available)
   || (passed[scan_channel] == 2'b11)
   || (passed[scan_channel] == 2'b01 && (scan_gone[1] || scan_expired[1]))
   || (passed[scan_channel] == 2'b10 && (scan_gone[0] || scan_expired[0]));

  // parked live records, two per line

  logic [1:0] park_count [2];
  logic [1:0] park_ready;
  logic [1:0] park_tag [2][2];
  logic [255:0] park_data [2][2];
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
  logic [255:0] op_data;
  logic op_ok;
  logic [31:0] op_first;
  logic [7:0] op_count;

  // a line waits while it has parked records, and its report also waits for the record in decision
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      park_woken[l] = decide_kind != OP_NONE && op_channel == park_data[l][0][REC_CHANNEL_HI:REC_CHANNEL_LO]
                      && !(op_kind == OP_PARKED && op_line == l[0]);
      park_take[l] = park_count[l] != 2'd0 && (park_ready[l] || park_woken[l]);
      live_open[l] = live_valid[l] && park_count[l] == 2'd0;
      report_open[l] = report_valid[l] && park_count[l] == 2'd0
                       && !((op_kind == OP_LIVE || op_kind == OP_PARKED) && op_line == l[0]);
    end
  end

  always_comb begin
    select_kind = OP_NONE;
    select_line = 1'b0;
    select_channel = 6'd0;
    live_take = 2'b00;
    report_take = 2'b00;
    drained_queue_pop = 1'b0;
    if (swept && !replay) begin
      if (drained_queue_not_empty) begin
        select_kind = OP_DRAINED;
        select_line = drained_queue_head[256];
        select_channel = drained_queue_head[REC_CHANNEL_HI:REC_CHANNEL_LO];
        drained_queue_pop = 1'b1;
      end else if (drained_direct_valid) begin
        select_kind = OP_DRAINED;
        select_line = drained_direct_line;
        select_channel = drained_data[drained_direct_line][REC_CHANNEL_HI:REC_CHANNEL_LO];
      end else if (park_take != 2'b00) begin
        select_kind = OP_PARKED;
        select_line = !park_take[0];
        select_channel = park_data[select_line][0][REC_CHANNEL_HI:REC_CHANNEL_LO];
      end else if (event_candidate) begin
        select_kind = OP_EVENT;
        select_channel = scan_channel;
      end else if (report_open != 2'b00) begin
        select_kind = OP_REPORT;
        select_line = !report_open[0];
        select_channel = report_channel[select_line];
        report_take[select_line] = 1'b1;
      end else if (live_open != 2'b00) begin
        select_kind = OP_LIVE;
        select_line = !live_open[0];
        select_channel = live_data[select_line][REC_CHANNEL_HI:REC_CHANNEL_LO];
        live_take[select_line] = 1'b1;
      end else if (notice_open != 2'b00) begin
        select_kind = OP_NOTICE;
        select_line = !notice_open[0];
        select_channel = open_channel[select_line];
      end
    end
  end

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
    case (select_kind)
      OP_DRAINED:
        select_seq = drained_queue_not_empty ? drained_queue_head[REC_SEQ_HI:REC_SEQ_LO]
                                             : drained_data[drained_direct_line][REC_SEQ_HI:REC_SEQ_LO];
      OP_LIVE: select_seq = live_data[select_line][REC_SEQ_HI:REC_SEQ_LO];
      OP_PARKED: select_seq = park_data[select_line][0][REC_SEQ_HI:REC_SEQ_LO];
      OP_NOTICE: select_seq = open_seq[select_line];
      default: select_seq = op_seq;
    endcase
  end

  // sums of the number alone are registered beside it, so the decision needs no incrementer
  always_ff @(posedge clk) begin
    if (op_load) begin
      op_seq_next <= select_seq + 32'd1;
      op_upper_back <= select_seq[31:8] - 24'd1;
    end else begin
      op_seq_next <= op_seq + 32'd1;
      op_upper_back <= op_seq[31:8] - 24'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (op_load) begin
      op_line <= select_line;
      op_channel <= select_channel;
      op_seq <= select_seq;
      case (select_kind)
        OP_DRAINED: begin
          op_data <= drained_queue_not_empty ? drained_queue_head[255:0] : drained_data[drained_direct_line];
        end
        OP_LIVE: begin
          op_data <= live_data[select_line];
          op_tag <= live_tag[select_line];
        end
        OP_PARKED: begin
          op_data <= park_data[select_line][0];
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
  logic [31:0] gap_length;
  logic [2:0] lowest_held;

  assign offset = op_seq - current.expected;
  assign is_equal = op_seq == current.expected;
  assign is_before = offset[31] && op_seq[30:0] != current.expected[30:0];
  assign x_line = op_line;
  assign y_line = !op_line;
  assign held_x = x_line ? current.held_b : current.held_a;
  assign held_any = current.held_a | current.held_b;
  assign mark_x = x_line ? current.mark_b : current.mark_a;
  assign mark_y = x_line ? current.mark_a : current.mark_b;
  assign gone = ~line_up | silent[op_channel];
  assign op_overload = overload[op_channel];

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
    record = '0;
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
          frame_open = !frame_active[x_line];
        end
        if (live_op && !current.sync) begin
          if (op_overload != 8'd0 && credit_available) begin
            emit = 1'b1;
            record = gap_record(op_channel, current.expected - {24'd0, op_overload}, {24'd0, op_overload}, 1'b1);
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
              record = op_data;
              record[REC_KIND_HI:REC_KIND_LO] = KIND_MESSAGE;
              record[REC_LINE] = x_line;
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
            record = gap_record(op_channel, current.expected - {24'd0, op_overload}, {24'd0, op_overload}, 1'b1);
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
              record = op_data;
              record[REC_KIND_HI:REC_KIND_LO] = KIND_MESSAGE;
              record[REC_LINE] = x_line;
              record[REC_DRAINED] = op_kind == OP_DRAINED;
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
          if (replace_valid[y_line] && replace_channel[y_line] == op_channel
              && (op_seq - replace_low[y_line]) <= (replace_high[y_line] - replace_low[y_line])
              && credit_available) begin
            emit = 1'b1;
            record = op_data;
            record[REC_KIND_HI:REC_KIND_LO] = KIND_REPLACEMENT;
            record[REC_LINE] = x_line;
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
            record = gap_record(op_channel, current.expected - {24'd0, op_overload}, {24'd0, op_overload}, 1'b1);
            next_overload = 8'd0;
            overload_write = 1'b1;
            event_count[4] = 1'b1;
          end else if (credit_available) begin
            emit = 1'b1;
            record = gap_record(op_channel, current.expected, gap_length, 1'b0);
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
            record = gap_record(op_channel, current.expected - {24'd0, op_overload}, {24'd0, op_overload}, 1'b1);
            next_overload = 8'd0;
            overload_write = 1'b1;
            other_output = 1'b1;
            event_count[4] = 1'b1;
          end
        end else if (current.sync) begin
          if (current.mark_a != 8'd0 && current.mark_b == 8'd0 && age[op_channel] == 2'd3)
            silent_set[1] = 1'b1;
          if (current.mark_b != 8'd0 && current.mark_a == 8'd0 && age[op_channel] == 2'd3)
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
              record = gap_record(op_channel, current.expected, gap_length, 1'b0);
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
        if (op_ok || !frame_active[x_line] || frame_channel[x_line] != op_channel || !current.sync) begin
          frame_close = 1'b1;
        end else if (op_overload != 8'd0) begin
          replay = 1'b1;
          if (credit_available) begin
            emit = 1'b1;
            record = gap_record(op_channel, current.expected - {24'd0, op_overload}, {24'd0, op_overload}, 1'b1);
            next_overload = 8'd0;
            overload_write = 1'b1;
            event_count[4] = 1'b1;
          end
        end else if (!credit_available && (frame_committed[x_line] || frame_saved_valid[x_line])) begin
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
          withdraw_replaceable = !frame_gapped[x_line];
          replace_top = frame_high[x_line];
          if (frame_synced[x_line]) begin
            next_state.sync = 1'b0;
            next_state.held_a = '0;
            next_state.held_b = '0;
            next_state.mark_a = '0;
            next_state.mark_b = '0;
            withdraw_low = frame_low[x_line];
            withdraw_high = current.expected - 32'd1;
            withdraw_replaceable = 1'b0;
          end else if (frame_saved_valid[x_line]) begin
            gap_length = current.expected - frame_saved[x_line];
            next_state.expected = frame_saved[x_line];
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
            withdraw_low = frame_committed[x_line] ? smaller(frame_low[x_line], frame_saved[x_line]) : frame_saved[x_line];
            withdraw_high = current.expected - 32'd1;
            withdraw_replaceable = withdraw_replaceable && frame_committed[x_line]
                                   && frame_low[x_line] != frame_saved[x_line]
                                   && smaller(frame_low[x_line], frame_saved[x_line]) == frame_low[x_line];
            replace_top = frame_saved[x_line] - 32'd1;
          end else begin
            withdraw_low = frame_low[x_line];
            withdraw_high = frame_high[x_line];
            if ((op_first - withdraw_low) < 32'h8000_0000)
              withdraw_low = op_first;
            if ((withdraw_high - (op_first + {24'd0, op_count} - 32'd1)) < 32'h8000_0000)
              withdraw_high = op_first + {24'd0, op_count} - 32'd1;
            replace_top = withdraw_high;
          end
          if (frame_committed[x_line] || frame_saved_valid[x_line]) begin
            if ((withdraw_high - withdraw_low) < 32'h8000_0000) begin
              emit = 1'b1;
              record = '0;
              record[REC_KIND_HI:REC_KIND_LO] = KIND_WITHDRAW;
              record[REC_LINE] = x_line;
              record[REC_CHANNEL_HI:REC_CHANNEL_LO] = op_channel;
              record[REC_SEQ_HI:REC_SEQ_LO] = withdraw_low;
              record[REC_COUNT_HI:REC_COUNT_LO] = withdraw_high - withdraw_low + 32'd1;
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
        park_data[l][0] <= park_data[l][1];
        park_tag[l][0] <= park_tag[l][1];
      end else if (park_push && op_line == l[0]) begin
        park_data[l][park_count[l][0]] <= op_data;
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

  always_ff @(posedge clk) begin
    if (emit)
      link_data <= record;
  end

  // channel tables

  logic [1:0] new_passed;
  assign new_passed = {next_state.mark_b != 8'd0, next_state.mark_a != 8'd0};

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
          overload[op_channel] <= next_overload;
        if (silent_clear)
          silent[op_channel][x_line] <= 1'b0;
        if (silent_set != 2'b00)
          silent[op_channel] <= silent[op_channel] | silent_set;
        if (write) begin
          passed[op_channel] <= next_state.sync ? new_passed : 2'b00;
          if ((next_state.sync ? new_passed : 2'b00) != passed[op_channel])
            age[op_channel] <= 2'd0;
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
        frame_active[x_line] <= 1'b1;
        frame_channel[x_line] <= op_channel;
        frame_committed[x_line] <= 1'b0;
        frame_saved_valid[x_line] <= 1'b0;
        frame_synced[x_line] <= 1'b0;
        frame_gapped[x_line] <= 1'b0;
        frame_beyond[x_line] <= record_beyond;
      end else if (record_beyond && frame_active[x_line] && frame_channel[x_line] == op_channel) begin
        frame_beyond[x_line] <= 1'b1;
      end
      if (frame_commit && (frame_open || (frame_active[x_line] && frame_channel[x_line] == op_channel))) begin
        frame_committed[x_line] <= 1'b1;
        if (frame_open || !frame_committed[x_line])
          frame_low[x_line] <= op_seq;
        frame_high[x_line] <= op_seq;
        if (!current.sync)
          frame_synced[x_line] <= 1'b1;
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
        frame_active[x_line] <= 1'b0;
        frame_committed[x_line] <= 1'b0;
        frame_saved_valid[x_line] <= 1'b0;
        frame_synced[x_line] <= 1'b0;
        frame_gapped[x_line] <= 1'b0;
        frame_beyond[x_line] <= 1'b0;
      end
      if (frame_fail && record[REC_KIND_HI:REC_KIND_LO] == KIND_WITHDRAW && emit) begin
        replace_valid[x_line] <= withdraw_replaceable;
        replace_channel[x_line] <= op_channel;
        replace_low[x_line] <= withdraw_low;
        replace_high[x_line] <= replace_top;
      end
    end else if (op_kind != OP_NONE && gap_by_record) begin
      if ((frame_active[x_line] || frame_open) && !frame_saved_valid[x_line]) begin
        frame_saved_valid[x_line] <= 1'b1;
        frame_saved[x_line] <= current.expected;
      end
      if (frame_open) begin
        frame_active[x_line] <= 1'b1;
        frame_channel[x_line] <= op_channel;
        frame_committed[x_line] <= 1'b0;
        frame_synced[x_line] <= 1'b0;
        frame_gapped[x_line] <= 1'b0;
      end
      if (frame_active[x_line] || frame_open)
        frame_beyond[x_line] <= 1'b1;

      // the twin's open frame stood beyond E too, so its failure can undo this gap
      if (frame_active[y_line] && frame_channel[y_line] == op_channel) begin
        if (frame_beyond[y_line] && mark_y != 8'd0) begin
          if (!frame_saved_valid[y_line]) begin
            frame_saved_valid[y_line] <= 1'b1;
            frame_saved[y_line] <= current.expected;
          end
        end else begin
          frame_saved_valid[y_line] <= 1'b0;
          frame_synced[y_line] <= 1'b0;
          frame_gapped[y_line] <= 1'b1;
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
