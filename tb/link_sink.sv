module link_sink (
  input  logic clk,
  input  longint cycle,
  input  logic valid,
  input  logic [255:0] data,
  input  logic ready,
  output logic credit
);

  timeunit 1ns;
  timeprecision 1ps;

  import record_check_pkg::*;

  link_checker scoreboard;
  int port;

  // credit policy
  int target = 32;
  bit withhold;
  bit pulse_in_reset;

  int outstanding;
  longint granted;
  longint used;
  longint ready_rise_cycle = -1;
  longint ready_fall_cycle = -1;
  bit ready_seen;
  bit capture = 1'b1;

  // outputs are judged once the first reset has reached the link registers
  bit armed;

  initial credit = 1'b0;

  always @(posedge clk) begin
    if (armed) begin
      if (ready !== ready_seen) begin
        if (ready === 1'b1)
          ready_rise_cycle <= cycle;
        else
          ready_fall_cycle <= cycle;
        ready_seen <= (ready === 1'b1);
      end

      if (ready !== 1'b1) begin
        outstanding = 0;
      end else if (credit === 1'b1) begin
        if (outstanding < 255)
          outstanding++;
        granted++;
      end

      if (valid === 1'b1) begin
        used++;
        if (ready !== 1'b1)
          miss($sformatf("rec%0d_valid while rec%0d_ready is low", port, port));
        else if (outstanding == 0)
          miss($sformatf("rec%0d record without a credit in hand", port));
        else
          outstanding--;
        if (capture && scoreboard != null)
          scoreboard.take(cycle, data);
      end else if (valid !== 1'b0) begin
        miss($sformatf("rec%0d_valid is %b", port, valid));
      end
    end

    if (armed && ready === 1'b1)
      credit <= !withhold && outstanding < target;
    else
      credit <= armed && pulse_in_reset;
  end

endmodule
