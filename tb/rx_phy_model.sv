module rx_phy (
  input  logic [3:0] rx_p,
  input  logic [3:0] rx_n,
  input  logic refclk_p,
  input  logic refclk_n,
  input  logic rst_n,
  input  logic [3:0] lane_en,
  output logic [3:0] rx_clk,
  output logic [3:0] rx_valid,
  output logic [3:0] rx_sof,
  output logic [3:0] rx_eof,
  output logic [11:0] rx_bytes,
  output logic [3:0] rx_err,
  output logic [255:0] rx_data,
  output logic [3:0] lock
);

  timeunit 1ns;
  timeprecision 1ps;

  import phy_bench_pkg::*;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic clock = 1'b0;
    logic valid = 1'b0;
    logic sof = 1'b0;
    logic eof = 1'b0;
    logic [2:0] bytes = 3'd0;
    logic err = 1'b0;
    logic [63:0] data = 64'd0;
    logic locked = 1'b0;

    assign rx_clk[n] = clock;
    assign rx_valid[n] = valid;
    assign rx_sof[n] = sof;
    assign rx_eof[n] = eof;
    assign rx_bytes[3 * n + 2:3 * n] = bytes;
    assign rx_err[n] = err;
    assign rx_data[64 * n + 63:64 * n] = data;
    assign lock[n] = locked & rst_n;

    // receive clock from the lane pll, never stopped
    initial begin
      #1ps;
      #(rx_phase_ps[n] * 1ps);
      forever begin
        clock = 1'b1;
        #((rx_period_ps / 2) * 1ps);
        clock = 1'b0;
        #((rx_period_ps - rx_period_ps / 2) * 1ps);
      end
    end

    // word sender
    initial begin
      phy_frame frame;
      int position;
      int word_index;
      int idle_count;
      int lock_count;
      logic [63:0] word;
      int remaining;
      frame = null;
      position = 0;
      word_index = 0;
      idle_count = 0;
      lock_count = 0;

      forever begin
        @(posedge clock);
        #(launch_delay_ps * 1ps);
        valid = 1'b0;
        sof = 1'b0;
        eof = 1'b0;
        bytes = 3'd0;
        err = 1'b0;

        // reset, loss of lock and a serial pair that is not driven differentially cut the frame in progress
        if (!rst_n || lock_down[n] || (rx_p[n] ^ rx_n[n]) !== 1'b1 || (refclk_p ^ refclk_n) !== 1'b1) begin
          locked = 1'b0;
          lock_count = 0;
          if (frame != null) begin
            frame.state = FRAME_CUT;
            frame.end_time = $realtime;
            frames_cut[n]++;
            frame = null;
          end
          in_frame[n] = 1'b0;
          lane_locked[n] = 1'b0;
          continue;
        end

        if (!locked) begin
          lock_count++;
          locked = (lock_count > lock_delay_cycles);
          lane_locked[n] = locked;
          if (!locked)
            continue;
        end

        if (frame == null) begin
          if (lane_hold[n] || lane_queue[n].size() == 0)
            continue;
          frame = lane_queue[n].pop_front();

          // a disabled lane receives nothing
          if (!lane_en[n]) begin
            frame.state = FRAME_DISCARDED;
            frames_discarded[n]++;
            frame = null;
            continue;
          end
          idle_count = frame.idle_before;
          position = 0;
          word_index = 0;
        end

        if (idle_count > 0) begin
          idle_count--;
          continue;
        end

        if (position == 0) begin
          frame.state = FRAME_SENDING;
          frame.start_time = $realtime;
          in_frame[n] = 1'b1;
        end

        word = 64'd0;
        remaining = frame.bytes.size() - position;
        for (int b = 0; b < 8; b++)
          if (b < remaining)
            word[8 * b +: 8] = frame.bytes[position + b];
        valid = 1'b1;
        sof = (position == 0);
        eof = (remaining <= 8);
        bytes = eof ? 3'(remaining) : 3'd0;
        err = (word_index == frame.error_word);
        data = word;
        words_sent[n]++;
        position += 8;
        word_index++;

        if (eof) begin
          frame.state = FRAME_SENT;
          frame.end_time = $realtime;
          frames_sent[n]++;
          in_frame[n] = 1'b0;
          frame = null;
        end
      end
    end
  end

endmodule
