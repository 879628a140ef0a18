module line_arbiter_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,

  input  logic rec_valid,
  input  logic rec_drained,
  input  logic [1:0] rec_tag,
  input  logic [5:0] rec_channel,
  input  logic [31:0] rec_seq,
  input  logic frame_valid,
  input  logic frame_ok,
  input  logic [5:0] frame_channel,
  input  logic [31:0] frame_first,
  input  logic [11:0] frame_count,
  output logic rec_ready,

  output logic live_valid,
  output logic [1:0] live_tag,
  output logic [5:0] live_channel,
  output logic [31:0] live_seq,
  input  logic live_take,

  output logic report_valid,
  output logic report_ok,
  output logic [5:0] report_channel,
  output logic [31:0] report_first,
  output logic [11:0] report_count,
  input  logic report_take
);

  localparam int DEPTH = 4;

  logic live_arrival;
  logic queue_push;
  logic queue_pop;
  logic [39:0] queue_head;
  logic queue_not_empty;
  logic [2:0] queue_count;
  logic [2:0] records_ahead;
  logic ready_delayed;
  logic ready_delayed_twice;
  logic [3:0] promised;
  logic report_arrival;

  assign live_arrival = rec_valid && !rec_drained;

  // A report of count 0 is complete when it arrives. Its frame sent no live record, so when it would be
  // decided every earlier report has closed the line's frame and its decision changes nothing. It takes no
  // entry, and reports of frames without records cannot fill the entries however long a decision waits.
  assign report_arrival = frame_valid && frame_count != 12'd0;

  // A direct take bypasses the queue only while it is empty. A report comes at the earliest in the cycle
  // after its frame's last record, so a record beside a report that takes an entry belongs to a later
  // frame and waits with the queued records until the report is taken.
  assign live_valid = !report_valid && (queue_not_empty || (live_arrival && !report_arrival));
  assign live_tag = queue_not_empty ? queue_head[39:38] : rec_tag;
  assign live_channel = queue_not_empty ? queue_head[37:32] : rec_channel;
  assign live_seq = queue_not_empty ? queue_head[31:0] : rec_seq;
  assign queue_pop = live_take && queue_not_empty;

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= '0;
    else if (queue_push && !queue_pop)
      queue_count <= queue_count + 3'd1;
    else if (queue_pop && !queue_push)
      queue_count <= queue_count - 3'd1;
  end
  assign queue_push = live_arrival && !(live_take && !queue_not_empty);

  // headers only, the payload waits in the live store under its tag
  line_arbiter_fifo #(.WIDTH(40), .DEPTH(DEPTH)) u_records (
    .clk(clk),
    .rst_n(rst_n),
    .push(queue_push),
    .push_data({rec_tag, rec_channel, rec_seq}),
    .pop(queue_pop),
    .head(queue_head),
    .not_empty(queue_not_empty),
    .fill()
  );

  // rec_ready covers the records already allowed onto the wires
  assign promised = {1'b0, queue_count} + {3'd0, live_arrival} + {3'd0, ready_delayed} + {3'd0, ready_delayed_twice} + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_ready <= 1'b0;
      ready_delayed <= 1'b0;
      ready_delayed_twice <= 1'b0;
    end else begin
      rec_ready <= enable && promised <= 4'(DEPTH);
      ready_delayed <= rec_ready;
      ready_delayed_twice <= ready_delayed;
    end
  end

  // Frame reports wait behind the records that arrived before them. A report of count 1 or more follows a
  // live record of its own frame, which arrived after the report before it. Live records behind the oldest
  // report are not taken while it waits, and rec_ready keeps the queued records to four, so one entry
  // for the oldest report and one for each of four queued records are kept.
  localparam int REPORTS = 5;

  logic [REPORTS-1:0] report_pending;
  logic [2:0] report_ahead [REPORTS];
  logic [49:0] report_fields [REPORTS];
  logic report_ok_bits [REPORTS];
  logic [2:0] report_write;
  logic [2:0] report_read;

  function automatic logic [2:0] report_next(input logic [2:0] index);
    return index == 3'(REPORTS - 1) ? 3'd0 : index + 3'd1;
  endfunction

  assign records_ahead = queue_count - {2'd0, live_take && queue_not_empty};

  // The head report's readiness is a register of its own, since it opens or closes the line's live records
  // and heads the register file's read address, which has half a cycle. Its next value is made beside the
  // entries for each pair of take values, and the takes, which come late from the decision, pick one at the
  // end. It equals report_pending[report_read] && report_ahead[report_read] == 0 in every cycle.
  logic report_ready;
  logic [3:0] ready_after;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic took_report;
      logic took_live;
      logic [2:0] head;
      logic head_written;
      logic [2:0] head_ahead;
      took_report = t[1];
      took_live = t[0];
      head = took_report ? report_next(report_read) : report_read;
      head_written = report_arrival && report_write == head;
      if (head_written)
        head_ahead = queue_count - {2'd0, took_live && queue_not_empty};
      else if (report_pending[head] && took_live && report_ahead[head] != 3'd0)
        head_ahead = report_ahead[head] - 3'd1;
      else
        head_ahead = report_ahead[head];
      ready_after[t] = (report_pending[head] || head_written) && head_ahead == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      report_ready <= 1'b0;
    else
      report_ready <= ready_after[{report_take, live_take}];
  end

  assign report_valid = report_ready;
  assign report_ok = report_ok_bits[report_read];
  assign report_channel = report_fields[report_read][49:44];
  assign report_first = report_fields[report_read][43:12];
  assign report_count = report_fields[report_read][11:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_pending <= '0;
      report_write <= 3'd0;
      report_read <= 3'd0;
      for (int i = 0; i < REPORTS; i++)
        report_ahead[i] <= 3'd0;
    end else begin
      for (int i = 0; i < REPORTS; i++) begin
        if (report_pending[i] && live_take && report_ahead[i] != 3'd0)
          report_ahead[i] <= report_ahead[i] - 3'd1;
      end
      if (report_take) begin
        report_pending[report_read] <= 1'b0;
        report_read <= report_next(report_read);
      end
      if (report_arrival) begin
        report_pending[report_write] <= 1'b1;
        report_ahead[report_write] <= records_ahead;
        report_write <= report_next(report_write);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (report_arrival) begin
      report_ok_bits[report_write] <= frame_ok;
      report_fields[report_write] <= {frame_channel, frame_first, frame_count};
    end
  end

`ifndef SYNTHESIS
  // checked only once the unit has seen its reset, since the registers start random in a gate-level run
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen)
      assert (!(report_arrival && report_pending[report_write] && !(report_take && report_read == report_write)))
        else $error("%m: frame report into a full set of %0d report entries", REPORTS);
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen)
      assert (report_ready == (report_pending[report_read] && report_ahead[report_read] == 3'd0))
        else $error("%m: report_ready differs from the head entry");
  end
`endif

endmodule
