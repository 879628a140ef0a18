module latency_probe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import phy_bench_pkg::*;
  import frame_model_pkg::*;
  import record_check_pkg::*;

  localparam logic [31:0] TOP_STATUS = 32'h0004;

  // clocks
  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;
  longint edge_count;

  initial begin
    #0.35ns;
    forever begin
      clk_core = 1'b1;
      #470ps;
      clk_core = 1'b0;
      #471ps;
    end
  end

  initial begin
    #0.2ns;
    forever begin
      clk_ahb = 1'b1;
      #1ns;
      clk_ahb = 1'b0;
      #1ns;
    end
  end

  // the probe samples on the falling edge, so a register is counted from the rising edge that loaded it
  always @(posedge clk_core)
    edge_count <= edge_count + 1;

  // block ports
  logic rst_core_n = 1'b0;
  logic rst_ahb_n = 1'b0;
  logic rst_phy_n = 1'b0;
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic ahb_irq;
  logic [1:0] rec_valid;
  logic [1:0][255:0] rec_data;
  logic [1:0] rec_ready;
  logic [1:0] rec_credit;
  logic [19:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  arb_top dut (
    .clk_core(clk_core),
    .clk_ahb(clk_ahb),
    .rst_core_n(rst_core_n),
    .rst_ahb_n(rst_ahb_n),
    .rst_phy_n(rst_phy_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .rec0_valid(rec_valid[0]),
    .rec0_data(rec_data[0]),
    .rec0_ready(rec_ready[0]),
    .rec0_credit(rec_credit[0]),
    .rec1_valid(rec_valid[1]),
    .rec1_data(rec_data[1]),
    .rec1_ready(rec_ready[1]),
    .rec1_credit(rec_credit[1]),
    .phy_rx_p(4'b0101),
    .phy_rx_n(4'b1010),
    .phy_refclk_p(1'b0),
    .phy_refclk_n(1'b1),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  ahb_master u_ahb (
    .clk(clk_ahb),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp)
  );

  link_sink u_sink0 (
    .clk(clk_core),
    .cycle(edge_count),
    .valid(rec_valid[0]),
    .data(rec_data[0]),
    .ready(rec_ready[0]),
    .credit(rec_credit[0])
  );

  link_sink u_sink1 (
    .clk(clk_core),
    .cycle(edge_count),
    .valid(rec_valid[1]),
    .data(rec_data[1]),
    .ready(rec_ready[1]),
    .credit(rec_credit[1])
  );

  // lane fifo read side, seen through the hierarchy
  logic [3:0] read_strobe;
  logic [3:0] read_sof;
  logic [3:0] read_eof;
  logic [3:0][63:0] read_data;

  assign read_strobe[0] = dut.u_lane_fifo0.pop;
  assign read_sof[0] = dut.u_lane_fifo0.head.sof;
  assign read_eof[0] = dut.u_lane_fifo0.head.eof;
  assign read_data[0] = dut.u_lane_fifo0.head.data;
  assign read_strobe[1] = dut.u_lane_fifo1.pop;
  assign read_sof[1] = dut.u_lane_fifo1.head.sof;
  assign read_eof[1] = dut.u_lane_fifo1.head.eof;
  assign read_data[1] = dut.u_lane_fifo1.head.data;
  assign read_strobe[2] = dut.u_lane_fifo2.pop;
  assign read_sof[2] = dut.u_lane_fifo2.head.sof;
  assign read_eof[2] = dut.u_lane_fifo2.head.eof;
  assign read_data[2] = dut.u_lane_fifo2.head.data;
  assign read_strobe[3] = dut.u_lane_fifo3.pop;
  assign read_sof[3] = dut.u_lane_fifo3.head.sof;
  assign read_eof[3] = dut.u_lane_fifo3.head.eof;
  assign read_data[3] = dut.u_lane_fifo3.head.data;

  // decoder pins, for the notice lead
  logic [3:0] notice_valid;
  logic [3:0][31:0] notice_seq;
  logic [3:0] decoder_valid;
  logic [3:0] decoder_drained;
  logic [3:0][31:0] decoder_seq;

  assign notice_valid = dut.notice_valid;
  assign notice_seq = dut.notice_seq;
  assign decoder_valid = dut.rec_valid;
  assign decoder_drained = dut.rec_drained;
  for (genvar n = 0; n < 4; n++) begin : g_decoder_seq
    assign decoder_seq[n] = dut.rec_data[n][239:208];
  end

  link_checker scoreboard[2];
  line_model model[4];
  traffic_source traffic;

  int latency_limit = 17;
  real watchdog_us = 200.0;
  int seed = 1;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1us);
    miss($sformatf("watchdog expired at %0t", $realtime));
    $finish(0);
  end

  // frames as the lane fifo will read them
  class probe_frame;
    byte_queue bytes;
    int channel;
    int unsigned seq[$];
    int last_byte[$];
  endclass

  probe_frame lane_frames[4][$];
  probe_frame reading[4];
  int word_index[4];

  // edge at which the fifo read register took a message's last word, per port and line key
  longint taken_edge[2][longint];
  int lane_words_read;

  always @(negedge clk_core) begin
    for (int n = 0; n < 4; n++) begin
      if (read_strobe[n] === 1'b1) begin
        lane_words_read++;
        if (read_sof[n]) begin
          if (lane_frames[n].size() == 0) begin
            miss($sformatf("lane %0d read a frame that the probe never sent", n));
            reading[n] = null;
          end else begin
            reading[n] = lane_frames[n].pop_front();
          end
          word_index[n] = 0;
        end else begin
          word_index[n]++;
        end

        if (reading[n] != null) begin
          logic [63:0] word;
          bit last;
          word = '0;
          for (int b = 0; b < 8; b++)
            if (8 * word_index[n] + b < reading[n].bytes.size())
              word[8 * b +: 8] = reading[n].bytes[8 * word_index[n] + b];
          last = 8 * (word_index[n] + 1) >= reading[n].bytes.size();
          if (word !== read_data[n] || last !== read_eof[n])
            miss($sformatf("lane %0d word %0d of a frame on channel %0d does not match what was sent",
                           n, word_index[n], reading[n].channel));

          // the read register takes the word at the next edge
          foreach (reading[n].seq[i])
            if (reading[n].last_byte[i] / 8 == word_index[n])
              taken_edge[n / 2][line_key(n % 2, reading[n].channel, reading[n].seq[i])] = edge_count + 1;
        end
      end
    end
  end

  // records at the link output register, and notices against records at the decoder pins
  link_entry_t link_log[2][$];
  longint notice_edge[4][longint];
  int least_notice_lead = 1000;

  always @(negedge clk_core) begin
    for (int p = 0; p < 2; p++)
      if (rec_valid[p] === 1'b1) begin
        link_entry_t entry;
        entry.cycle = edge_count;
        entry.data = rec_data[p];
        link_log[p].push_back(entry);
      end

    for (int n = 0; n < 4; n++) begin
      if (notice_valid[n] === 1'b1)
        notice_edge[n][longint'(notice_seq[n])] = edge_count;
      if (decoder_valid[n] === 1'b1 && decoder_drained[n] === 1'b0
          && notice_edge[n].exists(longint'(decoder_seq[n]))) begin
        int lead;
        lead = int'(edge_count - notice_edge[n][longint'(decoder_seq[n])]);
        if (lead < least_notice_lead)
          least_notice_lead = lead;
        notice_edge[n].delete(longint'(decoder_seq[n]));
      end
    end
  end


  // first edge at which each record reaches a pipeline step, for the breakdown lines
  longint step_edge[string];
  longint drain_edge[4][$];
  int drain_channel[4][$];

  function automatic string step_key(int port, int line, int channel, int unsigned seq, string step);
    return $sformatf("%0d %0d %0d %0d %s", port, line, channel, seq, step);
  endfunction

  function automatic void mark_step(string key);
    if (!step_edge.exists(key))
      step_edge[key] = edge_count;
  endfunction

  function automatic longint step_after(string key, longint base);
    return step_edge.exists(key) ? step_edge[key] - base : -1;
  endfunction

  function automatic void mark_arbiter_input(int port, int line, logic valid, logic drained, logic [255:0] data);
    if (valid === 1'b1)
      mark_step(step_key(port, line, data[245:240], data[239:208], drained ? "drained at arbiter input" : "arbiter input"));
  endfunction

  always @(negedge clk_core) begin
    for (int n = 0; n < 4; n++) begin
      if (notice_valid[n] === 1'b1)
        mark_step(step_key(n / 2, n % 2, dut.notice_channel[n], notice_seq[n], "notice"));
      if (decoder_valid[n] === 1'b1)
        mark_step(step_key(n / 2, n % 2, dut.rec_data[n][245:240], decoder_seq[n],
                           decoder_drained[n] ? "drained at decoder pins" : "decoder pins"));
      if (dut.win_valid[n] === 1'b1 && dut.win_op[n] == 2'd2) begin
        drain_edge[n].push_back(edge_count);
        drain_channel[n].push_back(int'(dut.win_addr[n][7:2]));
      end
    end
    mark_arbiter_input(0, 0, dut.u_arbiter0.rec_valid[0], dut.u_arbiter0.rec_drained[0], dut.u_arbiter0.rec_data[0]);
    mark_arbiter_input(0, 1, dut.u_arbiter0.rec_valid[1], dut.u_arbiter0.rec_drained[1], dut.u_arbiter0.rec_data[1]);
    mark_arbiter_input(1, 0, dut.u_arbiter1.rec_valid[0], dut.u_arbiter1.rec_drained[0], dut.u_arbiter1.rec_data[0]);
    mark_arbiter_input(1, 1, dut.u_arbiter1.rec_valid[1], dut.u_arbiter1.rec_drained[1], dut.u_arbiter1.rec_data[1]);
    for (int p = 0; p < 2; p++)
      if (dut.link_valid[p] === 1'b1)
        mark_step(step_key(p, dut.link_data[p][251], dut.link_data[p][245:240], dut.link_data[p][239:208],
                           "arbiter output"));
  end

  // traffic
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_port_idle(int port, int settle = 150);
    int guard;
    guard = 0;
    while (!(lane_idle(2 * port) && lane_idle(2 * port + 1))) begin
      @(posedge clk_core);
      guard++;
      if (guard > 200000) begin
        miss($sformatf("lanes of port %0d never went idle", port));
        break;
      end
    end
    wait_cycles(settle);
  endtask

  function automatic probe_frame build(int port, int channel, int lengths[$], int split_length = 0,
                                       int split_at = 0);
    probe_frame frame;
    int position;
    frame = new();
    frame.channel = channel;
    position = 50;
    if (traffic.split_rest[port][channel].size() > 0) begin
      frame.seq.push_back(traffic.next_number[port][channel] - 1);
      position += traffic.split_rest[port][channel].size();
      frame.last_byte.push_back(position - 1);
    end
    foreach (lengths[i]) begin
      frame.seq.push_back(traffic.next_number[port][channel] + i);
      position += lengths[i];
      frame.last_byte.push_back(position - 1);
    end
    frame.bytes = traffic.make_frame(port, channel, lengths, split_length, split_at);
    return frame;
  endfunction

  function automatic void send(int lane, probe_frame frame, int idle_before = 0);
    lane_frames[lane].push_back(frame);
    void'(traffic.queue_frame(lane, frame.bytes, idle_before));
  endfunction

  function automatic int message_length();
    int choices[3] = '{16, 40, 64};
    return choices[$urandom % 3];
  endfunction

  // first copies from line A alone
  longint first_copy_key[2][$];
  int first_copies_expected;
  int first_copies_measured;
  int worst_first_copy = -1;
  string worst_first_copy_steps;

  task automatic run_first_copies(int frames);
    int channels[4] = '{3, 14, 41, 63};
    int end_bytes[8];
    string text;
    for (int i = 0; i < frames; i++)
      for (int port = 0; port < 2; port++) begin
        probe_frame frame;
        int lengths[$];
        int count;
        int split_length;
        int split_at;
        count = 1 + int'($urandom % 5);
        for (int k = 0; k < count; k++)
          lengths.push_back(message_length());
        split_length = 0;
        split_at = 0;
        if ($urandom % 2 == 0) begin
          split_length = message_length();
          split_at = 1 + int'($urandom % (split_length - 1));
        end
        frame = build(port, channels[$urandom % 4], lengths, split_length, split_at);
        foreach (frame.seq[k]) begin
          first_copy_key[port].push_back(line_key(0, frame.channel, frame.seq[k]));
          end_bytes[frame.last_byte[k] % 8]++;
        end
        send(2 * port, frame, int'($urandom % 4));
      end
    wait_port_idle(0);
    wait_port_idle(1);
    text = "";
    foreach (end_bytes[b])
      text = {text, $sformatf(" %0d", end_bytes[b])};
    $display("first copies ending at byte 0 to 7 of their last word:%s", text);

    for (int port = 0; port < 2; port++) begin
      bit wanted[longint];
      foreach (first_copy_key[port][i])
        wanted[first_copy_key[port][i]] = 1'b1;
      first_copies_expected += wanted.size();
      foreach (link_log[port][i]) begin
        logic [255:0] data;
        longint key;
        int latency;
        data = link_log[port][i].data;
        key = line_key(data[251], data[245:240], data[239:208]);
        if (!wanted.exists(key))
          continue;
        wanted.delete(key);
        if (data[255:252] != 4'd1 || data[250] || !taken_edge[port].exists(key)) begin
          miss($sformatf("first copy port %0d channel %0d number %0d left as kind %0d drained %0d",
                         port, data[245:240], data[239:208], data[255:252], data[250]));
          continue;
        end
        latency = int'(link_log[port][i].cycle - taken_edge[port][key]);
        $display("LATENCY first_copy port %0d channel %0d number %0d cycles %0d",
                 port, data[245:240], data[239:208], latency);
        first_copies_measured++;
        if (latency > worst_first_copy) begin
          longint base;
          int channel;
          int unsigned seq;
          base = taken_edge[port][key];
          channel = data[245:240];
          seq = data[239:208];
          worst_first_copy = latency;
          worst_first_copy_steps = $sformatf(
              "port %0d channel %0d number %0d: decoder pins %0d, arbiter input %0d, arbiter output %0d, link %0d",
              port, channel, seq, step_after(step_key(port, 0, channel, seq, "decoder pins"), base),
              step_after(step_key(port, 0, channel, seq, "arbiter input"), base),
              step_after(step_key(port, 0, channel, seq, "arbiter output"), base), latency);
        end
      end
      foreach (wanted[key])
        miss($sformatf("first copy port %0d channel %0d number %0d never reached the link",
                       port, int'(key[39:32]), key[31:0]));
    end
  endtask

  // held runs: one line loses a frame, its next frame is held, and the twin's copy of the lost frame fills
  int held_runs_expected;
  int held_runs_measured;
  int worst_held_run = -1;
  int worst_spacing = 0;

  task automatic run_held(int port, int channel, int held_line, int lost_lengths[$], int held_lengths[$]);
    probe_frame sync;
    probe_frame lost;
    probe_frame ahead;
    int filler_line;
    int mark;
    int board_mark;
    int unsigned filler_seq;
    int unsigned first_seq;
    record_expect_t expected[$];
    longint filler_key;
    longint filler_out;
    longint held_out[$];
    int first_latency;
    int spacing;

    filler_line = 1 - held_line;
    held_runs_expected++;

    // both lines carry one frame, so the channel is synchronized and both lines are up
    sync = build(port, channel, '{16});
    send(2 * port, sync);
    send(2 * port + 1, sync);
    wait_port_idle(port);

    mark = link_log[port].size();
    board_mark = scoreboard[port].log.size();
    lost = build(port, channel, lost_lengths);
    ahead = build(port, channel, held_lengths);
    filler_seq = lost.seq[lost.seq.size() - 1];
    first_seq = ahead.seq[0];

    send(2 * port + held_line, ahead);
    wait_port_idle(port);
    if (link_log[port].size() != mark)
      miss($sformatf("held run port %0d channel %0d: a record left before its filler", port, channel));
    send(2 * port + filler_line, lost);
    wait_port_idle(port);
    send(2 * port + filler_line, ahead);
    wait_port_idle(port);

    foreach (lost.seq[i])
      expected.push_back(expect_record(1, lost.seq[i], 0, filler_line, 0));
    foreach (ahead.seq[i])
      expected.push_back(expect_record(1, ahead.seq[i], 0, held_line, 1));
    scoreboard[port].check_list($sformatf("held run port %0d channel %0d", port, channel), channel,
                                board_mark, expected);

    filler_key = line_key(filler_line, channel, filler_seq);
    filler_out = -1;
    for (int i = mark; i < link_log[port].size(); i++) begin
      logic [255:0] data;
      data = link_log[port][i].data;
      if (data[245:240] != channel || data[255:252] != 4'd1)
        continue;
      if (data[239:208] == filler_seq && data[251] == filler_line && !data[250])
        filler_out = link_log[port][i].cycle;
      if (data[239:208] - first_seq < held_lengths.size() && data[251] == held_line && data[250])
        held_out.push_back(link_log[port][i].cycle);
    end
    if (filler_out < 0 || held_out.size() != held_lengths.size() || !taken_edge[port].exists(filler_key)) begin
      miss($sformatf("held run port %0d channel %0d: filler or held records missing", port, channel));
      return;
    end

    first_latency = int'(held_out[0] - taken_edge[port][filler_key]);
    spacing = 1;
    for (int i = 1; i < held_out.size(); i++)
      if (held_out[i] - held_out[i - 1] > spacing)
        spacing = int'(held_out[i] - held_out[i - 1]);
    $display("LATENCY held_run port %0d channel %0d held_line %0d filler %0d first %0d records %0d filler_cycles %0d cycles %0d spacing %0d",
             port, channel, held_line, filler_seq, first_seq, held_out.size(),
             int'(filler_out - taken_edge[port][filler_key]), first_latency, spacing);
    begin
      longint base;
      longint first_drain;
      int decoder;
      base = taken_edge[port][filler_key];
      decoder = 2 * port + held_line;
      first_drain = -1;
      foreach (drain_edge[decoder][i])
        if (first_drain < 0 && drain_channel[decoder][i] == channel && drain_edge[decoder][i] > base - 20)
          first_drain = drain_edge[decoder][i] - base;
      $display("steps of held run port %0d channel %0d, cycles after the filler's last-word read: previous record of the filler's frame at arbiter input %0d, filler notice at decoder pins %0d, filler at decoder pins %0d, filler at arbiter input %0d, first drain command %0d, first held record at decoder pins %0d, arbiter input %0d, arbiter output %0d, link %0d",
               port, channel,
               lost.seq.size() > 1 ? step_after(step_key(port, filler_line, channel, filler_seq - 1, "arbiter input"), base) : -1,
               step_after(step_key(port, filler_line, channel, filler_seq, "notice"), base),
               step_after(step_key(port, filler_line, channel, filler_seq, "decoder pins"), base),
               step_after(step_key(port, filler_line, channel, filler_seq, "arbiter input"), base),
               first_drain,
               step_after(step_key(port, held_line, channel, first_seq, "drained at decoder pins"), base),
               step_after(step_key(port, held_line, channel, first_seq, "drained at arbiter input"), base),
               step_after(step_key(port, held_line, channel, first_seq, "arbiter output"), base), first_latency);
    end
    held_runs_measured++;
    if (first_latency > worst_held_run)
      worst_held_run = first_latency;
    if (spacing > worst_spacing)
      worst_spacing = spacing;
  endtask

  task automatic run_held_runs();
    for (int port = 0; port < 2; port++) begin
      run_held(port, 20, 0, '{16}, '{16, 16, 16});
      run_held(port, 21, 0, '{40}, '{64, 16, 40, 16});
      run_held(port, 22, 1, '{64}, '{40, 64});
      run_held(port, 23, 0, '{16, 40}, '{16, 64, 40});
      run_held(port, 24, 1, '{40, 16}, '{16});
      run_held(port, 25, 1, '{64, 64, 40}, '{64});
      run_held(port, 26, 0, '{16, 16}, '{16, 16});
      run_held(port, 27, 1, '{64, 16}, '{40, 40, 16});
    end
  endtask

  // reset and sweep
  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_phy_n = 1'b0;
    rst_ahb_n = 1'b0;
    wait_cycles(6);
    u_sink0.armed = 1'b1;
    u_sink1.armed = 1'b1;
    #14ns;
    rst_core_n = 1'b1;
    #0.29ns;
    rst_phy_n = 1'b1;
    @(posedge clk_ahb);
    #0.1ns;
    rst_ahb_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int guard;
    status = '0;
    for (guard = 0; guard < 400 && status[0] !== 1'b1; guard++)
      u_ahb.read32(TOP_STATUS, status);
    if (status[0] !== 1'b1)
      miss("STATUS core ready never rose");
    for (guard = 0; guard < 5000 && !(rec_ready[0] === 1'b1 && rec_ready[1] === 1'b1); guard++)
      @(posedge clk_core);
    if (!(rec_ready[0] === 1'b1 && rec_ready[1] === 1'b1))
      miss("rec0_ready and rec1_ready never rose");
  endtask

  initial begin
    int frames = 40;
    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    scoreboard[0] = new(0);
    scoreboard[1] = new(1);
    traffic = new();
    for (int d = 0; d < 4; d++) begin
      model[d] = new(d % 2);
      traffic.model[d] = model[d];
    end
    traffic.scoreboard = scoreboard;
    u_sink0.scoreboard = scoreboard[0];
    u_sink0.port = 0;
    u_sink1.scoreboard = scoreboard[1];
    u_sink1.port = 1;
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 64; c++)
        traffic.next_number[p][c] = 1000 * c + 100 * p + 17;

    reset_all();
    wait_core_ready();
    $display("LIMIT latency_cycles %0d", latency_limit);

    run_first_copies(frames);
    run_held_runs();
    scoreboard[0].check_complete("probe");
    scoreboard[1].check_complete("probe");

    $display("steps of the worst first copy, cycles after its last-word read, %s", worst_first_copy_steps);
    $display("COUNT first_copies %0d of %0d", first_copies_measured, first_copies_expected);
    $display("COUNT held_runs %0d of %0d", held_runs_measured, held_runs_expected);
    $display("notice lead at the decoder pins, least: %0d cycles", least_notice_lead);
    $display("held runs, largest step between held records: %0d cycles", worst_spacing);
    $display("lane words read: %0d", lane_words_read);
    if (first_copies_measured > 0)
      $display("FIGURE latency_first_copy_cycles %0d", worst_first_copy);
    if (held_runs_measured > 0)
      $display("FIGURE latency_held_run_cycles %0d", worst_held_run);
    $display("PROBE END misses %0d", error_count);
    $finish(0);
  end

endmodule
