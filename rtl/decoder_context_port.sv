module decoder_context_port (
  input  logic clk_core,
  input  logic rst_n,

  output logic sweep_done,

  input  logic read_start,
  input  logic read_cancel,
  input  logic [5:0] read_channel,
  input  logic pre_read,
  output logic [255:0] context_image,
  output logic frame_bank,

  input  logic writeback_valid,
  input  logic [5:0] writeback_channel,
  input  logic [255:0] writeback_image,
  input  logic writeback_full,
  output logic writeback_space,

  input  logic bank_request,
  input  logic bank_write,
  input  logic [5:0] bank_channel,
  input  logic bank_value,
  output logic bank_done,
  output logic bank_read_value
);

  typedef enum logic [1:0] {
    BANK_IDLE,
    BANK_READ,
    BANK_WAIT,
    BANK_WRITE
  } bank_state_t;

  logic [7:0] sweep_address;
  logic [1:0] read_word;
  logic read_active;
  logic [5:0] image_channel;
  logic load_valid;
  logic [1:0] load_word;
  logic [255:0] pending_image;
  logic [5:0] pending_channel;
  logic [3:0] pending_words;
  logic pending_busy;
  logic [63:0] waiting_word;
  logic [5:0] waiting_channel;
  logic waiting_valid;
  logic writeback_busy;
  logic [1:0] write_word;
  logic write_slot;
  logic pending_take;
  logic waiting_take;
  logic waiting_move;
  logic waiting_hit;
  logic pending_hit;
  logic [63:0] pending_word;
  logic [63:0] load_word_data;
  logic bank_start;
  logic bank_patch;
  bank_state_t bank_state;
  logic [63:0] bank_word;
  logic [255:0] writeback_patched;

  logic memory_enable;
  logic memory_write;
  logic [7:0] memory_address;
  logic [63:0] memory_wdata;
  logic [63:0] memory_rdata;

  // sweep after reset
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
      sweep_address <= '0;
    end else if (!sweep_done) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // frame read, four words from the cycle the port is known; a frame that ends before word 6 stops it
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_word <= '0;
    end else if (read_start) begin
      read_active <= ~read_cancel;
      read_word <= 2'd1;
    end else if (read_active) begin
      read_word <= read_word + 2'd1;
      if (read_word == 2'd3 || read_cancel) begin
        read_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_start) begin
      image_channel <= read_channel;
    end
  end

  // Write-back waits for cycles the frame read leaves free. While it is busy, a one-word write-back of the next
  // frame waits beside it and moves in, a cycle after the last word is written, so that no enable depends on the
  // write slot.
  assign pending_busy = pending_words != 4'd0;
  assign writeback_busy = pending_busy | waiting_valid;
  assign writeback_space = ~waiting_valid & (~pending_busy | ~writeback_full);
  assign pending_take = writeback_valid & ~pending_busy;
  assign waiting_take = writeback_valid & pending_busy;
  assign waiting_move = waiting_valid & ~pending_busy;
  assign write_slot = sweep_done & ~read_start & ~read_active & (bank_state == BANK_IDLE) & pending_busy;

  always_comb begin
    write_word = 2'd3;
    for (int w = 3; w >= 0; w--) begin
      if (pending_words[w]) begin
        write_word = 2'(w);
      end
    end
  end

  // configuration access to the bank bit of word 0
  assign bank_start = bank_request & ~bank_done & (bank_state == BANK_IDLE) & sweep_done & ~read_start
                      & ~read_active & ~pre_read & ~writeback_busy & ~writeback_valid;
  assign bank_patch = (bank_state == BANK_WRITE) & bank_write;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bank_state <= BANK_IDLE;
      bank_done <= 1'b0;
    end else begin
      bank_done <= 1'b0;
      case (bank_state)
        BANK_IDLE: begin
          if (bank_start) begin
            bank_state <= BANK_READ;
          end
        end
        BANK_READ: bank_state <= BANK_WAIT;
        BANK_WAIT: bank_state <= BANK_WRITE;
        default: begin
          bank_state <= BANK_IDLE;
          bank_done <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (bank_state == BANK_WAIT) begin
      bank_word <= memory_rdata;
      bank_read_value <= memory_rdata[33];
    end
  end

  // memory port
  always_comb begin
    memory_enable = 1'b0;
    memory_write = 1'b0;
    memory_address = {read_channel, 2'd0};
    memory_wdata = pending_image[64*write_word +: 64];
    if (!sweep_done) begin
      memory_enable = 1'b1;
      memory_write = 1'b1;
      memory_address = sweep_address;
      memory_wdata = '0;
    end else if (read_start) begin
      memory_enable = 1'b1;
    end else if (read_active) begin
      memory_enable = 1'b1;
      memory_address = {image_channel, read_word};
    end else if (bank_state == BANK_READ) begin
      memory_enable = 1'b1;
      memory_address = {bank_channel, 2'd0};
    end else if (bank_state == BANK_WRITE) begin
      memory_enable = bank_write;
      memory_write = 1'b1;
      memory_address = {bank_channel, 2'd0};
      memory_wdata = bank_word;
      memory_wdata[33] = bank_value;
    end else if (write_slot) begin
      memory_enable = 1'b1;
      memory_write = 1'b1;
      memory_address = {pending_channel, write_word};
    end
  end

  sram_context u_context (
    .clk(clk_core),
    .ce_in(memory_enable),
    .we_in(memory_write),
    .addr_in(memory_address),
    .wd_in(memory_wdata),
    .rd_out(memory_rdata)
  );

  // read data into the frame image
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= read_start | read_active;
    end
  end

  always_ff @(posedge clk_core) begin
    load_word <= read_start ? 2'd0 : read_word;
  end

  // A word of the channel that is not written yet comes from the write-back, the waiting word first, since it
  // is the newer.
  assign waiting_hit = waiting_valid & (waiting_channel == image_channel) & (load_word == 2'd0);
  assign pending_hit = (pending_channel == image_channel) & pending_words[load_word];

  always_comb begin
    pending_word = pending_image[63:0];
    for (int w = 1; w < 4; w++) begin
      if (load_word == 2'(w)) begin
        pending_word = pending_image[64*w +: 64];
      end
    end
  end

  assign load_word_data = waiting_hit ? waiting_word : pending_hit ? pending_word : memory_rdata;

  always_ff @(posedge clk_core) begin
    // a constant select per word, since yosys writes a variable one as a negative-base
    // part-select that verilator reads back as zero
    if (load_valid) begin
      for (int w = 0; w < 4; w++) begin
        if (load_word == 2'(w)) begin
          context_image[64*w +: 64] <= load_word_data;
        end
      end
    end else if (bank_patch && image_channel == bank_channel) begin
      context_image[33] <= bank_value;
    end

    if (load_valid && load_word == 2'd0) begin
      frame_bank <= load_word_data[33];
    end
  end

  // write-back buffer
  always_comb begin
    writeback_patched = writeback_image;
    if (bank_patch && writeback_channel == bank_channel) begin
      writeback_patched[33] = bank_value;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pending_words <= '0;
      waiting_valid <= 1'b0;
    end else begin
      if (pending_take) begin
        pending_words <= writeback_full ? 4'b1111 : 4'b0001;
      end else if (waiting_move) begin
        pending_words <= 4'b0001;
      end else if (write_slot) begin
        pending_words[write_word] <= 1'b0;
      end

      if (waiting_take) begin
        waiting_valid <= 1'b1;
      end else if (waiting_move) begin
        waiting_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (pending_take) begin
      pending_image <= writeback_patched;
      pending_channel <= writeback_channel;
    end else if (waiting_move) begin
      pending_image[63:0] <= waiting_word;
      pending_channel <= waiting_channel;
    end else if (bank_patch && pending_channel == bank_channel) begin
      pending_image[33] <= bank_value;
    end

    if (waiting_take) begin
      waiting_word <= writeback_patched[63:0];
      waiting_channel <= writeback_channel;
    end else if (bank_patch && waiting_channel == bank_channel) begin
      waiting_word[33] <= bank_value;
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
    if (rst_n && reset_seen)
      assert (!(writeback_valid && !writeback_space))
        else $error("%m: write-back with no entry free");
  end
`endif

endmodule
