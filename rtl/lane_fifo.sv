module lane_fifo (
  input  logic clk_rx,
  input  logic clk_core,
  input  logic rst_phy_n,
  input  logic rst_core_n,
  input  logic test_mode,
  input  logic rst_core_sync_n,
  input  logic rst_phy_sync_n,
  input  logic rx_valid,
  input  logic rx_sof,
  input  logic rx_eof,
  input  logic [2:0] rx_bytes,
  input  logic rx_err,
  input  logic [63:0] rx_data,
  input  logic lane_ready,
  output logic lane_valid,
  output logic lane_sof,
  output logic lane_eof,
  output logic [2:0] lane_bytes,
  output logic lane_err,
  output logic [63:0] lane_data,
  output logic [31:0] drop_count,
  output logic drop_request,
  input  logic drop_acknowledge
);

  typedef struct packed {
    logic sof;
    logic eof;
    logic [2:0] bytes;
    logic err;
    logic [63:0] data;
  } lane_word_t;

  typedef enum logic [1:0] {
    WRITE_RUN,
    WRITE_ENTER,
    WRITE_HOLD,
    WRITE_LEAVE
  } write_state_t;

  localparam lane_word_t ERROR_END = {1'b0, 1'b1, 3'd0, 1'b1, 64'd0};

  lane_word_t storage [8];

  // write side resets
  logic rx_phy_rst_n;
  logic rx_core_rst_n;
  logic write_reset;

  reset_sync u_reset_sync_phy (
    .clk(clk_rx),
    .rst_async_n(rst_phy_n),
    .test_mode(test_mode),
    .rst_sync_n(rx_phy_rst_n)
  );

  reset_sync u_reset_sync_core (
    .clk(clk_rx),
    .rst_async_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(rx_core_rst_n)
  );

  assign write_reset = !(rx_phy_rst_n && rx_core_rst_n);

  // input register
  logic in_valid;
  lane_word_t in_word;

  always_ff @(posedge clk_rx) begin
    if (write_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk_rx) begin
    in_word.sof <= rx_sof;
    in_word.eof <= rx_eof;
    in_word.bytes <= rx_bytes;
    in_word.err <= rx_err;
    in_word.data <= rx_data;
  end

  // crossings
  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic [3:0] read_gray_seen;
  logic [3:0] write_gray_seen;
  logic [1:0] drop_gray;
  logic [1:0] drop_gray_seen;
  logic write_request;
  logic write_request_seen;
  logic read_acknowledge;
  logic read_acknowledged;
  logic drop_acknowledge_seen;

  for (genvar i = 0; i < 4; i++) begin : g_pointer_sync
    sync_bit u_sync_read (
      .clk(clk_rx),
      .d(read_gray[i]),
      .q(read_gray_seen[i])
    );

    sync_bit u_sync_write (
      .clk(clk_core),
      .d(write_gray[i]),
      .q(write_gray_seen[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_drop_sync
    sync_bit u_sync_drop (
      .clk(clk_core),
      .d(drop_gray[i]),
      .q(drop_gray_seen[i])
    );
  end

  sync_bit u_sync_request (
    .clk(clk_core),
    .d(write_request),
    .q(write_request_seen)
  );

  sync_bit u_sync_acknowledge (
    .clk(clk_rx),
    .d(read_acknowledge),
    .q(read_acknowledged)
  );

  sync_bit u_sync_drop_acknowledge (
    .clk(clk_core),
    .d(drop_acknowledge),
    .q(drop_acknowledge_seen)
  );

  // write side reset handshake
  // the write pointer is cleared only once the read side acknowledges that it is held in reset,
  // and writing resumes only after the read side has seen the release
  write_state_t write_state;
  write_state_t write_state_next;

  always_comb begin
    write_state_next = write_state;
    case (write_state)
      WRITE_RUN: begin
        if (write_reset) begin
          write_state_next = WRITE_ENTER;
        end
      end
      WRITE_ENTER: begin
        if (read_acknowledged) begin
          write_state_next = WRITE_HOLD;
        end
      end
      WRITE_HOLD: begin
        if (!write_reset) begin
          write_state_next = WRITE_LEAVE;
        end
      end
      WRITE_LEAVE: begin
        if (write_reset) begin
          write_state_next = WRITE_ENTER;
        end else if (!read_acknowledged) begin
          write_state_next = WRITE_RUN;
        end
      end
      default: begin
        write_state_next = WRITE_ENTER;
      end
    endcase
  end

  always_ff @(posedge clk_rx) begin
    write_state <= write_state_next;
    write_request <= write_state_next == WRITE_ENTER || write_state_next == WRITE_HOLD;
  end

  // write decision
  logic [3:0] read_pointer_seen;
  logic [3:0] write_count;
  logic write_run;
  logic write_clear;
  logic frame_open;
  logic accept;
  logic room;
  logic store;
  logic close;
  logic lost;

  assign read_pointer_seen[3] = read_gray_seen[3];
  for (genvar i = 2; i >= 0; i--) begin : g_read_binary
    assign read_pointer_seen[i] = read_pointer_seen[i + 1] ^ read_gray_seen[i];
  end

  assign write_count = write_pointer - read_pointer_seen;
  assign write_run = write_state == WRITE_RUN;
  assign write_clear = write_state_next == WRITE_HOLD;

  // the last entry is kept for the error end word of a cut frame
  assign room = in_word.eof ? write_count <= 4'd7 : write_count <= 4'd6;
  assign accept = write_run && in_valid && (in_word.sof || frame_open);
  assign store = accept && room;
  assign close = accept && !room && frame_open;
  assign lost = accept && !room && !frame_open;

  always_ff @(posedge clk_rx) begin
    if (store) begin
      storage[write_pointer[2:0]] <= in_word;
    end else if (close) begin
      storage[write_pointer[2:0]] <= ERROR_END;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (write_clear) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (store || close) begin
      write_pointer <= write_pointer + 4'd1;
      write_gray <= (write_pointer + 4'd1) ^ ((write_pointer + 4'd1) >> 1);
    end
  end

  always_ff @(posedge clk_rx) begin
    if (!write_run) begin
      frame_open <= 1'b0;
    end else if (store) begin
      frame_open <= !in_word.eof;
    end else if (close || lost) begin
      frame_open <= 1'b0;
    end
  end

  // drops cross as a two-bit gray count rather than a flag in the end word, because a frame
  // that meets a full fifo at its first word leaves no word behind to carry the flag
  always_ff @(posedge clk_rx) begin
    if (write_clear) begin
      drop_gray <= 2'b00;
    end else if (close || lost) begin
      drop_gray <= {drop_gray[0], !drop_gray[1]};
    end
  end

  // read side reset
  logic read_reset;
  logic read_waiting;
  logic request_taken;

  // stay in reset until the write side has been through its own reset, so that no stale word is read
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n || !rst_phy_sync_n) begin
      read_waiting <= 1'b1;
    end else if (write_request_seen) begin
      read_waiting <= 1'b0;
    end
  end

  assign read_reset = !rst_core_sync_n || !rst_phy_sync_n || read_waiting || write_request_seen;

  // acknowledge one cycle after the read pointer is cleared
  always_ff @(posedge clk_core) begin
    request_taken <= write_request_seen;
    read_acknowledge <= write_request_seen && request_taken;
  end

  // read
  logic [3:0] write_pointer_seen;
  logic pop;
  logic output_open;
  lane_word_t head;
  lane_word_t out_word;

  assign write_pointer_seen[3] = write_gray_seen[3];
  for (genvar i = 2; i >= 0; i--) begin : g_write_binary
    assign write_pointer_seen[i] = write_pointer_seen[i + 1] ^ write_gray_seen[i];
  end

  assign head = storage[read_pointer[2:0]];
  assign pop = !read_reset && lane_ready && write_pointer_seen != read_pointer;

  always_ff @(posedge clk_core) begin
    if (read_reset) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
    end else if (pop) begin
      read_pointer <= read_pointer + 4'd1;
      read_gray <= (read_pointer + 4'd1) ^ ((read_pointer + 4'd1) >> 1);
    end
  end

  // read register
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      lane_valid <= 1'b0;
      output_open <= 1'b0;
    end else if (read_reset) begin
      // a frame cut by a lane reset is closed so that the decoder can drop it
      lane_valid <= output_open && lane_ready;
      if (lane_ready) begin
        output_open <= 1'b0;
      end
    end else begin
      lane_valid <= pop;
      if (pop && head.eof) begin
        output_open <= 1'b0;
      end else if (pop && head.sof) begin
        output_open <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_reset) begin
      out_word <= ERROR_END;
    end else if (pop) begin
      out_word <= head;
    end
  end

  assign lane_sof = out_word.sof;
  assign lane_eof = out_word.eof;
  assign lane_bytes = out_word.bytes;
  assign lane_err = out_word.err;
  assign lane_data = out_word.data;

  // truncated frames
  logic [1:0] drop_seen;
  logic [1:0] drop_previous;
  logic [1:0] drop_delta;
  logic new_drop;
  logic drop_pending;
  logic raise;

  assign drop_seen = {drop_gray_seen[1], drop_gray_seen[1] ^ drop_gray_seen[0]};
  assign drop_delta = drop_seen - drop_previous;
  assign new_drop = !read_reset && drop_delta != 2'd0;
  assign raise = !drop_request && !drop_acknowledge_seen && (drop_pending || new_drop);

  always_ff @(posedge clk_core) begin
    drop_previous <= drop_seen;
  end

  // a drop is counted a cycle later, from a register, to keep the reset and the compare out of the sum
  logic [1:0] drop_add;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n)
      drop_add <= 2'd0;
    else
      drop_add <= new_drop ? drop_delta : 2'd0;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n)
      drop_count <= 32'd0;
    else
      drop_count <= drop_count + {30'd0, drop_add};
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      drop_request <= 1'b0;
      drop_pending <= 1'b0;
    end else begin
      if (raise) begin
        drop_request <= 1'b1;
      end else if (drop_acknowledge_seen) begin
        drop_request <= 1'b0;
      end
      drop_pending <= !raise && (drop_pending || new_drop);
    end
  end

endmodule
