module decoder_pending_buffer #(
  parameter int QUEUE_DEPTH = 4,
  parameter int REPORT_DEPTH = 4
) (
  input  logic clk_core,
  input  logic rst_n,

  input  logic reserve,
  output logic queue_space,
  input  logic record_valid,
  input  logic [255:0] record_data,

  input  logic ready,
  input  logic drain_valid,
  input  logic [255:0] drain_data,
  input  logic free_valid,
  input  logic [1:0] free_tag,
  output logic [255:0] held_record,

  input  logic report_reserve,
  output logic report_space,
  input  logic report_valid,
  input  logic report_ok,
  input  logic [5:0] report_channel,
  input  logic [31:0] report_first,
  input  logic [11:0] report_count,

  output logic rec_valid,
  output logic [255:0] rec_data,
  output logic [1:0] rec_tag,
  output logic rec_drained,
  output logic rec_frame_valid,
  output logic rec_frame_ok,
  output logic [5:0] rec_frame_channel,
  output logic [31:0] rec_frame_first,
  output logic [11:0] rec_frame_count,

  output logic record_sent
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int REPORT_BITS = $clog2(REPORT_DEPTH);
  localparam int REPORT_COUNT_BITS = $clog2(REPORT_DEPTH + 1);

  logic [255:0] queue_data [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] filled;
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] reserved_after_pop;

  logic [255:0] pending_data [4];
  logic [3:0] pending_taken;
  logic free_exists;
  logic [1:0] free_entry;
  logic pop;

  logic report_entry_valid [REPORT_DEPTH];
  logic report_entry_ok [REPORT_DEPTH];
  logic [5:0] report_entry_channel [REPORT_DEPTH];
  logic [31:0] report_entry_first [REPORT_DEPTH];
  logic [11:0] report_entry_count [REPORT_DEPTH];
  logic [COUNT_BITS-1:0] report_entry_ahead [REPORT_DEPTH];
  logic [REPORT_BITS-1:0] report_head;
  logic [REPORT_BITS-1:0] report_tail;
  logic [REPORT_BITS-1:0] report_second;
  logic [REPORT_COUNT_BITS-1:0] reports_reserved;
  logic report_fire;
  logic report_second_ready;

  // output queue, slots reserved at the notice
  assign queue_space = reserved < COUNT_BITS'(QUEUE_DEPTH);
  assign reserved_after_pop = reserved - COUNT_BITS'(pop);

  always_comb begin
    free_exists = 1'b0;
    free_entry = 2'd0;
    for (int t = 3; t >= 0; t--) begin
      if (!pending_taken[t]) begin
        free_exists = 1'b1;
        free_entry = 2'(t);
      end
    end
  end

  // A record waits while a second report has no record ahead of it: the head report leaves this cycle and the
  // second one in a later cycle, and both belong before every queued record.
  assign pop = ~drain_valid & (filled != '0) & ready & free_exists & ~report_second_ready;
  assign record_sent = pop;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      filled <= '0;
      reserved <= '0;
    end else begin
      if (record_valid) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
      filled <= filled + COUNT_BITS'(record_valid) - COUNT_BITS'(pop);
      reserved <= reserved_after_pop + COUNT_BITS'(reserve);
    end
  end

  always_ff @(posedge clk_core) begin
    if (record_valid) begin
      queue_data[write_pointer] <= record_data;
    end
  end

  // pending entries
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pending_taken <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (pop && free_entry == 2'(t)) begin
          pending_taken[t] <= 1'b1;
        end else if (free_valid && free_tag == 2'(t)) begin
          pending_taken[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (pop) begin
      pending_data[free_entry] <= queue_data[read_pointer];
    end
  end

  assign held_record = pending_data[free_tag];

  // record output, drained records first
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_drained <= 1'b0;
    end else begin
      rec_valid <= drain_valid | pop;
      rec_drained <= drain_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (drain_valid) begin
      rec_data <= drain_data;
      rec_tag <= 2'd0;
    end else if (pop) begin
      rec_data <= queue_data[read_pointer];
      rec_tag <= free_entry;
    end
  end

  // A frame holds a report entry from its header checks until its report is at the pins, so a report always
  // finds its entry free. A frame that passes while every entry is held is dropped by the parser.
  assign report_space = reports_reserved != REPORT_COUNT_BITS'(REPORT_DEPTH);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reports_reserved <= '0;
    end else begin
      reports_reserved <= reports_reserved + REPORT_COUNT_BITS'(report_reserve) - REPORT_COUNT_BITS'(report_fire);
    end
  end

  // frame reports follow the last record of their frame
  assign report_second = report_head + REPORT_BITS'(1);
  assign report_fire = report_entry_valid[report_head] & (report_entry_ahead[report_head] == '0);
  assign report_second_ready = report_entry_valid[report_second] & (report_entry_ahead[report_second] == '0);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      report_head <= '0;
      report_tail <= '0;
      rec_frame_valid <= 1'b0;
      for (int r = 0; r < REPORT_DEPTH; r++) begin
        report_entry_valid[r] <= 1'b0;
      end
    end else begin
      rec_frame_valid <= report_fire;
      if (report_fire) begin
        report_entry_valid[report_head] <= 1'b0;
        report_head <= report_second;
      end
      if (report_valid) begin
        report_entry_valid[report_tail] <= 1'b1;
        report_tail <= report_tail + REPORT_BITS'(1);
      end
    end
  end

  // A report is made before the next frame reserves a queue slot, so every reserved slot is ahead of it.
  always_ff @(posedge clk_core) begin
    for (int r = 0; r < REPORT_DEPTH; r++) begin
      if (report_valid && report_tail == REPORT_BITS'(r)) begin
        report_entry_ok[r] <= report_ok;
        report_entry_channel[r] <= report_channel;
        report_entry_first[r] <= report_first;
        report_entry_count[r] <= report_count;
        report_entry_ahead[r] <= reserved_after_pop;
      end else if (pop && report_entry_ahead[r] != '0) begin
        report_entry_ahead[r] <= report_entry_ahead[r] - COUNT_BITS'(1);
      end
    end

    if (report_fire) begin
      rec_frame_ok <= report_entry_ok[report_head];
      rec_frame_channel <= report_entry_channel[report_head];
      rec_frame_first <= report_entry_first[report_head];
      rec_frame_count <= report_entry_count[report_head];
    end
  end

`ifndef SYNTHESIS
  // checked only once the unit has seen its reset, since the registers start random in a gate-level run
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (rst_n && reset_seen) begin
      assert (!(report_reserve && !report_space))
        else $error("%m: report entry reserved beyond the %0d entries", REPORT_DEPTH);
      assert (!(report_valid && report_entry_valid[report_tail]))
        else $error("%m: frame report into a taken report entry");
      assert (!(report_valid && reserve))
        else $error("%m: frame report beside a queue slot of the next frame");
    end
  end
`endif

endmodule
