// lane words from files, so that Icarus can run without the bench's class-based phy model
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

  localparam int WORDS = 4096;
  localparam int LOCK_CYCLES = 16;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic clock;
    logic [70:0] word;
    logic locked;
    logic [70:0] words [0:WORDS-1];
    integer position;
    integer lock_count;
    logic skipping;
    string path;

    assign rx_clk[n] = clock;
    assign rx_valid[n] = word[70];
    assign rx_sof[n] = word[69];
    assign rx_eof[n] = word[68];
    assign rx_bytes[3 * n + 2:3 * n] = word[67:65];
    assign rx_err[n] = word[64];
    assign rx_data[64 * n + 63:64 * n] = word[63:0];
    assign lock[n] = locked & rst_n;

    initial begin
      for (int i = 0; i < WORDS; i++)
        words[i] = '0;
      if (!$value$plusargs("traffic=%s", path)) begin
        $display("XPROP MISS no +traffic folder for the phy lanes");
        $finish;
      end
      $readmemh($sformatf("%s/lane%0d.hex", path, n), words);
    end

    // lane clocks run from the start, so the pll counts as locked at time 0
    initial begin
      clock = 1'b0;
      #(0.1 + 0.37 * n);
      forever begin
        clock = 1'b1;
        #1.241;
        clock = 1'b0;
        #1.241;
      end
    end

    initial begin
      word = '0;
      locked = 1'b0;
      position = 0;
      lock_count = 0;
      skipping = 1'b0;
      forever begin
        @(posedge clock);
        #0.1;
        word = '0;

        // a reset cuts the frame in flight, and the lane resumes at the next frame start
        if (!rst_n) begin
          locked = 1'b0;
          lock_count = 0;
          skipping = 1'b1;
        end else if (!locked) begin
          lock_count = lock_count + 1;
          locked = lock_count > LOCK_CYCLES;
        end else if (position < WORDS) begin
          if (words[position][69])
            skipping = !lane_en[n];
          if (!skipping)
            word = words[position];
          if (words[position][68])
            skipping = 1'b0;
          position = position + 1;
        end
      end
    end
  end

endmodule
