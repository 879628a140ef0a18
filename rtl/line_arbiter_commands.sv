module line_arbiter_commands
  import walhalla_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] verdict_valid,
  input  logic [1:0] verdict_op,
  input  logic [1:0] verdict_tag,
  input  logic [7:0] verdict_address,

  input  logic run_valid,
  input  logic [5:0] run_channel,
  input  logic [1:0] run_base,
  input  logic [4:0] run_mask,
  input  logic [4:0] run_line_b,
  input  logic early_valid,
  input  logic early_line,
  input  logic [7:0] early_address,
  input  logic [3:0] drained_fill,

  output logic [1:0] win_valid,
  output logic [1:0] win_op [2],
  output logic [1:0] win_tag [2],
  output logic [7:0] win_address [2]
);

  // verdicts, one queue per decoder

  logic [11:0] verdict_head [2];
  logic [1:0] verdict_not_empty;
  logic [1:0] verdict_pop;

  for (genvar l = 0; l < 2; l++) begin : g_verdicts
    line_arbiter_fifo #(.WIDTH(12), .DEPTH(4)) u_verdicts (
      .clk(clk),
      .rst_n(rst_n),
      .push(verdict_valid[l]),
      .push_data({verdict_op, verdict_tag, verdict_address}),
      .pop(verdict_pop[l]),
      .head(verdict_head[l]),
      .not_empty(verdict_not_empty[l]),
      .fill()
    );
  end

  // queued hold verdicts, by slot
  logic [3:0] verdict_held [2];
  logic [7:0] verdict_slot [2][4];
  logic [1:0] verdict_write [2];
  logic [1:0] verdict_read [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 2; l++) begin
        verdict_held[l] <= '0;
        verdict_write[l] <= '0;
        verdict_read[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (verdict_pop[l]) begin
          verdict_held[l][verdict_read[l]] <= 1'b0;
          verdict_read[l] <= verdict_read[l] + 2'd1;
        end
        if (verdict_valid[l]) begin
          verdict_held[l][verdict_write[l]] <= verdict_op == WIN_HOLD;
          verdict_write[l] <= verdict_write[l] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++)
      if (verdict_valid[l])
        verdict_slot[l][verdict_write[l]] <= verdict_address;
  end

  // drain runs, expanded one command per cycle

  logic [17:0] run_head;
  logic run_not_empty;
  logic run_pop;
  logic [4:0] run_left;
  logic run_started;
  logic [4:0] run_pending;
  logic [2:0] run_offset;
  logic drain_valid;
  logic drain_line;
  logic [7:0] drain_address;

  // the first drain of a notice run skips an empty run queue
  logic drain_room;
  logic early_blocked;
  logic early_drain;
  logic [4:0] push_mask;

  always_comb begin
    early_blocked = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (verdict_held[early_line][i] && verdict_slot[early_line][i] == early_address)
        early_blocked = 1'b1;
    end
  end

  assign early_drain = early_valid && !run_not_empty && !early_blocked && drain_room;
  assign push_mask = early_drain ? run_mask & 5'b11101 : run_mask;

  line_arbiter_fifo #(.WIDTH(18), .DEPTH(4)) u_runs (
    .clk(clk),
    .rst_n(rst_n),
    .push(run_valid && push_mask != 5'd0),
    .push_data({run_channel, run_base, push_mask, run_line_b}),
    .pop(run_pop),
    .head(run_head),
    .not_empty(run_not_empty),
    .fill()
  );

  assign run_pending = run_started ? run_left : run_head[9:5];

  always_comb begin
    run_offset = 3'd0;
    for (int j = 4; j >= 0; j--) begin
      if (run_pending[j])
        run_offset = 3'(j);
    end
  end

  // a drain never overtakes the hold verdict that fills its slot
  logic drain_blocked;

  always_comb begin
    drain_blocked = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (verdict_held[drain_line][i] && verdict_slot[drain_line][i] == drain_address)
        drain_blocked = 1'b1;
    end
  end

  logic drain_ready;

  assign drain_ready = run_not_empty && run_pending != 5'd0 && !drain_blocked;
  assign drain_valid = drain_ready && drain_room;
  assign drain_line = run_head[5'(run_offset)];
  assign drain_address = {run_head[17:12], run_head[11:10] + run_offset[1:0]};
  assign run_pop = drain_valid && (run_pending & ~(5'd1 << run_offset)) == 5'd0;

  // Drained records come back seven cycles after their command leaves this stage, and a decision that
  // waits for a credit takes none of them, so they all land in the drained queue of eight. A drain is sent
  // only while the commands of the last seven cycles and the queued records leave room for it.
  logic [6:0] drain_flight;
  logic [3:0] drain_load;

  always_comb begin
    drain_load = drained_fill;
    for (int i = 0; i < 7; i++)
      drain_load = drain_load + {3'd0, drain_flight[i]};
  end

  assign drain_room = drain_load < 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_flight <= '0;
    else
      drain_flight <= {drain_flight[5:0], drain_valid || early_drain};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_started <= 1'b0;
      run_left <= '0;
    end else if (run_pop) begin
      run_started <= 1'b0;
    end else if (drain_valid) begin
      run_started <= 1'b1;
      run_left <= run_pending & ~(5'd1 << run_offset);
    end
  end

  // command output registers, drains ahead of verdicts, also while a drain waits for room

  logic [1:0] drain_here;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      drain_here[l] = (drain_valid && drain_line == l[0]) || (early_drain && early_line == l[0]);
      verdict_pop[l] = verdict_not_empty[l] && !drain_here[l] && !(drain_ready && !drain_room && drain_line == l[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 2'b00;
    end else begin
      for (int l = 0; l < 2; l++)
        win_valid[l] <= verdict_pop[l] || drain_here[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (drain_here[l]) begin
        win_op[l] <= WIN_DRAIN;
        win_tag[l] <= 2'd0;
        win_address[l] <= early_drain ? early_address : drain_address;
      end else begin
        win_op[l] <= verdict_head[l][11:10];
        win_tag[l] <= verdict_head[l][9:8];
        win_address[l] <= verdict_head[l][7:0];
      end
    end
  end

endmodule
