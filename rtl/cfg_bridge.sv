module cfg_bridge (
  input  logic clk_ahb,
  input  logic rst_ahb_n,
  input  logic rst_core_ahb_n,
  input  logic request_start,
  input  logic request_write,
  input  logic [2:0] request_target,
  input  logic [9:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic response_valid,
  output logic response_error,
  output logic [31:0] response_rdata,
  input  logic clk_core,
  input  logic rst_core_sync_n,
  input  logic rst_ahb_core_n,
  input  logic [5:0] target_ready,
  output logic [5:0] cfg_valid,
  output logic cfg_write,
  output logic [9:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [5:0] cfg_ready,
  input  logic [5:0] cfg_rvalid,
  input  logic [5:0][31:0] cfg_rdata,
  input  logic [3:0][31:0] drop_count,
  output logic core_ready
);

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_CHECK,
    CORE_WAIT,
    CORE_DONE
  } core_state_t;

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic hold_write;
  logic [2:0] hold_target;
  logic [9:0] hold_addr;
  logic [31:0] hold_wdata;
  logic core_error;
  logic [31:0] core_rdata;

  sync_bit u_sync_request (
    .clk(clk_core),
    .d(request),
    .q(request_seen)
  );

  sync_bit u_sync_acknowledge (
    .clk(clk_ahb),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // ahb side
  logic pending;

  always_ff @(posedge clk_ahb) begin
    if (request_start) begin
      hold_write <= request_write;
      hold_target <= request_target;
      hold_addr <= request_addr;
      hold_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk_ahb) begin
    if (!rst_ahb_n) begin
      pending <= 1'b0;
      request <= 1'b0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
    end else if (!rst_core_ahb_n) begin
      // a transfer to a core domain in reset ends in an error response, also one already on its way
      pending <= 1'b0;
      request <= 1'b0;
      response_valid <= pending || request_start;
      response_error <= 1'b1;
    end else begin
      response_valid <= 1'b0;
      if (request && acknowledge_seen) begin
        pending <= 1'b0;
        request <= 1'b0;
        response_valid <= 1'b1;
        response_error <= core_error;
      end else if (pending && !request && !acknowledge_seen) begin
        request <= 1'b1;
      end else if (request_start) begin
        pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_ahb) begin
    if (request && acknowledge_seen) begin
      response_rdata <= core_rdata;
    end
  end

  // core side
  core_state_t core_state;
  logic [5:0] ready;
  logic [5:0] selected;
  logic [2:0] target;
  logic abandoned;
  logic taken;
  logic answered;
  logic [31:0] answer;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      ready <= 6'd0;
      core_ready <= 1'b0;
    end else begin
      ready <= target_ready;
      core_ready <= &ready;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_state == CORE_IDLE && request_seen) begin
      cfg_write <= hold_write;
      cfg_addr <= hold_addr;
      cfg_wdata <= hold_wdata;
      target <= hold_target;
    end
  end

  for (genvar t = 0; t < 6; t++) begin : g_select
    assign selected[t] = target == 3'(t + 1);
  end

  assign taken = |(cfg_valid & cfg_ready);
  assign answered = |(selected & cfg_rvalid);

  always_comb begin
    answer = 32'd0;
    for (int t = 0; t < 6; t++) begin
      if (selected[t]) begin
        answer = cfg_rdata[t];
      end
    end
  end

  // a request already with its target is seen through, because the target answers it whatever the ahb side does
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      core_state <= CORE_IDLE;
      cfg_valid <= 6'd0;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          abandoned <= 1'b0;
          if (rst_ahb_core_n && request_seen && !acknowledge) begin
            core_state <= CORE_CHECK;
          end
        end
        CORE_CHECK: begin
          if (!rst_ahb_core_n) begin
            core_state <= CORE_IDLE;
          end else if (target == 3'd0 && core_ready) begin
            core_error <= 1'b0;
            core_rdata <= drop_count[cfg_addr[1:0]];
            acknowledge <= 1'b1;
            core_state <= CORE_DONE;
          end else if (target == 3'd0 || !(|(selected & ready))) begin
            core_error <= 1'b1;
            core_rdata <= 32'd0;
            acknowledge <= 1'b1;
            core_state <= CORE_DONE;
          end else begin
            cfg_valid <= selected;
            core_state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          abandoned <= abandoned || !rst_ahb_core_n;
          if (taken || answered) begin
            cfg_valid <= 6'd0;
          end
          if (answered) begin
            core_error <= 1'b0;
            core_rdata <= answer;
            if (abandoned || !rst_ahb_core_n) begin
              core_state <= CORE_IDLE;
            end else begin
              acknowledge <= 1'b1;
              core_state <= CORE_DONE;
            end
          end
        end
        CORE_DONE: begin
          if (!rst_ahb_core_n || !request_seen) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

endmodule
