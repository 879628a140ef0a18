module decoder_frame_close (
  input  logic clk_core,
  input  logic rst_n,

  input  logic header_result,
  input  logic header_ok,
  input  logic header_dropped,
  input  logic [5:0] channel,
  input  logic end_valid,
  input  logic end_length_ok,
  input  logic end_error,
  input  logic fcs_done,
  input  logic fcs_ok,

  input  logic walk_finished,
  input  logic [31:0] next_number,
  input  logic [31:0] first_number,
  input  logic [11:0] record_count,
  input  logic split_save,
  input  logic [6:0] split_received,
  input  logic [6:0] split_length,
  input  logic [7:0] split_type,
  input  logic [191:0] split_fields,

  input  logic [255:0] context_image,
  input  logic writeback_space,

  output logic writeback_valid,
  output logic [5:0] writeback_channel,
  output logic [255:0] writeback_image,
  output logic writeback_full,

  output logic report_valid,
  output logic report_ok,
  output logic [5:0] report_channel,
  output logic [31:0] report_first,
  output logic [11:0] report_count,

  output logic frame_reported,
  output logic frame_failed,
  output logic header_error_frame
);

  logic have_header;
  logic have_fcs;
  logic have_walk;
  logic kept_header_ok;
  logic kept_dropped;
  logic [5:0] kept_channel;
  logic kept_length_ok;
  logic kept_error;
  logic kept_fcs_ok;
  logic ready;
  logic close;
  logic frame_ok;
  logic save;
  logic [191:0] saved_fields;

  // Wait for header, fcs and walk of the frame. All three are in by the next frame's context read and that
  // frame's own results come later, so one set of registers holds them. The waiting word beside the write-back
  // entry, the short read of a frame that ends before word 6 and the one-word write of a short split keep a
  // close that waits for the write-back within that bound, and the assertions below check it.
  assign ready = have_header & have_fcs & have_walk;
  assign close = ready & ~(kept_header_ok & ~writeback_space);
  assign frame_ok = kept_fcs_ok & kept_length_ok & ~kept_error;
  assign save = frame_ok & split_save;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      have_header <= 1'b0;
      have_fcs <= 1'b0;
      have_walk <= 1'b0;
    end else if (close) begin
      // a result of the next frame can arrive in the closing cycle
      have_header <= header_result;
      have_fcs <= fcs_done;
      have_walk <= walk_finished;
    end else begin
      if (header_result) begin
        have_header <= 1'b1;
      end
      if (fcs_done) begin
        have_fcs <= 1'b1;
      end
      if (walk_finished) begin
        have_walk <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (header_result) begin
      kept_header_ok <= header_ok;
      kept_dropped <= header_dropped;
      kept_channel <= channel;
    end

    if (end_valid) begin
      kept_length_ok <= end_length_ok;
      kept_error <= end_error;
    end

    if (fcs_done) begin
      kept_fcs_ok <= fcs_ok;
    end
  end

  // context after the frame
  assign saved_fields = (split_received >= 7'd3) ? split_fields : 192'd0;

  always_comb begin
    writeback_image = context_image;
    writeback_image[34] = save;
    if (frame_ok) begin
      writeback_image[31:0] = next_number - 32'd1;
      writeback_image[32] = 1'b1;
      writeback_image[41:35] = split_received;
      writeback_image[48:42] = (split_received >= 7'd2) ? split_length : 7'd0;
      writeback_image[56:49] = (split_received >= 7'd3) ? split_type : 8'd0;
      writeback_image[248:57] = saved_fields;
      writeback_image[255:249] = 7'd0;
    end
  end

  assign writeback_valid = close & kept_header_ok;
  assign writeback_channel = kept_channel;
  // a split of fewer than 3 bytes has no field bytes, so context word 0 alone is written
  assign writeback_full = save & (split_received >= 7'd3);

  // report and counters
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      frame_reported <= 1'b0;
      frame_failed <= 1'b0;
      header_error_frame <= 1'b0;
    end else begin
      report_valid <= close & kept_header_ok;
      frame_reported <= close & kept_header_ok;
      frame_failed <= close & kept_header_ok & ~frame_ok;
      header_error_frame <= close & ~kept_header_ok & ~kept_dropped;
    end
  end

  always_ff @(posedge clk_core) begin
    if (close) begin
      report_ok <= frame_ok;
      report_channel <= kept_channel;
      report_first <= first_number;
      report_count <= record_count;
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
      assert (!(header_result && have_header && !close))
        else $error("%m: header result of a frame while the previous frame is open");
      assert (!(fcs_done && have_fcs && !close))
        else $error("%m: fcs result of a frame while the previous frame is open");
      assert (!(walk_finished && have_walk && !close))
        else $error("%m: walk result of a frame while the previous frame is open");
    end
  end
`endif

endmodule
