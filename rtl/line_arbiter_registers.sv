module line_arbiter_registers (
  input  logic clk,
  input  logic rst_n,

  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [9:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_rvalid,
  output logic [31:0] cfg_rdata,

  input  logic [1:0] lock,
  input  logic [1:0] frame_seen,
  input  logic [7:0] event_count,
  output logic [1:0] line_up,
  output logic [1:0] line_down_scan,
  output logic [31:0] channel_wait
);

  logic [1:0] line_enable;
  logic [31:0] line_timeout;
  logic [31:0] quiet [2];
  logic [31:0] counter [8];

  // line state

  // The decision's channel scan reads the lines' state from an inverted copy of its own, so that line_up's
  // wire does not reach across to it. Loaded from the inverse, synthesis keeps it apart from line_up.
  logic [1:0] line_down_scan_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet[0] <= '0;
      quiet[1] <= '0;
      line_up <= 2'b00;
      line_down_scan_copy <= 2'b11;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (frame_seen[l])
          quiet[l] <= '0;
        else if (quiet[l] != 32'hFFFF_FFFF)
          quiet[l] <= quiet[l] + 32'd1;
        line_up[l] <= line_enable[l] && lock[l] && quiet[l] < line_timeout;
        line_down_scan_copy[l] <= !(line_enable[l] && lock[l] && quiet[l] < line_timeout);
      end
    end
  end

  assign line_down_scan = line_down_scan_copy;

  // event counters

  // An event is added a cycle later from a register, to keep the decision's late event bits off the
  // increment. A read adds the registered event, so it returns the same count as an immediate add.
  logic [7:0] event_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= '0;
      for (int i = 0; i < 8; i++)
        counter[i] <= '0;
    end else begin
      event_seen <= event_count;
      for (int i = 0; i < 8; i++)
        if (event_seen[i])
          counter[i] <= counter[i] + 32'd1;
    end
  end

  // configuration bus

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_enable <= 2'b11;
      line_timeout <= 32'd65536;
      channel_wait <= 32'd4096;
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= cfg_valid;
      cfg_rdata <= '0;
      if (cfg_valid && cfg_write) begin
        case (cfg_addr)
          10'd0: line_enable <= cfg_wdata[1:0];
          10'd1: line_timeout <= cfg_wdata;
          10'd2: channel_wait <= cfg_wdata;
          default: begin
          end
        endcase
      end
      if (cfg_valid && !cfg_write) begin
        case (cfg_addr)
          10'd0: cfg_rdata <= {30'd0, line_enable};
          10'd1: cfg_rdata <= line_timeout;
          10'd2: cfg_rdata <= channel_wait;
          10'd3: cfg_rdata <= {30'd0, line_up};
          10'd4, 10'd5, 10'd6, 10'd7, 10'd8, 10'd9, 10'd10, 10'd11:
            cfg_rdata <= counter[3'(cfg_addr - 10'd4)] + {31'd0, event_seen[3'(cfg_addr - 10'd4)]};
          default: cfg_rdata <= '0;
        endcase
      end
    end
  end

`ifndef SYNTHESIS
  // checked once the unit has seen its reset, since the registers start random in a two-state run
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen)
      assert (line_down_scan_copy == ~line_up)
        else $error("%m: line_down_scan_copy differs from the inverse of line_up");
  end
`endif

endmodule
