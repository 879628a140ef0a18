module arb_top (
  input  logic clk_core,
  input  logic clk_ahb,
  input  logic rst_core_n,
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_ahb_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic rst_phy_n,
  input  logic ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,
  output logic ahb_irq,
  output logic rec0_valid,
  output logic rec1_valid,
  output logic [255:0] rec0_data,
  output logic [255:0] rec1_data,
  output logic rec0_ready,
  output logic rec1_ready,
  input  logic rec0_credit,
  input  logic rec1_credit,
  input  logic [3:0] phy_rx_p,
  input  logic [3:0] phy_rx_n,
  input  logic phy_refclk_p,
  input  logic phy_refclk_n,
  input  logic test_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  // clock roots
  logic [3:0] rx_clk;
  logic [3:0] clk_rx_root;
  logic clk_ahb_root;

  clock_mux u_clock_mux_ahb (
    .clk_func(clk_ahb),
    .clk_test(clk_core),
    .test_mode(test_mode),
    .clk_out(clk_ahb_root)
  );

  clock_mux u_clock_mux_rx0 (
    .clk_func(rx_clk[0]),
    .clk_test(clk_core),
    .test_mode(test_mode),
    .clk_out(clk_rx_root[0])
  );

  clock_mux u_clock_mux_rx1 (
    .clk_func(rx_clk[1]),
    .clk_test(clk_core),
    .test_mode(test_mode),
    .clk_out(clk_rx_root[1])
  );

  clock_mux u_clock_mux_rx2 (
    .clk_func(rx_clk[2]),
    .clk_test(clk_core),
    .test_mode(test_mode),
    .clk_out(clk_rx_root[2])
  );

  clock_mux u_clock_mux_rx3 (
    .clk_func(rx_clk[3]),
    .clk_test(clk_core),
    .test_mode(test_mode),
    .clk_out(clk_rx_root[3])
  );

  // reset synchronizers
  logic [16:0] rst_core_sync_n;
  logic [3:0] rst_phy_sync_n;
  logic rst_ahb_core_n;
  logic rst_core_ahb_n;

  // core reset copies: lane fifos 0-3, lane pipes 4-7, decoders 8-11, arbiters 12-13, links 14-15, bridge 16
  reset_sync #(.COPIES(17)) u_reset_sync_core (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_core_sync_n)
  );

  reset_sync #(.COPIES(4)) u_reset_sync_phy (
    .clk(clk_core),
    .rst_async_n(rst_phy_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_phy_sync_n)
  );

  reset_sync u_reset_sync_ahb (
    .clk(clk_core),
    .rst_async_n(rst_ahb_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_ahb_core_n)
  );

  reset_sync u_reset_sync_core_ahb (
    .clk(clk_ahb_root),
    .rst_async_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_core_ahb_n)
  );

  // phy
  logic [3:0] lane_enable;
  logic [3:0] rx_valid;
  logic [3:0] rx_sof;
  logic [3:0] rx_eof;
  logic [11:0] rx_bytes;
  logic [3:0] rx_err;
  logic [255:0] rx_data;
  logic [3:0] lock;
  logic [3:0] lock_core;

  rx_phy u_phy (
    .rx_p(phy_rx_p),
    .rx_n(phy_rx_n),
    .refclk_p(phy_refclk_p),
    .refclk_n(phy_refclk_n),
    .rst_n(rst_phy_n),
    .lane_en(lane_enable),
    .rx_clk(rx_clk),
    .rx_valid(rx_valid),
    .rx_sof(rx_sof),
    .rx_eof(rx_eof),
    .rx_bytes(rx_bytes),
    .rx_err(rx_err),
    .rx_data(rx_data),
    .lock(lock)
  );

  for (genvar n = 0; n < 4; n++) begin : g_lock_sync
    sync_bit u_sync_lock (
      .clk(clk_core),
      .d(lock[n]),
      .q(lock_core[n])
    );
  end

  // lane fifos
  logic [3:0] fifo_valid;
  logic [3:0] fifo_sof;
  logic [3:0] fifo_eof;
  logic [3:0][2:0] fifo_bytes;
  logic [3:0] fifo_err;
  logic [3:0][63:0] fifo_data;
  logic [3:0] fifo_ready;
  logic [3:0][31:0] drop_count;
  logic [3:0] drop_request;
  logic [3:0] drop_acknowledge;

  lane_fifo u_lane_fifo0 (
    .clk_rx(clk_rx_root[0]),
    .clk_core(clk_core),
    .rst_phy_n(rst_phy_n),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .rst_core_sync_n(rst_core_sync_n[0]),
    .rst_phy_sync_n(rst_phy_sync_n[0]),
    .rx_valid(rx_valid[0]),
    .rx_sof(rx_sof[0]),
    .rx_eof(rx_eof[0]),
    .rx_bytes(rx_bytes[2:0]),
    .rx_err(rx_err[0]),
    .rx_data(rx_data[63:0]),
    .lane_ready(fifo_ready[0]),
    .lane_valid(fifo_valid[0]),
    .lane_sof(fifo_sof[0]),
    .lane_eof(fifo_eof[0]),
    .lane_bytes(fifo_bytes[0]),
    .lane_err(fifo_err[0]),
    .lane_data(fifo_data[0]),
    .drop_count(drop_count[0]),
    .drop_request(drop_request[0]),
    .drop_acknowledge(drop_acknowledge[0])
  );

  lane_fifo u_lane_fifo1 (
    .clk_rx(clk_rx_root[1]),
    .clk_core(clk_core),
    .rst_phy_n(rst_phy_n),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .rst_core_sync_n(rst_core_sync_n[1]),
    .rst_phy_sync_n(rst_phy_sync_n[1]),
    .rx_valid(rx_valid[1]),
    .rx_sof(rx_sof[1]),
    .rx_eof(rx_eof[1]),
    .rx_bytes(rx_bytes[5:3]),
    .rx_err(rx_err[1]),
    .rx_data(rx_data[127:64]),
    .lane_ready(fifo_ready[1]),
    .lane_valid(fifo_valid[1]),
    .lane_sof(fifo_sof[1]),
    .lane_eof(fifo_eof[1]),
    .lane_bytes(fifo_bytes[1]),
    .lane_err(fifo_err[1]),
    .lane_data(fifo_data[1]),
    .drop_count(drop_count[1]),
    .drop_request(drop_request[1]),
    .drop_acknowledge(drop_acknowledge[1])
  );

  lane_fifo u_lane_fifo2 (
    .clk_rx(clk_rx_root[2]),
    .clk_core(clk_core),
    .rst_phy_n(rst_phy_n),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .rst_core_sync_n(rst_core_sync_n[2]),
    .rst_phy_sync_n(rst_phy_sync_n[2]),
    .rx_valid(rx_valid[2]),
    .rx_sof(rx_sof[2]),
    .rx_eof(rx_eof[2]),
    .rx_bytes(rx_bytes[8:6]),
    .rx_err(rx_err[2]),
    .rx_data(rx_data[191:128]),
    .lane_ready(fifo_ready[2]),
    .lane_valid(fifo_valid[2]),
    .lane_sof(fifo_sof[2]),
    .lane_eof(fifo_eof[2]),
    .lane_bytes(fifo_bytes[2]),
    .lane_err(fifo_err[2]),
    .lane_data(fifo_data[2]),
    .drop_count(drop_count[2]),
    .drop_request(drop_request[2]),
    .drop_acknowledge(drop_acknowledge[2])
  );

  lane_fifo u_lane_fifo3 (
    .clk_rx(clk_rx_root[3]),
    .clk_core(clk_core),
    .rst_phy_n(rst_phy_n),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .rst_core_sync_n(rst_core_sync_n[3]),
    .rst_phy_sync_n(rst_phy_sync_n[3]),
    .rx_valid(rx_valid[3]),
    .rx_sof(rx_sof[3]),
    .rx_eof(rx_eof[3]),
    .rx_bytes(rx_bytes[11:9]),
    .rx_err(rx_err[3]),
    .rx_data(rx_data[255:192]),
    .lane_ready(fifo_ready[3]),
    .lane_valid(fifo_valid[3]),
    .lane_sof(fifo_sof[3]),
    .lane_eof(fifo_eof[3]),
    .lane_bytes(fifo_bytes[3]),
    .lane_err(fifo_err[3]),
    .lane_data(fifo_data[3]),
    .drop_count(drop_count[3]),
    .drop_request(drop_request[3]),
    .drop_acknowledge(drop_acknowledge[3])
  );

  // lane pipeline across the spine
  logic [3:0] lane_valid;
  logic [3:0] lane_sof;
  logic [3:0] lane_eof;
  logic [3:0][2:0] lane_bytes;
  logic [3:0] lane_err;
  logic [3:0][63:0] lane_data;
  logic [3:0] lane_ready;

  for (genvar n = 0; n < 4; n++) begin : g_lane_pipe
    lane_pipe u_lane_pipe (
      .clk_core(clk_core),
      .rst_n(rst_core_sync_n[4 + n]),
      .in_valid(fifo_valid[n]),
      .in_sof(fifo_sof[n]),
      .in_eof(fifo_eof[n]),
      .in_bytes(fifo_bytes[n]),
      .in_err(fifo_err[n]),
      .in_data(fifo_data[n]),
      .in_ready(fifo_ready[n]),
      .out_valid(lane_valid[n]),
      .out_sof(lane_sof[n]),
      .out_eof(lane_eof[n]),
      .out_bytes(lane_bytes[n]),
      .out_err(lane_err[n]),
      .out_data(lane_data[n]),
      .out_ready(lane_ready[n])
    );
  end

  // decoders, lane 2p is line A and lane 2p+1 line B of port p
  logic [3:0] notice_valid;
  logic [3:0][5:0] notice_channel;
  logic [3:0][31:0] notice_seq;
  logic [3:0] rec_valid;
  logic [3:0] rec_ready;
  logic [3:0][255:0] rec_data;
  logic [3:0][1:0] rec_tag;
  logic [3:0] rec_drained;
  logic [3:0] frame_valid;
  logic [3:0] frame_ok;
  logic [3:0][5:0] frame_channel;
  logic [3:0][31:0] frame_first;
  logic [3:0][11:0] frame_count;
  logic [3:0] win_valid;
  logic [3:0][1:0] win_op;
  logic [3:0][1:0] win_tag;
  logic [3:0][7:0] win_addr;
  logic [5:0] cfg_valid;
  logic cfg_write;
  logic [9:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [5:0] cfg_ready;
  logic [5:0] cfg_rvalid;
  logic [5:0][31:0] cfg_rdata;

  line_decoder u_decoder_a0 (
    .clk_core(clk_core),
    .rst_n(rst_core_sync_n[8]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .lane_valid(lane_valid[0]),
    .lane_sof(lane_sof[0]),
    .lane_eof(lane_eof[0]),
    .lane_bytes(lane_bytes[0]),
    .lane_err(lane_err[0]),
    .lane_data(lane_data[0]),
    .lane_ready(lane_ready[0]),
    .rec_notice_valid(notice_valid[0]),
    .rec_notice_channel(notice_channel[0]),
    .rec_notice_seq(notice_seq[0]),
    .rec_valid(rec_valid[0]),
    .rec_ready(rec_ready[0]),
    .rec_data(rec_data[0]),
    .rec_tag(rec_tag[0]),
    .rec_drained(rec_drained[0]),
    .rec_frame_valid(frame_valid[0]),
    .rec_frame_ok(frame_ok[0]),
    .rec_frame_channel(frame_channel[0]),
    .rec_frame_first(frame_first[0]),
    .rec_frame_count(frame_count[0]),
    .win_valid(win_valid[0]),
    .win_op(win_op[0]),
    .win_tag(win_tag[0]),
    .win_addr(win_addr[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ready(cfg_ready[0]),
    .cfg_rvalid(cfg_rvalid[0]),
    .cfg_rdata(cfg_rdata[0])
  );

  line_decoder u_decoder_b0 (
    .clk_core(clk_core),
    .rst_n(rst_core_sync_n[9]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .lane_valid(lane_valid[1]),
    .lane_sof(lane_sof[1]),
    .lane_eof(lane_eof[1]),
    .lane_bytes(lane_bytes[1]),
    .lane_err(lane_err[1]),
    .lane_data(lane_data[1]),
    .lane_ready(lane_ready[1]),
    .rec_notice_valid(notice_valid[1]),
    .rec_notice_channel(notice_channel[1]),
    .rec_notice_seq(notice_seq[1]),
    .rec_valid(rec_valid[1]),
    .rec_ready(rec_ready[1]),
    .rec_data(rec_data[1]),
    .rec_tag(rec_tag[1]),
    .rec_drained(rec_drained[1]),
    .rec_frame_valid(frame_valid[1]),
    .rec_frame_ok(frame_ok[1]),
    .rec_frame_channel(frame_channel[1]),
    .rec_frame_first(frame_first[1]),
    .rec_frame_count(frame_count[1]),
    .win_valid(win_valid[1]),
    .win_op(win_op[1]),
    .win_tag(win_tag[1]),
    .win_addr(win_addr[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ready(cfg_ready[1]),
    .cfg_rvalid(cfg_rvalid[1]),
    .cfg_rdata(cfg_rdata[1])
  );

  line_decoder u_decoder_a1 (
    .clk_core(clk_core),
    .rst_n(rst_core_sync_n[10]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .lane_valid(lane_valid[2]),
    .lane_sof(lane_sof[2]),
    .lane_eof(lane_eof[2]),
    .lane_bytes(lane_bytes[2]),
    .lane_err(lane_err[2]),
    .lane_data(lane_data[2]),
    .lane_ready(lane_ready[2]),
    .rec_notice_valid(notice_valid[2]),
    .rec_notice_channel(notice_channel[2]),
    .rec_notice_seq(notice_seq[2]),
    .rec_valid(rec_valid[2]),
    .rec_ready(rec_ready[2]),
    .rec_data(rec_data[2]),
    .rec_tag(rec_tag[2]),
    .rec_drained(rec_drained[2]),
    .rec_frame_valid(frame_valid[2]),
    .rec_frame_ok(frame_ok[2]),
    .rec_frame_channel(frame_channel[2]),
    .rec_frame_first(frame_first[2]),
    .rec_frame_count(frame_count[2]),
    .win_valid(win_valid[2]),
    .win_op(win_op[2]),
    .win_tag(win_tag[2]),
    .win_addr(win_addr[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ready(cfg_ready[2]),
    .cfg_rvalid(cfg_rvalid[2]),
    .cfg_rdata(cfg_rdata[2])
  );

  line_decoder u_decoder_b1 (
    .clk_core(clk_core),
    .rst_n(rst_core_sync_n[11]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .lane_valid(lane_valid[3]),
    .lane_sof(lane_sof[3]),
    .lane_eof(lane_eof[3]),
    .lane_bytes(lane_bytes[3]),
    .lane_err(lane_err[3]),
    .lane_data(lane_data[3]),
    .lane_ready(lane_ready[3]),
    .rec_notice_valid(notice_valid[3]),
    .rec_notice_channel(notice_channel[3]),
    .rec_notice_seq(notice_seq[3]),
    .rec_valid(rec_valid[3]),
    .rec_ready(rec_ready[3]),
    .rec_data(rec_data[3]),
    .rec_tag(rec_tag[3]),
    .rec_drained(rec_drained[3]),
    .rec_frame_valid(frame_valid[3]),
    .rec_frame_ok(frame_ok[3]),
    .rec_frame_channel(frame_channel[3]),
    .rec_frame_first(frame_first[3]),
    .rec_frame_count(frame_count[3]),
    .win_valid(win_valid[3]),
    .win_op(win_op[3]),
    .win_tag(win_tag[3]),
    .win_addr(win_addr[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ready(cfg_ready[3]),
    .cfg_rvalid(cfg_rvalid[3]),
    .cfg_rdata(cfg_rdata[3])
  );

  assign scan_out[3:0] = 4'd0;

  // arbiters and record links
  logic [1:0] link_valid;
  logic [1:0][255:0] link_data;
  logic [1:0] link_credit;
  logic [1:0] link_ready;

  line_arbiter u_arbiter0 (
    .clk_core(clk_core),
    .rst_n(rst_core_sync_n[12]),
    .a_notice_valid(notice_valid[0]),
    .a_notice_channel(notice_channel[0]),
    .a_notice_seq(notice_seq[0]),
    .a_rec_valid(rec_valid[0]),
    .a_rec_ready(rec_ready[0]),
    .a_rec_data(rec_data[0]),
    .a_rec_tag(rec_tag[0]),
    .a_rec_drained(rec_drained[0]),
    .a_frame_valid(frame_valid[0]),
    .a_frame_ok(frame_ok[0]),
    .a_frame_channel(frame_channel[0]),
    .a_frame_first(frame_first[0]),
    .a_frame_count(frame_count[0]),
    .a_win_valid(win_valid[0]),
    .a_win_op(win_op[0]),
    .a_win_tag(win_tag[0]),
    .a_win_addr(win_addr[0]),
    .b_notice_valid(notice_valid[1]),
    .b_notice_channel(notice_channel[1]),
    .b_notice_seq(notice_seq[1]),
    .b_rec_valid(rec_valid[1]),
    .b_rec_ready(rec_ready[1]),
    .b_rec_data(rec_data[1]),
    .b_rec_tag(rec_tag[1]),
    .b_rec_drained(rec_drained[1]),
    .b_frame_valid(frame_valid[1]),
    .b_frame_ok(frame_ok[1]),
    .b_frame_channel(frame_channel[1]),
    .b_frame_first(frame_first[1]),
    .b_frame_count(frame_count[1]),
    .b_win_valid(win_valid[1]),
    .b_win_op(win_op[1]),
    .b_win_tag(win_tag[1]),
    .b_win_addr(win_addr[1]),
    .a_lock(lock_core[0]),
    .b_lock(lock_core[1]),
    .link_valid(link_valid[0]),
    .link_data(link_data[0]),
    .link_credit(link_credit[0]),
    .link_ready(link_ready[0]),
    .cfg_valid(cfg_valid[4]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ready(cfg_ready[4]),
    .cfg_rvalid(cfg_rvalid[4]),
    .cfg_rdata(cfg_rdata[4])
  );

  line_arbiter u_arbiter1 (
    .clk_core(clk_core),
    .rst_n(rst_core_sync_n[13]),
    .a_notice_valid(notice_valid[2]),
    .a_notice_channel(notice_channel[2]),
    .a_notice_seq(notice_seq[2]),
    .a_rec_valid(rec_valid[2]),
    .a_rec_ready(rec_ready[2]),
    .a_rec_data(rec_data[2]),
    .a_rec_tag(rec_tag[2]),
    .a_rec_drained(rec_drained[2]),
    .a_frame_valid(frame_valid[2]),
    .a_frame_ok(frame_ok[2]),
    .a_frame_channel(frame_channel[2]),
    .a_frame_first(frame_first[2]),
    .a_frame_count(frame_count[2]),
    .a_win_valid(win_valid[2]),
    .a_win_op(win_op[2]),
    .a_win_tag(win_tag[2]),
    .a_win_addr(win_addr[2]),
    .b_notice_valid(notice_valid[3]),
    .b_notice_channel(notice_channel[3]),
    .b_notice_seq(notice_seq[3]),
    .b_rec_valid(rec_valid[3]),
    .b_rec_ready(rec_ready[3]),
    .b_rec_data(rec_data[3]),
    .b_rec_tag(rec_tag[3]),
    .b_rec_drained(rec_drained[3]),
    .b_frame_valid(frame_valid[3]),
    .b_frame_ok(frame_ok[3]),
    .b_frame_channel(frame_channel[3]),
    .b_frame_first(frame_first[3]),
    .b_frame_count(frame_count[3]),
    .b_win_valid(win_valid[3]),
    .b_win_op(win_op[3]),
    .b_win_tag(win_tag[3]),
    .b_win_addr(win_addr[3]),
    .a_lock(lock_core[2]),
    .b_lock(lock_core[3]),
    .link_valid(link_valid[1]),
    .link_data(link_data[1]),
    .link_credit(link_credit[1]),
    .link_ready(link_ready[1]),
    .cfg_valid(cfg_valid[5]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ready(cfg_ready[5]),
    .cfg_rvalid(cfg_rvalid[5]),
    .cfg_rdata(cfg_rdata[5])
  );

  link_out u_link_out0 (
    .clk_core(clk_core),
    .rst_n(rst_core_sync_n[14]),
    .link_valid(link_valid[0]),
    .link_data(link_data[0]),
    .link_ready(link_ready[0]),
    .link_credit(link_credit[0]),
    .rec_valid(rec0_valid),
    .rec_data(rec0_data),
    .rec_ready(rec0_ready),
    .rec_credit(rec0_credit)
  );

  link_out u_link_out1 (
    .clk_core(clk_core),
    .rst_n(rst_core_sync_n[15]),
    .link_valid(link_valid[1]),
    .link_data(link_data[1]),
    .link_ready(link_ready[1]),
    .link_credit(link_credit[1]),
    .rec_valid(rec1_valid),
    .rec_data(rec1_data),
    .rec_ready(rec1_ready),
    .rec_credit(rec1_credit)
  );

  // ahb slave, top registers and configuration bridge
  logic [2:0] read_index;
  logic [31:0] read_data;
  logic write_enable;
  logic [2:0] write_index;
  logic request_start;
  logic request_write;
  logic [2:0] request_target;
  logic [9:0] request_addr;
  logic response_valid;
  logic response_error;
  logic [31:0] response_rdata;
  logic core_ready;

  ahb_slave u_ahb_slave (
    .clk_ahb(clk_ahb_root),
    .rst_ahb_n(rst_ahb_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr[15:0]),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .read_index(read_index),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_index(write_index),
    .request_start(request_start),
    .request_write(request_write),
    .request_target(request_target),
    .request_addr(request_addr),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_rdata(response_rdata)
  );

  top_regs u_top_regs (
    .clk_ahb(clk_ahb_root),
    .rst_ahb_n(rst_ahb_n),
    .read_index(read_index),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_index(write_index),
    .write_data(ahb_hwdata[7:0]),
    .lock(lock),
    .core_ready(core_ready),
    .drop_request(drop_request),
    .drop_acknowledge(drop_acknowledge),
    .lane_enable(lane_enable),
    .irq(ahb_irq)
  );

  cfg_bridge u_cfg_bridge (
    .clk_ahb(clk_ahb_root),
    .rst_ahb_n(rst_ahb_n),
    .rst_core_ahb_n(rst_core_ahb_n),
    .request_start(request_start),
    .request_write(request_write),
    .request_target(request_target),
    .request_addr(request_addr),
    .request_wdata(ahb_hwdata),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_rdata(response_rdata),
    .clk_core(clk_core),
    .rst_core_sync_n(rst_core_sync_n[16]),
    .rst_ahb_core_n(rst_ahb_core_n),
    .target_ready({link_ready, lane_ready}),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ready(cfg_ready),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .drop_count(drop_count),
    .core_ready(core_ready)
  );

endmodule
