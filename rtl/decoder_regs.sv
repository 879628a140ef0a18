module decoder_regs (
  input  logic clk_core,
  input  logic rst_n,

  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [9:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ready,
  output logic cfg_rvalid,
  output logic [31:0] cfg_rdata,

  output logic bank_request,
  output logic bank_write,
  output logic [5:0] bank_channel,
  output logic bank_value,
  input  logic bank_done,
  input  logic bank_read_value,

  output logic [15:0] port_base,
  output logic [63:0] channel_enable,
  input  logic [4:0] template_index,
  output logic [35:0] template_offsets,

  input  logic frame_reported,
  input  logic frame_failed,
  input  logic header_error_frame,
  input  logic header_error_walk,
  input  logic [1:0] header_error_cuts,
  input  logic record_sent,
  input  logic record_dropped,
  input  logic frame_dropped,
  input  logic split_lost
);

  localparam logic [9:0] ADDRESS_PORT_BASE = 10'h000;
  localparam logic [9:0] ADDRESS_CHANNEL_LOW = 10'h001;
  localparam logic [9:0] ADDRESS_CHANNEL_HIGH = 10'h002;
  localparam logic [9:0] ADDRESS_FRAMES = 10'h004;
  localparam logic [9:0] ADDRESS_HEADER_ERRORS = 10'h005;
  localparam logic [9:0] ADDRESS_FCS_ERRORS = 10'h006;
  localparam logic [9:0] ADDRESS_RECORDS = 10'h007;
  localparam logic [9:0] ADDRESS_DROPS = 10'h008;
  localparam logic [9:0] ADDRESS_SPLIT_LOST = 10'h009;

  logic armed;
  logic busy;
  logic take;
  logic take_bank;
  logic take_plain;
  logic is_bank_address;
  logic plain_pending;
  logic plain_write;
  logic [9:0] plain_address;
  logic [31:0] plain_wdata;
  logic [31:0] read_value;

  logic [31:0] frames;
  logic [31:0] header_errors;
  logic [31:0] fcs_errors;
  logic [31:0] records;
  logic [31:0] drops;
  logic [31:0] splits_lost;

  logic [5:0] template_offset [32][6];
  logic [4:0] template_select;
  logic [2:0] header_error_count;
  logic [1:0] drop_count;
  logic reported_event;
  logic failed_event;
  logic header_frame_event;
  logic header_walk_event;
  logic [1:0] header_cut_events;
  logic sent_event;
  logic dropped_event;
  logic frame_dropped_event;
  logic lost_event;

  // request intake
  assign is_bank_address = cfg_addr[9:6] == 4'b0010;
  assign take = cfg_valid & armed & ~busy;
  assign take_bank = take & is_bank_address;
  assign take_plain = take & ~is_bank_address;

  // a request counts once, so the requester must drop cfg_valid for a cycle before the next one
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      cfg_ready <= 1'b0;
      plain_pending <= 1'b0;
      bank_request <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      if (!cfg_valid) begin
        armed <= 1'b1;
      end else if (take) begin
        armed <= 1'b0;
      end

      if (take) begin
        busy <= 1'b1;
      end else if (cfg_rvalid) begin
        busy <= 1'b0;
      end

      cfg_ready <= take;
      plain_pending <= take_plain;

      if (take_bank) begin
        bank_request <= 1'b1;
      end else if (bank_done) begin
        bank_request <= 1'b0;
      end

      cfg_rvalid <= plain_pending | (bank_request & bank_done);
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      plain_write <= cfg_write;
      plain_address <= cfg_addr;
      plain_wdata <= cfg_wdata;
    end

    if (take_bank) begin
      bank_write <= cfg_write;
      bank_channel <= cfg_addr[5:0];
      bank_value <= cfg_wdata[0];
    end
  end

  // settings and templates
  assign template_select = plain_address[5:1];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      port_base <= 16'h4E20;
      channel_enable <= '1;
      for (int t = 0; t < 32; t++) begin
        for (int k = 0; k < 6; k++) begin
          template_offset[t][k] <= 6'(4 * (k + 1));
        end
      end
    end else if (plain_pending && plain_write) begin
      if (plain_address == ADDRESS_PORT_BASE) begin
        port_base <= plain_wdata[15:0];
      end

      if (plain_address == ADDRESS_CHANNEL_LOW) begin
        channel_enable[31:0] <= plain_wdata;
      end

      if (plain_address == ADDRESS_CHANNEL_HIGH) begin
        channel_enable[63:32] <= plain_wdata;
      end

      if (plain_address[9:6] == 4'b0001 && !plain_address[0]) begin
        template_offset[template_select][0] <= plain_wdata[5:0];
        template_offset[template_select][1] <= plain_wdata[13:8];
        template_offset[template_select][2] <= plain_wdata[21:16];
        template_offset[template_select][3] <= plain_wdata[29:24];
      end

      if (plain_address[9:6] == 4'b0001 && plain_address[0]) begin
        template_offset[template_select][4] <= plain_wdata[5:0];
        template_offset[template_select][5] <= plain_wdata[13:8];
      end
    end
  end

  assign template_offsets = {template_offset[template_index][5],
                             template_offset[template_index][4],
                             template_offset[template_index][3],
                             template_offset[template_index][2],
                             template_offset[template_index][1],
                             template_offset[template_index][0]};

  // event counters, events registered first
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reported_event <= 1'b0;
      failed_event <= 1'b0;
      header_frame_event <= 1'b0;
      header_walk_event <= 1'b0;
      header_cut_events <= '0;
      sent_event <= 1'b0;
      dropped_event <= 1'b0;
      frame_dropped_event <= 1'b0;
      lost_event <= 1'b0;
    end else begin
      reported_event <= frame_reported;
      failed_event <= frame_failed;
      header_frame_event <= header_error_frame;
      header_walk_event <= header_error_walk;
      header_cut_events <= header_error_cuts;
      sent_event <= record_sent;
      dropped_event <= record_dropped;
      frame_dropped_event <= frame_dropped;
      lost_event <= split_lost;
    end
  end

  assign header_error_count = {2'd0, header_frame_event} + {2'd0, header_walk_event} + {1'b0, header_cut_events};
  assign drop_count = {1'b0, dropped_event} + {1'b0, frame_dropped_event};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      frames <= '0;
      header_errors <= '0;
      fcs_errors <= '0;
      records <= '0;
      drops <= '0;
      splits_lost <= '0;
    end else begin
      frames <= frames + {31'd0, reported_event};
      header_errors <= header_errors + {29'd0, header_error_count};
      fcs_errors <= fcs_errors + {31'd0, failed_event};
      records <= records + {31'd0, sent_event};
      drops <= drops + {30'd0, drop_count};
      splits_lost <= splits_lost + {31'd0, lost_event};
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (plain_address)
      ADDRESS_PORT_BASE: read_value = {16'd0, port_base};
      ADDRESS_CHANNEL_LOW: read_value = channel_enable[31:0];
      ADDRESS_CHANNEL_HIGH: read_value = channel_enable[63:32];
      ADDRESS_FRAMES: read_value = frames;
      ADDRESS_HEADER_ERRORS: read_value = header_errors;
      ADDRESS_FCS_ERRORS: read_value = fcs_errors;
      ADDRESS_RECORDS: read_value = records;
      ADDRESS_DROPS: read_value = drops;
      ADDRESS_SPLIT_LOST: read_value = splits_lost;
      default: read_value = '0;
    endcase

    if (plain_address[9:6] == 4'b0001 && !plain_address[0]) begin
      read_value = {2'd0, template_offset[template_select][3],
                    2'd0, template_offset[template_select][2],
                    2'd0, template_offset[template_select][1],
                    2'd0, template_offset[template_select][0]};
    end

    if (plain_address[9:6] == 4'b0001 && plain_address[0]) begin
      read_value = {18'd0, template_offset[template_select][5],
                    2'd0, template_offset[template_select][4]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (plain_pending) begin
      cfg_rdata <= plain_write ? 32'd0 : read_value;
    end else if (bank_request && bank_done) begin
      cfg_rdata <= {31'd0, bank_write ? 1'b0 : bank_read_value};
    end
  end

endmodule
