module top_regs (
  input  logic clk_ahb,
  input  logic rst_ahb_n,
  input  logic [2:0] read_index,
  output logic [31:0] read_data,
  input  logic write_enable,
  input  logic [2:0] write_index,
  input  logic [7:0] write_data,
  input  logic [3:0] lock,
  input  logic core_ready,
  input  logic [3:0] drop_request,
  output logic [3:0] drop_acknowledge,
  output logic [3:0] lane_enable,
  output logic irq
);

  import walhalla_pkg::BLOCK_ID;

  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_STATUS = 3'd1;
  localparam logic [2:0] INDEX_PHY_CTRL = 3'd2;
  localparam logic [2:0] INDEX_IRQ_STATUS = 3'd3;
  localparam logic [2:0] INDEX_IRQ_ENABLE = 3'd4;

  // status crossings
  logic [3:0] lock_seen;
  logic [3:0] lock_previous;
  logic [3:0] drop_seen;
  logic core_ready_seen;

  for (genvar n = 0; n < 4; n++) begin : g_lane_sync
    sync_bit u_sync_lock (
      .clk(clk_ahb),
      .d(lock[n]),
      .q(lock_seen[n])
    );

    sync_bit u_sync_drop (
      .clk(clk_ahb),
      .d(drop_request[n]),
      .q(drop_seen[n])
    );
  end

  sync_bit u_sync_core_ready (
    .clk(clk_ahb),
    .d(core_ready),
    .q(core_ready_seen)
  );

  always_ff @(posedge clk_ahb) begin
    lock_previous <= lock_seen;
  end

  always_ff @(posedge clk_ahb) begin
    if (!rst_ahb_n) begin
      drop_acknowledge <= 4'd0;
    end else begin
      drop_acknowledge <= drop_seen;
    end
  end

  // register updates
  logic [7:0] events;
  logic [7:0] irq_status;
  logic [7:0] irq_status_next;
  logic [7:0] irq_enable;
  logic [7:0] irq_enable_next;
  logic [3:0] lane_enable_next;
  logic [7:0] clear;

  assign events = {drop_seen & ~drop_acknowledge, lock_previous & ~lock_seen};
  assign clear = write_enable && write_index == INDEX_IRQ_STATUS ? write_data[7:0] : 8'd0;
  assign irq_status_next = (irq_status & ~clear) | events;
  assign irq_enable_next = write_enable && write_index == INDEX_IRQ_ENABLE ? write_data[7:0] : irq_enable;
  assign lane_enable_next = write_enable && write_index == INDEX_PHY_CTRL ? write_data[3:0] : lane_enable;

  always_ff @(posedge clk_ahb) begin
    if (!rst_ahb_n) begin
      irq_status <= 8'd0;
      irq_enable <= 8'd0;
      lane_enable <= 4'hf;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      lane_enable <= lane_enable_next;
      irq <= |(irq_status & irq_enable);
    end
  end

  // read data follows a write in the cycle before, so a read right after a write sees it
  always_comb begin
    case (read_index)
      INDEX_ID: read_data = BLOCK_ID;
      INDEX_STATUS: read_data = {24'd0, lock_seen, 3'd0, core_ready_seen};
      INDEX_PHY_CTRL: read_data = {28'd0, lane_enable_next};
      INDEX_IRQ_STATUS: read_data = {24'd0, irq_status_next};
      INDEX_IRQ_ENABLE: read_data = {24'd0, irq_enable_next};
      default: read_data = 32'd0;
    endcase
  end

endmodule
