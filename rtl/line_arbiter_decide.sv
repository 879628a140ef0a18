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
  input  logic [11:0] report_count [2],
  output logic [1:0] report_take,

  input  logic [1:0] drained_valid,
  input  logic [5:0] drained_channel [2],
  input  logic [31:0] drained_seq [2],
  input  logic [3:0] drained_slot,
  output logic [3:0] drained_fill,

  input  logic [1:0] notice_valid,
  input  logic [5:0] notice_channel [2],
  input  logic [31:0] notice_seq [2],

  input  logic [1:0] line_up,
  // the inverse of line_up, from a copy of its own for the channel scan
  input  logic [1:0] line_down_scan,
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
  output logic [4*PAYLOAD_COPIES-1:0] payload_slot,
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

  // Channel tables in flops. They, the kept notices and the frame arrays are packed, so that synthesis reads
  // them through the registers named here and does not add an address register of its own to each. The
  // park entries stay unpacked, since Icarus takes no variable index into a packed array of three dimensions.

  logic [63:0][1:0] silent;
  logic [63:0][7:0] overload;
  logic [63:0][1:0] passed;
  logic [63:0][1:0] age;

  // drained records

  logic drained_queue_push;
  logic drained_queue_pop;
  logic [42:0] drained_queue_head;
  logic drained_queue_not_empty;
  logic drained_direct_line;
  logic drained_direct_valid;

  assign drained_direct_valid = drained_valid[0] || drained_valid[1];
  assign drained_direct_line = !drained_valid[0];

  // The queue keeps headers only, the payload waits in the drained store at drained_slot. The drain
  // commands wait while those in flight and the queue's entries could overfill it (see line_arbiter_commands).
  line_arbiter_fifo #(.WIDTH(43), .DEPTH(8)) u_drained (
    .clk(clk),
    .rst_n(rst_n),
    .push(drained_queue_push),
    .push_data({drained_direct_line, drained_slot, drained_channel[drained_direct_line], drained_seq[drained_direct_line]}),
    .pop(drained_queue_pop),
    .head(drained_queue_head),
    .not_empty(drained_queue_not_empty),
    .fill(drained_fill)
  );

  // event scan

  logic [5:0] scan_channel;
  logic [31:0] tick_count;
  logic tick;
  logic credit_available;
  logic credit_decide_copy;
  logic credit_scan_copy;
  logic event_candidate;
  logic [1:0] scan_gone;
  logic [1:0] scan_expired;

  // the scanned channel's entries, read a cycle ahead (see channel tables)
  logic scan_overload_set;
  logic [1:0] scan_silent;
  logic [1:0] scan_passed;
  logic scan_age_full;

  assign tick = {tick_count, 1'b0} >= {1'b0, channel_wait};
  assign scan_gone = line_down_scan | scan_silent;
  assign scan_expired = scan_age_full ? ~scan_passed : 2'b00;
  assign event_candidate =
      (scan_overload_set && credit_scan_copy)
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
  logic [1:0][5:0] kept_channel;
  logic [1:0][31:0] kept_seq;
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
  logic [11:0] op_count;
  logic [31:0] op_last;

  // a live or parked record of each line in decision, kept with op_kind and op_line
  logic [1:0] op_record_line;

  // a line waits while it has parked records, and its report also waits for the record in decision
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      park_woken[l] = decide_kind != OP_NONE && op_channel == park_channel[l][0]
                      && !(op_kind == OP_PARKED && op_line == l[0]);
      park_take[l] = park_count[l] != 2'd0 && (park_ready[l] || park_woken[l]);
      live_open[l] = live_valid[l] && park_count[l] == 2'd0;
      report_open[l] = report_valid[l] && park_count[l] == 2'd0 && !op_record_line[l];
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
        choice_line = drained_queue_head[42];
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

  // The register file is read at the falling edge, so its address comes from a shorter choice. An operation on
  // the channel in decision, a replay or a parked record that the decision wakes, decides from the bypass or
  // from the held word, so a woken record is left out here.
  logic [1:0] read_park;
  logic [6:0] read_class;
  logic [6:0] read_first;
  logic [5:0] read_candidate [7];
  logic read_any;
  logic [5:0] read_channel;

  always_comb begin
    for (int l = 0; l < 2; l++)
      read_park[l] = park_count[l] != 2'd0 && park_ready[l];
    read_class = {notice_open != 2'b00, live_open != 2'b00, report_open != 2'b00, event_candidate,
                  read_park != 2'b00, drained_direct_valid, drained_queue_not_empty};
    read_candidate[0] = drained_queue_head[37:32];
    read_candidate[1] = drained_valid[0] ? drained_channel[0] : drained_channel[1];
    read_candidate[2] = read_park[0] ? park_channel[0][0] : park_channel[1][0];
    read_candidate[3] = scan_channel;
    read_candidate[4] = report_open[0] ? report_channel[0] : report_channel[1];
    read_candidate[5] = live_open[0] ? live_channel[0] : live_channel[1];
    read_candidate[6] = notice_open[0] ? open_channel[0] : open_channel[1];
    for (int c = 0; c < 7; c++)
      read_first[c] = read_class[c] && (read_class & 7'((8'd1 << c) - 8'd1)) == 7'd0;
    read_any = read_class != '0;
    read_channel = 6'd0;
    for (int c = 0; c < 7; c++)
      read_channel = read_channel | ({6{read_first[c]}} & read_candidate[c]);
  end

  assign state_read_enable = swept && read_any;
  assign state_read_address = read_channel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_kind <= OP_NONE;
    end else if (!replay) begin
      op_kind <= select_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_record_line <= 2'b00;
    end else if (!replay) begin
      for (int l = 0; l < 2; l++)
        op_record_line[l] <= (select_kind == OP_LIVE || select_kind == OP_PARKED) && select_line == l[0];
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

  // Sums of the number alone are made in the decision from op_seq, beside the register file's read, and
  // not after the select stage's late choice.
  assign op_seq_next = op_seq + 32'd1;
  assign op_upper_back = op_seq[31:8] - 24'd1;

  // the last number of each line's report, before the choice
  logic [31:0] report_last [2];

  always_comb begin
    for (int l = 0; l < 2; l++)
      report_last[l] = report_first[l] + {20'd0, report_count[l]} - 32'd1;
  end

  // the first parked tag of the chosen line, one select for op_tag and every payload copy
  logic [1:0] select_park_tag;

  assign select_park_tag = park_tag[select_line][0];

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
          op_tag <= select_park_tag;
        end
        OP_REPORT: begin
          op_ok <= report_ok[select_line];
          op_first <= report_first[select_line];
          op_count <= report_count[select_line];
          op_last <= report_last[select_line];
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
  logic [4*PAYLOAD_COPIES-1:0] payload_slot_copy;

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
            payload_slot_copy[4*k +: 4] <= drained_queue_not_empty ? drained_queue_head[41:38] : drained_slot;
          end
          OP_LIVE: begin
            payload_tag_copy[2*k +: 2] <= live_tag[select_line];
          end
          OP_PARKED: begin
            payload_tag_copy[2*k +: 2] <= select_park_tag;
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

  // one bypass select per byte and copy, so that no buffer tree stands before the decision (synthesis keeps *_copy)
  // The word is kept in three copies, for the new state words, for the decision's compares and for its sums, so
  // that each copy drives a third of the loads. Each copy has its own read, bypass and held registers.
  localparam int WORD_COPIES = 3;

  logic [8*WORD_COPIES-1:0] bypass_valid_copy;
  logic [8*WORD_COPIES-1:0] hold_valid_copy;
  logic [64*WORD_COPIES-1:0] read_word_copy;
  logic [64*WORD_COPIES-1:0] last_write_copy;
  logic [64*WORD_COPIES-1:0] held_word_copy;
  logic [64*WORD_COPIES-1:0] current_bits;
  channel_state_t current;
  channel_state_t current_control;
  channel_state_t current_sums;

  for (genvar c = 0; c < WORD_COPIES; c++) begin : g_current
    for (genvar k = 0; k < 8; k++) begin : g_byte
      assign current_bits[64*c + 8*k +: 8] = bypass_valid_copy[8*c + k] ? last_write_copy[64*c + 8*k +: 8]
                                           : hold_valid_copy[8*c + k] ? held_word_copy[64*c + 8*k +: 8]
                                           : read_word_copy[64*c + 8*k +: 8];
    end
  end

  assign current = current_bits[63:0];
  assign current_control = current_bits[127:64];
  assign current_sums = current_bits[191:128];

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
  // the operation's overload count, silent bits and age, read from the tables in the decide stage
  logic [7:0] op_overload;
  logic [1:0] op_silent;
  logic op_age_full;
  logic [31:0] gap_length;
  logic [2:0] lowest_held;

  assign offset = op_seq - current_control.expected;
  assign is_equal = op_seq == current_control.expected;
  assign x_line = op_line;
  assign y_line = !op_line;

  // The line also has a copy for the compares that pick line X's held bits and marks, one for the sums and
  // one for the 64-bit state candidates, so that op_line drives none of those selects. Each is a one-bit
  // register of its own; the reset keeps them apart from op_line.
  logic line_compare_copy;
  logic line_sums_copy;
  logic line_state_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_compare_copy <= 1'b0;
      line_sums_copy <= 1'b0;
      line_state_copy <= 1'b0;
    end else if (op_load) begin
      line_compare_copy <= select_line;
      line_sums_copy <= select_line;
      line_state_copy <= select_line;
    end
  end

  // The per-line frame and replacement registers take their own copies of the operation's line, so that
  // their wide selects and enables do not load op_line: one for the flags, the channels and every write,
  // and one each for reading the low, high and saved numbers and the replacement range. Each is a one-bit
  // register of its own; the reset keeps them apart from op_line.
  localparam int FRAME_LINE_COPIES = 5;

  logic [FRAME_LINE_COPIES-1:0] frame_line_copy;
  logic frame_x;
  logic frame_y;
  logic frame_x_low;
  logic frame_x_high;
  logic frame_x_saved;
  logic frame_y_replace;

  for (genvar k = 0; k < FRAME_LINE_COPIES; k++) begin : g_frame_line
    always_ff @(posedge clk) begin
      if (!rst_n)
        frame_line_copy[k] <= 1'b0;
      else if (op_load)
        frame_line_copy[k] <= select_line;
    end
  end

  assign frame_x = frame_line_copy[0];
  assign frame_y = !frame_line_copy[0];
  assign frame_x_low = frame_line_copy[1];
  assign frame_x_high = frame_line_copy[2];
  assign frame_x_saved = frame_line_copy[3];
  assign frame_y_replace = !frame_line_copy[4];
  assign held_x = line_compare_copy ? current_control.held_b : current_control.held_a;
  assign held_any = current_control.held_a | current_control.held_b;
  assign mark_x = line_compare_copy ? current_control.mark_b : current_control.mark_a;
  assign mark_y = line_compare_copy ? current_control.mark_a : current_control.mark_b;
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
  logic beyond_wide;

  // every mark and held record lies within 255 of E, so the nearest is found with 8-bit compares side by side
  assign limit_x = mark_x != 8'd0 ? mark_x : 8'd255;
  assign limit_y = mark_y != 8'd0 ? mark_y : 8'd255;
  assign limit_held = lowest_held != 3'd7 ? {5'd0, lowest_held} : 8'd255;

  logic pick_x;
  logic pick_y;

  assign pick_x = limit_x <= limit_y && limit_x <= limit_held;
  assign pick_y = !pick_x && limit_y <= limit_held;
  assign nearest = pick_x ? limit_x : pick_y ? limit_y : limit_held;

  // E plus a gap of at most 255, as an 8-bit sum for each candidate and one shared increment of the upper
  // bits. A sum's carry grows with its addend, so the nearest's carry is the AND of the three carries and
  // the pick selects only the lower byte.
  logic [23:0] expected_upper_next;
  logic [8:0] sum_mark_a;
  logic [8:0] sum_mark_b;
  logic [8:0] sum_far;
  logic [8:0] sum_x;
  logic [8:0] sum_y;
  logic [8:0] sum_held;
  logic [8:0] sum_nearest;

  // parallel-prefix sums, since synthesis left these carries as ripple chains
  function automatic logic [8:0] add8c(input logic [7:0] a, input logic [7:0] b, input logic carry_in);
    logic [7:0] generate_bits;
    logic [7:0] propagate_bits;
    logic [7:0] carry;
    generate_bits = (a & b) | ({7'd0, carry_in} & (a | b));
    propagate_bits = a | b;
    for (int d = 1; d < 8; d = d * 2) begin
      for (int i = 7; i >= d; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - d]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - d];
      end
    end
    carry = {generate_bits[6:0], carry_in};
    return {generate_bits[7], a ^ b ^ carry};
  endfunction

  function automatic logic [8:0] add8(input logic [7:0] a, input logic [7:0] b);
    return add8c(a, b, 1'b0);
  endfunction

  // a <= b, as the carry of b - a
  function automatic logic at_most8(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] difference;
    difference = add8c(b, ~a, 1'b1);
    return difference[8];
  endfunction

  function automatic logic [23:0] increment24(input logic [23:0] a);
    logic [23:0] ones;
    ones = a;
    for (int d = 1; d < 24; d = d * 2) begin
      for (int i = 23; i >= d; i--)
        ones[i] = ones[i] & ones[i - d];
    end
    return a ^ {ones[22:0], 1'b1};
  endfunction

  assign expected_upper_next = increment24(current_sums.expected[31:8]);
  assign sum_mark_a = add8(current_sums.expected[7:0], current_sums.mark_a);
  assign sum_mark_b = add8(current_sums.expected[7:0], current_sums.mark_b);
  assign sum_far = add8(current_sums.expected[7:0], 8'd255);
  assign sum_x = (line_sums_copy ? current_sums.mark_b != 8'd0 : current_sums.mark_a != 8'd0)
               ? (line_sums_copy ? sum_mark_b : sum_mark_a) : sum_far;
  assign sum_y = (line_sums_copy ? current_sums.mark_a != 8'd0 : current_sums.mark_b != 8'd0)
               ? (line_sums_copy ? sum_mark_a : sum_mark_b) : sum_far;

  always_comb begin
    sum_held = sum_far;
    for (int j = 4; j >= 1; j--) begin
      if (held_any[j])
        sum_held = add8(current_sums.expected[7:0], 8'(j));
    end
  end

  assign sum_nearest[8] = sum_x[8] && sum_y[8] && sum_held[8];
  assign sum_nearest[7:0] = pick_x ? sum_x[7:0] : pick_y ? sum_y[7:0] : sum_held[7:0];
  assign expected_nearest = {sum_nearest[8] ? expected_upper_next : current_sums.expected[31:8], sum_nearest[7:0]};

  // offset[31:8] is zero when the upper bits of the number, less the borrow of the lower byte, equal those of
  // E. The lower byte has its own 8-bit difference, so that short offsets do not wait for the upper bits.
  logic offset_borrow;
  logic [8:0] offset_low_sum;
  logic [7:0] offset_low;
  logic offset_small;

  assign offset_low_sum = add8c(op_seq[7:0], ~current_control.expected[7:0], 1'b1);
  assign offset_low = offset_low_sum[7:0];
  assign offset_borrow = !offset_low_sum[8];

  // Both upper compares are kept as nets, or synthesis moves the borrow's select in front of the compare.
  (* keep *) logic upper_equal;
  (* keep *) logic upper_back_equal;

  assign upper_equal = op_seq[31:8] == current_control.expected[31:8];
  assign upper_back_equal = op_upper_back == current_control.expected[31:8];
  assign offset_short = offset_borrow ? upper_back_equal : upper_equal;

  // offset[31] from both upper differences, selected by the borrow as above
  logic [23:0] seq_upper_difference;
  logic [23:0] seq_upper_back_difference;
  (* keep *) logic upper_negative;
  (* keep *) logic upper_back_negative;
  logic offset_negative;

  assign seq_upper_difference = op_seq[31:8] - current_control.expected[31:8];
  assign seq_upper_back_difference = op_upper_back - current_control.expected[31:8];
  assign upper_negative = seq_upper_difference[23];
  assign upper_back_negative = seq_upper_back_difference[23];
  assign offset_negative = offset_borrow ? upper_back_negative : upper_negative;
  assign is_before = offset_negative && op_seq[30:0] != current_control.expected[30:0];

  // the record itself is the nearest when no mark or held record comes first, and E + offset is its own number
  (* keep *) logic within_a;
  (* keep *) logic within_b;
  logic within_held;

  assign within_a = current_control.mark_a == 8'd0 || at_most8(offset_low, current_control.mark_a);
  assign within_b = current_control.mark_b == 8'd0 || at_most8(offset_low, current_control.mark_b);

  always_comb begin
    within_held = 1'b1;
    for (int j = 4; j >= 1; j--) begin
      if (held_any[j])
        within_held = offset_low <= 8'(j);
    end
  end

  assign offset_first = (mark_x == 8'd0 && mark_y == 8'd0 && lowest_held == 3'd7)
                     || (offset_short && within_a && within_b && within_held);

  // offset < 5
  assign offset_small = offset_short && offset_low < 8'd5;
  assign beyond_length = offset_first ? offset : {24'd0, nearest};
  assign beyond_wide = offset_first && !offset_short;

  // states after a step to each limit and to the record itself
  channel_state_t state_x;
  channel_state_t state_y;
  channel_state_t state_held;
  channel_state_t state_offset;

  // The marks after a step are made from the state word alone, not from the limit. A step to one line's
  // mark clears it and takes it from the other line's mark, and a step to a held record takes 1 to 4.
  logic [8:0] mark_a_less_b;
  logic [8:0] mark_b_less_a;
  logic [7:0] mark_a_less_held;
  logic [7:0] mark_b_less_held;

  assign mark_a_less_b = add8c(current_sums.mark_a, ~current_sums.mark_b, 1'b1);
  assign mark_b_less_a = add8c(current_sums.mark_b, ~current_sums.mark_a, 1'b1);

  // mark_down() by the other line's mark, with difference = mark - limit_mark and its carry
  function automatic logic [7:0] mark_less(input logic [7:0] mark, input logic [7:0] limit_mark,
                                           input logic [8:0] difference);
    return (limit_mark != 8'd0 && mark != 8'd255 && difference[8] && difference[7:0] != 8'd0) ? difference[7:0]
                                                                                             : 8'd0;
  endfunction

  always_comb begin
    mark_a_less_held = 8'd0;
    mark_b_less_held = 8'd0;
    for (int j = 4; j >= 1; j--) begin
      if (held_any[j]) begin
        mark_a_less_held = mark_down(current_sums.mark_a, 1'b0, 8'(j));
        mark_b_less_held = mark_down(current_sums.mark_b, 1'b0, 8'(j));
      end
    end
  end

  always_comb begin
    state_x = advance(current, expected_nearest, 1'b0, limit_x);
    state_y = advance(current, expected_nearest, 1'b0, limit_y);
    state_held = advance(current, expected_nearest, 1'b0, limit_held);
    if (line_state_copy) begin
      state_x.mark_b = 8'd0;
      state_x.mark_a = mark_less(current.mark_a, current.mark_b, mark_a_less_b);
      state_y.mark_a = 8'd0;
      state_y.mark_b = mark_less(current.mark_b, current.mark_a, mark_b_less_a);
    end else begin
      state_x.mark_a = 8'd0;
      state_x.mark_b = mark_less(current.mark_b, current.mark_a, mark_b_less_a);
      state_y.mark_b = 8'd0;
      state_y.mark_a = mark_less(current.mark_a, current.mark_b, mark_a_less_b);
    end
    state_held.mark_a = mark_a_less_held;
    state_held.mark_b = mark_b_less_held;
  end

  assign state_offset = advance(current, op_seq, !offset_short, offset_low);

  // overload counts after each branch
  logic [7:0] overload_room;
  logic near_fits;
  logic beyond_fits;

  assign overload_room = ~op_overload;

  logic [7:0] overload_step;
  logic [7:0] overload_x;
  logic [7:0] overload_y;
  logic [7:0] overload_held;
  logic [7:0] overload_near;
  logic [7:0] overload_offset;
  logic [7:0] overload_beyond;

  assign overload_step = op_overload + 8'd1;
  assign overload_x = 8'(add8(op_overload, limit_x));
  assign overload_y = 8'(add8(op_overload, limit_y));
  assign overload_held = 8'(add8(op_overload, limit_held));
  assign overload_near = pick_x ? overload_x : pick_y ? overload_y : overload_held;
  assign overload_offset = 8'(add8(op_overload, offset_low));
  assign overload_beyond = offset_first ? overload_offset : overload_near;
  assign near_fits = pick_x ? at_most8(limit_x, overload_room)
                   : pick_y ? at_most8(limit_y, overload_room) : at_most8(limit_held, overload_room);
  assign beyond_fits = offset_first ? at_most8(offset_low, overload_room) : near_fits;

  // drain runs of each branch, found side by side rather than after the new state
  logic [4:0] run_after_step;
  logic [4:0] run_after_beyond;
  logic [4:0] run_after_event;
  logic [4:0] run_after_hold;
  logic [4:0] run_after_notice;
  logic [4:0] run_after_x;
  logic [4:0] run_after_y;
  logic [4:0] run_after_held;
  logic [4:0] run_after_offset;

  assign run_after_step = held_run(held_any >> 1, 3'd0) & ~(current.issued >> 1);
  assign run_after_x = held_run(shift_down(held_any, 1'b0, limit_x), 3'd0) & ~shift_down(current.issued, 1'b0, limit_x);
  assign run_after_y = held_run(shift_down(held_any, 1'b0, limit_y), 3'd0) & ~shift_down(current.issued, 1'b0, limit_y);
  assign run_after_held = held_run(shift_down(held_any, 1'b0, limit_held), 3'd0)
                        & ~shift_down(current.issued, 1'b0, limit_held);
  assign run_after_offset = held_run(shift_down(held_any, !offset_short, offset_low), 3'd0)
                          & ~shift_down(current.issued, !offset_short, offset_low);
  assign run_after_event = pick_x ? run_after_x : pick_y ? run_after_y : run_after_held;
  assign run_after_beyond = offset_first ? run_after_offset : run_after_event;
  assign run_after_hold = held_run(held_any | (5'd1 << offset_low[2:0]), offset_low[2:0]) & ~current.issued;
  assign run_after_notice = held_run(held_any, 3'd1) & ~current.issued;

  // Per-line frame state and replacement ranges. The arrays are packed, so that synthesis reads them through
  // the copies of the line above and does not make an address register of its own for each.
  logic [1:0] frame_active;
  logic [1:0][5:0] frame_channel;
  logic [1:0] frame_committed;
  logic [1:0][31:0] frame_low;
  logic [1:0][31:0] frame_high;
  logic [1:0] frame_saved_valid;
  logic [1:0][31:0] frame_saved;
  logic [1:0] frame_synced;
  logic [1:0] frame_gapped;
  logic [1:0] frame_overload;
  logic [1:0] frame_beyond;
  logic [1:0] replace_valid;
  logic [1:0][5:0] replace_channel;
  logic [1:0][31:0] replace_low;
  logic [1:0][31:0] replace_high;

  // credit_available is credit_count != 0, kept as a register of its own (see the credit counts)
  logic [7:0] credit_count;

  assign credit_available = credit_decide_copy;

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
  logic overload_gap;
  logic record_beyond;
  logic frame_commit;
  logic frame_close;
  logic frame_open;
  logic frame_fail;
  logic [31:0] withdraw_low;
  logic [31:0] withdraw_count;
  logic withdraw_ok;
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
    in_flight = offset_short && offset_low >= 8'd1 && offset_low <= 8'd4;
    for (int j = 0; j < 4; j++) begin
      if (8'(j) < offset_low && !(held_any[j] && current_issued[j]))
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

  // Withdrawn range of a failed frame. The report's last number is registered with it, and a range that
  // ends at E - 1 counts E less its first number, so that no sum follows another. The smaller of two numbers
  // a and b is a when b - a < 2**31.

  // The operation's line's low, high and saved numbers, each read through its own copy of the line
  logic [31:0] low_x;
  logic [31:0] high_x;
  logic [31:0] saved_x;

  assign low_x = frame_low[frame_x_low];
  assign high_x = frame_high[frame_x_high];
  assign saved_x = frame_saved[frame_x_saved];

  // Every count, and every count less one (its width), is a single sum of registers and E, made side by side;
  // the compares that pick among them read registers only. A count fits when its width is below 2**31.
  logic low_first;
  logic first_later;
  logic last_earlier;
  logic [31:0] saved_low_choice;
  logic [31:0] synced_count;
  logic [31:0] synced_width;
  logic [31:0] saved_count;
  logic [31:0] saved_width;
  logic [31:0] low_span_width;
  logic [31:0] span_low;
  logic [31:0] span_high;
  logic [31:0] span_width;
  logic [31:0] span_count;

  // smaller(low, saved) is low
  assign low_first = (saved_x - low_x) < 32'h8000_0000;
  // the span starts at the report's first number and ends at its last
  assign first_later = (op_first - low_x) < 32'h8000_0000;
  assign last_earlier = (high_x - op_last) < 32'h8000_0000;

  assign saved_low_choice = (frame_committed[frame_x] && low_first) ? low_x : saved_x;
  assign synced_count = current_sums.expected - low_x;
  assign synced_width = current_sums.expected + ~low_x;
  assign saved_count = (frame_committed[frame_x] && low_first) ? synced_count : current_sums.expected - saved_x;
  assign saved_width = (frame_committed[frame_x] && low_first) ? synced_width : current_sums.expected + ~saved_x;
  assign span_low = first_later ? op_first : low_x;
  assign span_high = last_earlier ? op_last : high_x;
  assign low_span_width = (last_earlier ? op_last : high_x) - low_x;
  assign span_width = first_later ? (last_earlier ? op_last - op_first : high_x - op_first) : low_span_width;
  assign span_count = span_width + 32'd1;

  // The decision names its new state as a one-hot source among candidates made beside it, so that the
  // word sees one AND-OR select after the branches instead of a string of them.
  localparam int SOURCES = 10;
  localparam logic [SOURCES-1:0] SOURCE_CURRENT = 10'b00_0000_0001;
  localparam logic [SOURCES-1:0] SOURCE_SYNC = 10'b00_0000_0010;
  localparam logic [SOURCES-1:0] SOURCE_STEP = 10'b00_0000_0100;
  localparam logic [SOURCES-1:0] SOURCE_DRAINED = 10'b00_0000_1000;
  localparam logic [SOURCES-1:0] SOURCE_OFFSET = 10'b00_0001_0000;
  localparam logic [SOURCES-1:0] SOURCE_HOLD = 10'b00_0010_0000;
  localparam logic [SOURCES-1:0] SOURCE_X = 10'b00_0100_0000;
  localparam logic [SOURCES-1:0] SOURCE_REPORT = 10'b00_1000_0000;
  localparam logic [SOURCES-1:0] SOURCE_Y = 10'b01_0000_0000;
  localparam logic [SOURCES-1:0] SOURCE_HELD = 10'b10_0000_0000;

  // sources of a step to the nearest limit and of a gap beyond E
  logic [SOURCES-1:0] near_source;
  logic [SOURCES-1:0] beyond_source;

  assign near_source = pick_x ? SOURCE_X : pick_y ? SOURCE_Y : SOURCE_HELD;
  assign beyond_source = offset_first ? SOURCE_OFFSET : near_source;

  logic [SOURCES-1:0] state_source;
  channel_state_t sync_state;
  channel_state_t step_state;
  channel_state_t drained_state;
  channel_state_t hold_state;
  channel_state_t report_state;
  logic hold_fits;

  // a live record of a channel out of synchronization starts it at its own number
  always_comb begin
    sync_state = '0;
    sync_state.sync = 1'b1;
    sync_state.expected = op_seq_next;
  end

  assign step_state = advance(current, op_seq_next, 1'b0, 8'd1);

  // a drained record that is not E clears its issued bit
  always_comb begin
    drained_state = current;
    drained_state.issued = current.issued & ~(5'd1 << offset_low[2:0]);
  end

  // a record beyond E marks its line's first beyond and, within the window, its held bit
  assign hold_fits = offset_small && !held_x[offset_low[2:0]] && !(offset_short && offset_low == 8'd4 && held_x[0]);

  always_comb begin
    hold_state = current;
    if (mark_x == 8'd0) begin
      if (line_state_copy)
        hold_state.mark_b = (!offset_short || offset_low == 8'd255) ? 8'd255 : offset_low;
      else
        hold_state.mark_a = (!offset_short || offset_low == 8'd255) ? 8'd255 : offset_low;
    end
    if (hold_fits) begin
      if (line_state_copy)
        hold_state.held_b = current.held_b | (5'd1 << offset_low[2:0]);
      else
        hold_state.held_a = current.held_a | (5'd1 << offset_low[2:0]);
    end
  end

  // State after a failed frame. E's differences from the report's first number and from the saved E
  // matter only when small, so each is a lower part and two upper compares (all zero or all one). The
  // lower part is 12 bits for the first number, as wide as the count, and a byte for the saved E.
  function automatic logic [1:0] upper_difference(input logic [23:0] upper, input logic [23:0] other,
                                                  input logic borrow);
    logic [23:0] other_next;
    logic [23:0] other_back;
    other_next = other + 24'd1;
    other_back = other - 24'd1;
    // {difference is zero, difference is all ones}
    return borrow ? {upper == other_next, upper == other} : {upper == other, upper == other_back};
  endfunction

  // saturated mark plus such a difference
  function automatic logic [7:0] saturate_sum(input logic [7:0] mark, input logic [7:0] low, input logic [1:0] upper);
    logic [8:0] sum;
    sum = {1'b0, mark} + {1'b0, low};
    if (upper[1])
      return sum >= 9'd255 ? 8'd255 : sum[7:0];
    else if (upper[0])
      return sum[8] ? sum[7:0] : 8'd255;
    else
      return 8'd255;
  endfunction

  logic [31:0] saved_expected;
  logic [11:0] first_low;
  logic first_borrow;
  logic [19:0] first_upper_next;
  logic [19:0] first_upper_back;
  logic [1:0] first_upper;
  logic [7:0] saved_low;
  logic [1:0] saved_upper;
  logic [4:0] in_report;

  assign saved_expected = saved_x;
  assign first_low = current_sums.expected[11:0] - op_first[11:0];
  assign first_borrow = current_sums.expected[11:0] < op_first[11:0];
  assign first_upper_next = op_first[31:12] + 20'd1;
  assign first_upper_back = op_first[31:12] - 20'd1;
  assign first_upper = first_borrow
                     ? {current_sums.expected[31:12] == first_upper_next, current_sums.expected[31:12] == op_first[31:12]}
                     : {current_sums.expected[31:12] == op_first[31:12], current_sums.expected[31:12] == first_upper_back};
  assign saved_low = current_sums.expected[7:0] - saved_expected[7:0];
  assign saved_upper = upper_difference(current_sums.expected[31:8], saved_expected[31:8],
                                        current_sums.expected[7:0] < saved_expected[7:0]);

  // E + j lies in the report's numbers when 0 <= E - first + j < count. The count less j comes from the
  // register alone, so that E's path has one subtraction and one compare and no sum between them. With
  // the upper bits all ones, E lies below the first number and only j can reach it.
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      logic [12:0] room;
      room = {1'b0, op_count} - 13'(j);
      in_report[j] = (first_upper[1] && !room[12] && {1'b0, first_low} < room)
                  || (first_upper[0] && j != 0 && first_low >= 12'(4096 - j) && {1'b0, first_low} < room + 13'd4096);
    end
  end

  always_comb begin
    report_state = current;
    lowest_restored_a = 8'd0;
    lowest_restored_b = 8'd0;
    for (int j = 0; j < 5; j++) begin
      if (in_report[j]) begin
        if (line_state_copy)
          report_state.held_b = report_state.held_b & ~(5'd1 << j);
        else
          report_state.held_a = report_state.held_a & ~(5'd1 << j);
      end
    end
    report_state.issued = '0;
    if (line_state_copy)
      report_state.mark_b = '0;
    else
      report_state.mark_a = '0;
    if (frame_synced[frame_x]) begin
      report_state.sync = 1'b0;
      report_state.held_a = '0;
      report_state.held_b = '0;
      report_state.mark_a = '0;
      report_state.mark_b = '0;
    end else if (frame_saved_valid[frame_x]) begin
      report_state.expected = saved_x;
      report_state.held_a = !(saved_upper[1] && saved_low <= 8'd4) ? 5'd0 : report_state.held_a << saved_low[2:0];
      report_state.held_b = !(saved_upper[1] && saved_low <= 8'd4) ? 5'd0 : report_state.held_b << saved_low[2:0];
      if (report_state.mark_a != 8'd0)
        report_state.mark_a = saturate_sum(report_state.mark_a, saved_low, saved_upper);
      if (report_state.mark_b != 8'd0)
        report_state.mark_b = saturate_sum(report_state.mark_b, saved_low, saved_upper);
      for (int j = 4; j >= 1; j--) begin
        if (report_state.mark_a == 8'd0 && (report_state.held_a & (5'd1 << j)) != 5'd0)
          lowest_restored_a = 8'(j);
        if (report_state.mark_b == 8'd0 && (report_state.held_b & (5'd1 << j)) != 5'd0)
          lowest_restored_b = 8'(j);
      end
      if (report_state.mark_a == 8'd0)
        report_state.mark_a = lowest_restored_a;
      if (report_state.mark_b == 8'd0)
        report_state.mark_b = lowest_restored_b;
    end
  end

  // the synchronized flag of the chosen candidate, for the run request
  logic chosen_sync;

  assign chosen_sync = state_source[1] || (state_source[7] ? report_state.sync : current.sync);

  // Each candidate takes the issued bits of its own drain run, so that nothing follows the select. Only
  // a notice asks for a run on the unchanged word, and only a hold next to an issued run on the hold word.
  logic notice_run;
  logic hold_run;
  logic [4:0] report_run_mask;
  channel_state_t current_ran;
  channel_state_t step_ran;
  channel_state_t offset_ran;
  channel_state_t x_ran;
  channel_state_t y_ran;
  channel_state_t held_ran;
  channel_state_t hold_ran;
  channel_state_t report_ran;

  assign notice_run = decide_kind == OP_NOTICE && current_control.sync && is_equal && !held_any[0] && held_any[1]
                      && !current_control.issued[1];
  assign hold_run = hold_fits && current_issued[offset_low[2:0] - 3'd1];
  assign report_run_mask = held_run(report_state.held_a | report_state.held_b, 3'd0) & ~report_state.issued;

  function automatic channel_state_t with_run(input channel_state_t state, input logic request, input logic [4:0] mask);
    channel_state_t result;
    result = state;
    if (request && state.sync)
      result.issued = state.issued | mask;
    return result;
  endfunction

  // the sweep decides nothing, so clearing the unchanged word gives its zero write data
  assign current_ran = swept ? with_run(current, notice_run, run_after_notice) : '0;
  assign step_ran = with_run(step_state, 1'b1, run_after_step);
  assign offset_ran = with_run(state_offset, 1'b1, run_after_offset);
  assign x_ran = with_run(state_x, 1'b1, run_after_x);
  assign y_ran = with_run(state_y, 1'b1, run_after_y);
  assign held_ran = with_run(state_held, 1'b1, run_after_held);
  assign hold_ran = with_run(hold_state, hold_run, run_after_hold);
  assign report_ran = with_run(report_state, 1'b1, report_run_mask);

  assign next_state = ({64{state_source[0]}} & current_ran)
                    | ({64{state_source[1]}} & sync_state)
                    | ({64{state_source[2]}} & step_ran)
                    | ({64{state_source[3]}} & drained_state)
                    | ({64{state_source[4]}} & offset_ran)
                    | ({64{state_source[5]}} & hold_ran)
                    | ({64{state_source[6]}} & x_ran)
                    | ({64{state_source[7]}} & report_ran)
                    | ({64{state_source[8]}} & y_ran)
                    | ({64{state_source[9]}} & held_ran);

  always_comb begin
    state_source = SOURCE_CURRENT;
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
    overload_gap = 1'b0;
    record_beyond = 1'b0;
    frame_commit = 1'b0;
    frame_close = 1'b0;
    frame_open = 1'b0;
    frame_fail = 1'b0;
    withdraw_low = '0;
    withdraw_count = '0;
    withdraw_ok = 1'b0;
    withdraw_replaceable = 1'b0;
    replace_top = '0;
    other_output = 1'b0;
    verdict_valid = 2'b00;
    verdict_op = WIN_RELEASE;
    verdict_tag = op_tag;
    verdict_address = {op_channel, op_seq[1:0]};
    event_count = 8'd0;
    gap_length = 32'd0;
    park_push = behind;
    park_keep = 1'b0;
    early_valid = 1'b0;

    case (decide_kind)
      OP_LIVE, OP_DRAINED, OP_PARKED: begin
        if (live_op) begin
          silent_clear = 1'b1;
          frame_open = !frame_active[frame_x];
        end
        if (live_op && !current_control.sync) begin
          if (op_overload != 8'd0 && credit_available) begin
            emit = 1'b1;
            built_record = gap_record(op_channel, current.expected - {24'd0, op_overload}, {24'd0, op_overload}, 1'b1);
            overload_gap = 1'b1;
            next_overload = 8'd0;
            overload_write = 1'b1;
            replay = 1'b1;
          end else begin
            state_source = SOURCE_SYNC;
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
        end else if (!current_control.sync) begin
          // drained record of a channel that lost its synchronization
        end else if (is_equal && (live_op || held_x[0])) begin
          if (op_overload != 8'd0 && credit_available) begin
            emit = 1'b1;
            built_record = gap_record(op_channel, current.expected - {24'd0, op_overload}, {24'd0, op_overload}, 1'b1);
            overload_gap = 1'b1;
            next_overload = 8'd0;
            overload_write = 1'b1;
            replay = 1'b1;
          end else if (credit_available || op_overload != 8'd255) begin
            state_source = SOURCE_STEP;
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
              next_overload = overload_step;
              overload_write = 1'b1;
              event_count[5] = 1'b1;
            end
          end else begin
            replay = 1'b1;
          end
        end else if (op_kind == OP_DRAINED) begin
          if (!is_before && !is_equal && offset_small) begin
            state_source = SOURCE_DRAINED;
            write = 1'b1;
          end
        end else if (is_before || is_equal) begin
          verdict_valid[x_line] = 1'b1;
          if (replace_valid[frame_y] && replace_channel[frame_y_replace] == op_channel
              && (op_seq - replace_low[frame_y_replace]) <= (replace_high[frame_y_replace] - replace_low[frame_y_replace])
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
            overload_gap = 1'b1;
            next_overload = 8'd0;
            overload_write = 1'b1;
          end else if (credit_available) begin
            emit = 1'b1;
            built_record = gap_record(op_channel, current.expected, gap_length, 1'b0);
            state_source = beyond_source;
            write = 1'b1;
            run_request = 1'b1;
            run_mask = run_after_beyond;
            gap_by_record = 1'b1;
            event_count[4] = 1'b1;
          end else if (!beyond_wide && beyond_fits) begin
            next_overload = overload_beyond;
            overload_write = 1'b1;
            state_source = beyond_source;
            write = 1'b1;
            run_request = 1'b1;
            run_mask = run_after_beyond;
            event_count[4] = 1'b1;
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
          state_source = SOURCE_HOLD;
          if (hold_fits) begin
            verdict_op = WIN_HOLD;
            if (hold_run) begin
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
        if (notice_run) begin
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
            overload_gap = 1'b1;
            next_overload = 8'd0;
            overload_write = 1'b1;
            other_output = 1'b1;
          end
        end else if (current_control.sync) begin
          if (current_control.mark_a != 8'd0 && current_control.mark_b == 8'd0 && op_age_full)
            silent_set[1] = 1'b1;
          if (current_control.mark_b != 8'd0 && current_control.mark_a == 8'd0 && op_age_full)
            silent_set[0] = 1'b1;
          if (!held_any[0]
              && ((current_control.mark_a != 8'd0 && (current_control.mark_b != 8'd0 || gone[1] || silent_set[1]))
               || (current_control.mark_b != 8'd0 && (gone[0] || silent_set[0])))) begin
            gap_length = {24'd0, nearest};
            state_source = near_source;
            write = 1'b1;
            run_request = 1'b1;
            run_mask = run_after_event;
            other_output = 1'b1;
            if (credit_available) begin
              emit = 1'b1;
              built_record = gap_record(op_channel, current.expected, gap_length, 1'b0);
              scan_gap = 1'b1;
              event_count[4] = 1'b1;
            end else if (near_fits) begin
              next_overload = overload_near;
              overload_write = 1'b1;
              event_count[4] = 1'b1;
            end else begin
              state_source = SOURCE_CURRENT;
              write = 1'b0;
              run_request = 1'b0;
            end
          end
        end
      end

      OP_REPORT: begin
        if (op_ok || !frame_active[frame_x] || frame_channel[frame_x] != op_channel || !current_control.sync) begin
          frame_close = 1'b1;
        end else if (op_overload != 8'd0) begin
          replay = 1'b1;
          if (credit_available) begin
            emit = 1'b1;
            built_record = gap_record(op_channel, current.expected - {24'd0, op_overload}, {24'd0, op_overload}, 1'b1);
            overload_gap = 1'b1;
            next_overload = 8'd0;
            overload_write = 1'b1;
          end
        end else if (!credit_available && (frame_committed[frame_x] || frame_saved_valid[frame_x])) begin
          replay = 1'b1;
        end else begin
          frame_close = 1'b1;
          frame_fail = 1'b1;
          write = 1'b1;
          run_request = 1'b1;
          state_source = SOURCE_REPORT;
          withdraw_replaceable = !frame_gapped[frame_x];
          replace_top = high_x;
          if (frame_synced[frame_x]) begin
            withdraw_low = low_x;
            withdraw_count = synced_count;
            withdraw_ok = !synced_width[31];
            withdraw_replaceable = 1'b0;
          end else if (frame_saved_valid[frame_x]) begin
            withdraw_low = saved_low_choice;
            withdraw_count = saved_count;
            withdraw_ok = !saved_width[31];
            withdraw_replaceable = withdraw_replaceable && frame_committed[frame_x] && low_x != saved_x && low_first;
            replace_top = saved_x - 32'd1;
          end else begin
            withdraw_low = span_low;
            withdraw_count = span_count;
            withdraw_ok = !span_width[31];
            replace_top = span_high;
          end
          if (frame_committed[frame_x] || frame_saved_valid[frame_x]) begin
            if (withdraw_ok) begin
              emit = 1'b1;
              built_record[REC_KIND_HI:REC_KIND_LO] = KIND_WITHDRAW;
              built_record[REC_LINE] = x_line;
              built_record[REC_CHANNEL_HI:REC_CHANNEL_LO] = op_channel;
              built_record[REC_SEQ_HI:REC_SEQ_LO] = withdraw_low;
              built_record[REC_COUNT_HI:REC_COUNT_LO] = withdraw_count;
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
      run_mask = report_run_mask;
  end

  // the run request of the chosen source, for the command unit
  always_comb begin
    run_valid = run_request && chosen_sync && run_mask != 5'd0;
    run_channel = op_channel;
    run_base = next_state.expected[1:0];
    run_line_b = ~next_state.held_a;
  end

  // A sent record is either a payload with its kind and line set, or built from the header alone (see the
  // link output registers, which make the same choice after their flops; this one names the withdraw).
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
      state_write_data = next_state;
    end else begin
      state_write_enable = write;
      state_write_address = op_channel;
      state_write_data = next_state;
    end
  end

  // The channel match of the bypass is known one cycle early, from the operation being selected. Each select
  // bit is its own one-bit register: synthesis shrinks a wide register whose bits all load one value to a
  // single flop (a sign extension to it), which put a buffer tree between one flop and all 192 selects.
  logic bypass_next;
  logic hold_next;

  assign bypass_next = swept && write && (!op_load || select_channel == op_channel);

  // The next operation on the same channel without a table write decides from the word this one used. With no
  // operation in decision the word may be older than the table, after a reset for one, so the read is used.
  assign hold_next = swept && !write && op_kind != OP_NONE && (!op_load || select_channel == op_channel);

  for (genvar k = 0; k < 8*WORD_COPIES; k++) begin : g_word_select
    always_ff @(posedge clk) begin
      if (!rst_n)
        bypass_valid_copy[k] <= 1'b0;
      else
        bypass_valid_copy[k] <= bypass_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        hold_valid_copy[k] <= 1'b0;
      else
        hold_valid_copy[k] <= hold_next;
    end
  end

  always_ff @(posedge clk) begin
    read_word_copy <= {WORD_COPIES{state_read_data}};
    last_write_copy <= {WORD_COPIES{next_state}};
    held_word_copy <= current_bits;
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

  // Both counts are made from the register before the late emit picks one, so no adder follows it. Whether
  // a credit is left is registered beside the count, so the event check and the read address start from
  // a flop and not from an 8-bit compare. The decision and the event check each have a copy of their own.
  logic [7:0] credit_kept;
  logic [7:0] credit_sent;

  assign credit_kept = (link_credit && credit_count != 8'd255) ? credit_count + 8'd1 : credit_count;
  assign credit_sent = link_credit ? credit_count : credit_count - 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      credit_count <= '0;
      credit_decide_copy <= 1'b0;
      credit_scan_copy <= 1'b0;
    end else begin
      link_valid <= emit;
      credit_count <= emit ? credit_sent : credit_kept;
      credit_decide_copy <= emit ? credit_sent != 8'd0 : credit_kept != 8'd0;
      credit_scan_copy <= emit ? credit_sent != 8'd0 : credit_kept != 8'd0;
    end
  end

  // The sent record is registered in its parts, loaded in every cycle: the payload, the built header and
  // the decision's choice between them with the kind, line and drained bit that a payload record takes. The
  // choice is made after the registers, in the cycle in which link_out takes the record, so the late
  // decision loads a few flops and not 77 header bits. Bits that only a payload carries are cleared for a
  // built record. link_out takes link_data only with link_valid.
  localparam logic [255:0] PAYLOAD_ONLY = {7'd0, 3'b111, 38'd0, 16'hFFFF, 32'd0, {160{1'b1}}};

  logic [255:0] link_built;
  logic [255:0] link_payload;
  logic link_from_payload;
  logic [3:0] link_kind;
  logic link_line;
  logic link_marks_drained;
  logic link_drained;
  logic [255:0] link_record;

  always_ff @(posedge clk) begin
    link_built <= built_record;
    link_from_payload <= record_from_payload;
    link_kind <= record_kind;
    link_line <= x_line;
    link_marks_drained <= record_marks_drained;
    link_drained <= op_kind == OP_DRAINED;
  end

  always_ff @(posedge clk) begin
    link_payload <= payload;
  end

  always_comb begin
    link_record = link_built & ~PAYLOAD_ONLY;
    if (link_from_payload) begin
      link_record = link_payload;
      link_record[REC_KIND_HI:REC_KIND_LO] = link_kind;
      link_record[REC_LINE] = link_line;
      if (link_marks_drained)
        link_record[REC_DRAINED] = link_drained;
    end
  end

  assign link_data = link_record;

  // channel tables

  // The operation's overload count, silent bits and age are read in the decide stage, through a registered
  // one-hot copy of its channel. Read in the select stage, the late channel choice had to drive the 64-entry
  // selects of all four tables.
  logic table_write;
  logic [1:0] next_silent;
  logic age_clear;

  assign table_write = swept && op_kind != OP_NONE;

  // A decision's table write waits a cycle in a pending register, so that its late values load a few
  // flops instead of the 64 entries. Every read takes the pending write into account, and the entries
  // take it with the next age tick, so the tables read as if written at once.
  logic pending_overload_write;
  logic pending_silent_write;
  logic pending_passed_write;
  logic pending_age_clear;
  logic [5:0] pending_channel;
  logic [7:0] pending_overload;
  logic [1:0] pending_silent;
  logic [1:0] pending_passed;

  function automatic logic [7:0] overload_at(input logic [5:0] channel);
    return pending_overload_write && pending_channel == channel ? pending_overload : overload[channel];
  endfunction

  function automatic logic [1:0] silent_at(input logic [5:0] channel);
    return pending_silent_write && pending_channel == channel ? pending_silent : silent[channel];
  endfunction

  function automatic logic [1:0] passed_at(input logic [5:0] channel);
    return pending_passed_write && pending_channel == channel ? pending_passed : passed[channel];
  endfunction

  function automatic logic [1:0] age_at(input logic [5:0] channel);
    return pending_age_clear && pending_channel == channel ? 2'd0 : age[channel];
  endfunction

  // The tables are written through a copy of the operation's channel, so that their 64-entry decode does not
  // load op_channel, and read through a one-hot copy of it, one register for each entry: each drives only its
  // own entry's bits, where a binary select drove 256 leaves of the overload table's tree from one bit.
  // Synthesis keeps registers named *_copy, and the reset keeps the channel copy from being merged with
  // op_channel, which has none.
  logic [5:0] table_channel_copy;
  logic [63:0] table_entry_copy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      table_channel_copy <= 6'd0;
    else if (op_load)
      table_channel_copy <= select_channel;
  end

  for (genvar c = 0; c < 64; c++) begin : g_table_entry
    always_ff @(posedge clk) begin
      if (!rst_n)
        table_entry_copy[c] <= c == 0;
      else if (op_load)
        table_entry_copy[c] <= select_channel == 6'(c);
    end
  end

  logic [7:0] entry_overload;
  logic [1:0] entry_silent;
  logic [1:0] entry_passed;
  logic [1:0] entry_age;
  logic entry_pending;

  always_comb begin
    entry_overload = '0;
    entry_silent = '0;
    entry_passed = '0;
    entry_age = '0;
    for (int c = 0; c < 64; c++) begin
      entry_overload = entry_overload | ({8{table_entry_copy[c]}} & overload[c]);
      entry_silent = entry_silent | ({2{table_entry_copy[c]}} & silent[c]);
      entry_passed = entry_passed | ({2{table_entry_copy[c]}} & passed[c]);
      entry_age = entry_age | ({2{table_entry_copy[c]}} & age[c]);
    end
  end

  // Reads take the pending write (see above), so a decision sees what the decision before it wrote, on
  // its channel or in a replay of itself. The age is the one after the edge that loaded the operation,
  // since the entries take each tick at that edge; only an event uses it, and an event never replays.
  assign entry_pending = pending_channel == table_channel_copy;
  assign op_overload = pending_overload_write && entry_pending ? pending_overload : entry_overload;
  assign op_silent = pending_silent_write && entry_pending ? pending_silent : entry_silent;
  assign op_age_full = !(pending_age_clear && entry_pending) && entry_age == 2'd3;

  always_comb begin
    next_silent = op_silent;
    if (silent_clear)
      next_silent[x_line] = 1'b0;
    if (silent_set != 2'b00)
      next_silent = op_silent | silent_set;
  end

  // The passed bits of the new state are found for each candidate state and picked with the state's own
  // source; the issued bits added after the pick do not change them.
  function automatic logic [1:0] passed_of(input channel_state_t state);
    return state.sync ? {state.mark_b != 8'd0, state.mark_a != 8'd0} : 2'b00;
  endfunction

  logic [1:0] synced_passed;

  assign synced_passed = ({2{state_source[0]}} & passed_of(current))
                       | ({2{state_source[1]}} & passed_of(sync_state))
                       | ({2{state_source[2]}} & passed_of(step_state))
                       | ({2{state_source[3]}} & passed_of(drained_state))
                       | ({2{state_source[4]}} & passed_of(state_offset))
                       | ({2{state_source[5]}} & passed_of(hold_state))
                       | ({2{state_source[6]}} & passed_of(state_x))
                       | ({2{state_source[7]}} & passed_of(report_state))
                       | ({2{state_source[8]}} & passed_of(state_y))
                       | ({2{state_source[9]}} & passed_of(state_held));
  assign age_clear = synced_passed != (pending_passed_write && entry_pending ? pending_passed : entry_passed);

  // The next scanned channel is read a cycle ahead, with this cycle's table write and age tick applied,
  // so the event check that starts the select stage reads registers only.
  logic [5:0] ahead_channel;
  logic ahead_hit;
  logic [1:0] ahead_passed;
  logic [1:0] ahead_age;
  logic [1:0] ahead_age_next;

  assign ahead_channel = scan_channel + 6'd1;
  assign ahead_hit = table_write && table_channel_copy == ahead_channel;
  assign ahead_passed = passed_at(ahead_channel);
  assign ahead_age = age_at(ahead_channel);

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
        scan_overload_set <= overload_at(ahead_channel) != 8'd0;
      if (ahead_hit && (silent_clear || silent_set != 2'b00))
        scan_silent <= next_silent;
      else
        scan_silent <= silent_at(ahead_channel);
      if (ahead_hit && write)
        scan_passed <= synced_passed;
      else
        scan_passed <= ahead_passed;
      scan_age_full <= ahead_age_next == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_overload_write <= 1'b0;
      pending_silent_write <= 1'b0;
      pending_passed_write <= 1'b0;
      pending_age_clear <= 1'b0;
    end else begin
      pending_overload_write <= table_write && overload_write;
      pending_silent_write <= table_write && (silent_clear || silent_set != 2'b00);
      pending_passed_write <= table_write && write;
      pending_age_clear <= table_write && write && age_clear;
    end
  end

  always_ff @(posedge clk) begin
    pending_channel <= table_channel_copy;
    pending_overload <= next_overload;
    pending_silent <= next_silent;
    pending_passed <= synced_passed;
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
        overload[c] <= overload_at(6'(c));
        silent[c] <= silent_at(6'(c));
        passed[c] <= passed_at(6'(c));
        if (tick && (passed_at(6'(c)) == 2'b01 || passed_at(6'(c)) == 2'b10) && age_at(6'(c)) != 2'd3)
          age[c] <= age_at(6'(c)) + 2'd1;
        else
          age[c] <= age_at(6'(c));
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
      frame_overload <= 2'b00;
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
        frame_overload[frame_x] <= 1'b0;
        frame_beyond[frame_x] <= record_beyond;
      end else if (record_beyond && frame_active[frame_x] && frame_channel[frame_x] == op_channel) begin
        frame_beyond[frame_x] <= 1'b1;
      end
      if (frame_commit && (frame_open || (frame_active[frame_x] && frame_channel[frame_x] == op_channel))) begin
        frame_committed[frame_x] <= 1'b1;
        if (frame_open || !frame_committed[frame_x])
          frame_low[frame_x] <= op_seq;
        frame_high[frame_x] <= op_seq;
        if (!current_control.sync)
          frame_synced[frame_x] <= 1'b1;
        // an overload gap that left after an earlier commit of the frame now lies inside its range
        if (!frame_open && frame_overload[frame_x])
          frame_gapped[frame_x] <= 1'b1;
      end
      for (int l = 0; l < 2; l++) begin
        if (frame_active[l] && frame_channel[l] == op_channel) begin
          if (scan_gap && frame_beyond[l] && (l == 0 ? current_control.mark_a : current_control.mark_b) != 8'd0) begin
            if (!frame_saved_valid[l]) begin
              frame_saved_valid[l] <= 1'b1;
              frame_saved[l] <= current.expected;
            end
          end else if (other_output || overload_write || (emit && l != int'(x_line))) begin
            frame_saved_valid[l] <= 1'b0;
            frame_synced[l] <= 1'b0;
            // a gap whose saved number is cleared can no longer be undone by the frame's failure
            if (scan_gap || (frame_saved_valid[l] && !(frame_open && l == int'(frame_x))))
              frame_gapped[l] <= 1'b1;
            if (overload_gap && frame_committed[l])
              frame_overload[l] <= 1'b1;
          end
        end
      end
      if (frame_close) begin
        frame_active[frame_x] <= 1'b0;
        frame_committed[frame_x] <= 1'b0;
        frame_saved_valid[frame_x] <= 1'b0;
        frame_synced[frame_x] <= 1'b0;
        frame_gapped[frame_x] <= 1'b0;
        frame_overload[frame_x] <= 1'b0;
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
        frame_overload[frame_x] <= 1'b0;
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
      // A repeated decision sends only the channel's overload gap. Its numbers lie below every later commit and
      // above every earlier one, so they fall inside a frame's range only when the frame commits again after it.
      for (int l = 0; l < 2; l++) begin
        if (frame_active[l] && frame_channel[l] == op_channel) begin
          frame_saved_valid[l] <= 1'b0;
          frame_synced[l] <= 1'b0;
          if (frame_saved_valid[l])
            frame_gapped[l] <= 1'b1;
          if (frame_committed[l])
            frame_overload[l] <= 1'b1;
        end
      end
    end
  end

endmodule
