module arb_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import phy_bench_pkg::*;
  import frame_model_pkg::*;
  import record_check_pkg::*;

  // register map
  localparam logic [31:0] TOP_ID = 32'h0000;
  localparam logic [31:0] TOP_STATUS = 32'h0004;
  localparam logic [31:0] TOP_PHY_CTRL = 32'h0008;
  localparam logic [31:0] TOP_IRQ_STATUS = 32'h000C;
  localparam logic [31:0] TOP_IRQ_ENABLE = 32'h0010;
  localparam logic [31:0] TOP_LANE_DROPS = 32'h0020;

  localparam logic [31:0] DEC_PORT_BASE = 32'h000;
  localparam logic [31:0] DEC_CHAN_EN_LOW = 32'h004;
  localparam logic [31:0] DEC_CHAN_EN_HIGH = 32'h008;
  localparam logic [31:0] DEC_FRAMES = 32'h010;
  localparam logic [31:0] DEC_HDR_ERRORS = 32'h014;
  localparam logic [31:0] DEC_FCS_ERRORS = 32'h018;
  localparam logic [31:0] DEC_RECORDS = 32'h01C;
  localparam logic [31:0] DEC_DROPS = 32'h020;
  localparam logic [31:0] DEC_SPLIT_LOST = 32'h024;
  localparam logic [31:0] DEC_TEMPLATE = 32'h100;
  localparam logic [31:0] DEC_CHAN_BANK = 32'h200;

  localparam logic [31:0] ARB_LINE_CTRL = 32'h000;
  localparam logic [31:0] ARB_LINE_TIMEOUT = 32'h004;
  localparam logic [31:0] ARB_CHANNEL_WAIT = 32'h008;
  localparam logic [31:0] ARB_LINE_STATUS = 32'h00C;
  localparam logic [31:0] ARB_COMMITS = 32'h010;
  localparam logic [31:0] ARB_SQUASHES = 32'h014;
  localparam logic [31:0] ARB_HOLDS = 32'h018;
  localparam logic [31:0] ARB_DROPS = 32'h01C;
  localparam logic [31:0] ARB_GAPS = 32'h020;
  localparam logic [31:0] ARB_OVERLOADS = 32'h024;
  localparam logic [31:0] ARB_REPLACEMENTS = 32'h028;
  localparam logic [31:0] ARB_WITHDRAWS = 32'h02C;

  function automatic logic [31:0] decoder_base(int decoder);
    return 32'h1000 + 32'h1000 * decoder;
  endfunction

  function automatic logic [31:0] arbiter_base(int port);
    return 32'h8000 + 32'h1000 * port;
  endfunction

  // clocks
  real period_ns = 0.941;
  int core_high_ps;
  int core_low_ps;
  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;
  longint cycle;
  bit core_clock_hold;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ps = int'(period_ns * 500.0);
    core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
    #0.35ns;
    forever begin
      if (core_clock_hold)
        wait (!core_clock_hold);
      clk_core = 1'b1;
      #(core_high_ps * 1ps);
      clk_core = 1'b0;
      #(core_low_ps * 1ps);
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

  always @(posedge clk_core)
    cycle <= cycle + 1;

  longint core_released;

  always @(posedge rst_core_n)
    core_released = cycle;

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
  logic rec0_valid;
  logic [255:0] rec0_data;
  logic rec0_ready;
  logic rec0_credit;
  logic rec1_valid;
  logic [255:0] rec1_data;
  logic rec1_ready;
  logic rec1_credit;
  logic [3:0] phy_rx_p = 4'b0101;
  logic [3:0] phy_rx_n = 4'b1010;
  logic phy_refclk_p = 1'b0;
  logic phy_refclk_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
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
    .rec0_valid(rec0_valid),
    .rec0_data(rec0_data),
    .rec0_ready(rec0_ready),
    .rec0_credit(rec0_credit),
    .rec1_valid(rec1_valid),
    .rec1_data(rec1_data),
    .rec1_ready(rec1_ready),
    .rec1_credit(rec1_credit),
    .phy_rx_p(phy_rx_p),
    .phy_rx_n(phy_rx_n),
    .phy_refclk_p(phy_refclk_p),
    .phy_refclk_n(phy_refclk_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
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
    .cycle(cycle),
    .valid(rec0_valid),
    .data(rec0_data),
    .ready(rec0_ready),
    .credit(rec0_credit)
  );

  link_sink u_sink1 (
    .clk(clk_core),
    .cycle(cycle),
    .valid(rec1_valid),
    .data(rec1_data),
    .ready(rec1_ready),
    .credit(rec1_credit)
  );

  // a decoder of the bench's own, driven and checked at its ports
  localparam int REPORT_ENTRIES = 4;
  localparam int OUTPUT_QUEUE = 4;

  logic solo_clock_on = 1'b0;
  logic solo_clock;
  logic solo_rst_n = 1'b0;
  logic solo_lane_valid = 1'b0;
  logic solo_lane_sof = 1'b0;
  logic solo_lane_eof = 1'b0;
  logic [2:0] solo_lane_bytes = 3'd0;
  logic solo_lane_err = 1'b0;
  logic [63:0] solo_lane_data = '0;
  logic solo_rec_ready = 1'b1;
  logic solo_win_valid = 1'b0;
  logic [1:0] solo_win_op = 2'd0;
  logic [1:0] solo_win_tag = 2'd0;
  logic [7:0] solo_win_addr = '0;
  logic solo_cfg_valid = 1'b0;
  logic solo_cfg_write = 1'b0;
  logic [9:0] solo_cfg_addr = '0;
  logic [31:0] solo_cfg_wdata = '0;

  // outputs are wires, so that bits past a narrower port read 0
  wire solo_lane_ready;
  wire solo_notice_valid;
  wire [5:0] solo_notice_channel;
  wire [31:0] solo_notice_seq;
  wire solo_rec_valid;
  wire [255:0] solo_rec_data;
  wire [1:0] solo_rec_tag;
  wire solo_rec_drained;
  wire solo_frame_valid;
  wire solo_frame_ok;
  wire [5:0] solo_frame_channel;
  wire [31:0] solo_frame_first;
  wire [11:0] solo_frame_count;
  wire solo_cfg_ready;
  wire solo_cfg_rvalid;
  wire [31:0] solo_cfg_rdata;
  wire [3:0] solo_scan_out;

  // the clock runs only while the decoder run uses it, and solo_clock_on changes only while clk_core is low
  assign solo_clock = clk_core & solo_clock_on;

  line_decoder u_solo_decoder (
    .clk_core(solo_clock),
    .rst_n(solo_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(solo_scan_out),
    .lane_valid(solo_lane_valid),
    .lane_sof(solo_lane_sof),
    .lane_eof(solo_lane_eof),
    .lane_bytes(solo_lane_bytes),
    .lane_err(solo_lane_err),
    .lane_data(solo_lane_data),
    .lane_ready(solo_lane_ready),
    .rec_notice_valid(solo_notice_valid),
    .rec_notice_channel(solo_notice_channel),
    .rec_notice_seq(solo_notice_seq),
    .rec_valid(solo_rec_valid),
    .rec_ready(solo_rec_ready),
    .rec_data(solo_rec_data),
    .rec_tag(solo_rec_tag),
    .rec_drained(solo_rec_drained),
    .rec_frame_valid(solo_frame_valid),
    .rec_frame_ok(solo_frame_ok),
    .rec_frame_channel(solo_frame_channel),
    .rec_frame_first(solo_frame_first),
    .rec_frame_count(solo_frame_count),
    .win_valid(solo_win_valid),
    .win_op(solo_win_op),
    .win_tag(solo_win_tag),
    .win_addr(solo_win_addr),
    .cfg_valid(solo_cfg_valid),
    .cfg_write(solo_cfg_write),
    .cfg_addr(solo_cfg_addr),
    .cfg_wdata(solo_cfg_wdata),
    .cfg_ready(solo_cfg_ready),
    .cfg_rvalid(solo_cfg_rvalid),
    .cfg_rdata(solo_cfg_rdata)
  );

  // lane words, one a cycle, driven at the falling edge
  typedef struct {
    bit valid;
    bit sof;
    bit eof;
    logic [2:0] bytes;
    bit err;
    logic [63:0] data;
    int frame;
  } solo_word_t;

  solo_word_t solo_words[$];
  decoder_frame solo_expected[$];
  decoder_frame solo_frames[int];
  int solo_serial;
  line_model solo_model;
  string solo_case = "";
  bit solo_checking;
  int solo_seen_records;
  int solo_whole_drops;

  // window commands: each live record is released a few cycles after it leaves, unless release is off
  bit solo_release_on = 1'b1;
  int solo_release_delay = 2;
  int solo_release_tags[$];
  longint solo_release_due[$];
  bit solo_tag_taken[4];

  longint solo_notice_cycle[$];
  int solo_notice_channel_seen[$];
  int unsigned solo_notice_number[$];

  always @(negedge clk_core) begin
    solo_word_t word;
    if (solo_words.size() > 0) begin
      word = solo_words.pop_front();
      if (word.valid && word.eof && solo_frames.exists(word.frame))
        solo_frames[word.frame].end_cycle = cycle;
    end else begin
      word = '{valid: 1'b0, sof: 1'b0, eof: 1'b0, bytes: 3'd0, err: 1'b0, data: 64'd0, frame: -1};
    end
    solo_lane_valid = word.valid;
    solo_lane_sof = word.sof;
    solo_lane_eof = word.eof;
    solo_lane_bytes = word.bytes;
    solo_lane_err = word.err;
    solo_lane_data = word.data;
  end

  // a report in the same cycle as a live record belongs to an earlier frame, so it is taken first
  always @(negedge clk_core) begin
    if (solo_checking) begin
      if (solo_frame_valid === 1'b1)
        solo_take_report();
      if (solo_notice_valid === 1'b1) begin
        solo_notice_cycle.push_back(cycle);
        solo_notice_channel_seen.push_back(solo_notice_channel);
        solo_notice_number.push_back(solo_notice_seq);
      end
      if (solo_rec_valid === 1'b1)
        solo_take_record();
    end
    if (solo_release_on && solo_release_tags.size() > 0 && cycle >= solo_release_due[0]) begin
      solo_win_valid = 1'b1;
      solo_win_op = 2'd0;
      solo_win_tag = 2'(solo_release_tags.pop_front());
      void'(solo_release_due.pop_front());
      solo_tag_taken[solo_win_tag] = 1'b0;
    end else begin
      solo_win_valid = 1'b0;
    end
  end

  function automatic void solo_take_report();
    decoder_frame frame;
    int unsigned first;
    int unsigned count;
    if (solo_expected.size() == 0) begin
      miss($sformatf("%s: frame report ok %0d channel %0d first %0h count %0d with no frame outstanding", solo_case,
                     solo_frame_ok, solo_frame_channel, solo_frame_first, solo_frame_count));
      return;
    end
    frame = solo_expected[0];

    // a report ahead of the next reporting frame's last word belongs to no frame that reports
    if (frame.end_cycle < 0 || cycle <= frame.end_cycle + 1) begin
      miss($sformatf("%s: frame report ok %0d channel %0d first %0h count %0d before the last word of %s, the next frame to report",
                     solo_case, solo_frame_ok, solo_frame_channel, solo_frame_first, solo_frame_count, frame.name));
      return;
    end
    void'(solo_expected.pop_front());
    first = frame.sent > 0 ? frame.first_sent : frame.sph;
    count = frame.sent > 0 ? frame.last_sent - frame.first_sent + 1 : 0;
    if (!frame.drops_allowed && frame.sent < frame.records.size())
      miss($sformatf("%s: report of %s after %0d of its %0d records", solo_case, frame.name, frame.sent,
                     frame.records.size()));

    // a frame that ends inside its sph number reports a free first number
    if (solo_frame_ok !== frame.ok || solo_frame_channel !== 6'(frame.channel)
        || (frame.length >= 46 && solo_frame_first !== first) || solo_frame_count !== 12'(count))
      miss($sformatf("%s: report of %s is ok %0d channel %0d first %0h count %0d, expected ok %0d channel %0d first %0h count %0d",
                     solo_case, frame.name, solo_frame_ok, solo_frame_channel, solo_frame_first, solo_frame_count,
                     frame.ok, frame.channel, first, count));
  endfunction

  function automatic void solo_take_record();
    logic [255:0] data;
    int channel;
    int unsigned number;
    decoder_frame frame;
    int found;
    data = solo_rec_data;
    channel = data[245:240];
    number = data[239:208];
    solo_seen_records++;
    if (solo_rec_drained !== 1'b0) begin
      miss($sformatf("%s: drained record channel %0d number %0h with no drain command", solo_case, channel, number));
      return;
    end

    // pending entry, released later
    if (solo_tag_taken[solo_rec_tag])
      miss($sformatf("%s: record number %0h on pending entry %0d, which is still taken", solo_case, number,
                     solo_rec_tag));
    solo_tag_taken[solo_rec_tag] = 1'b1;
    solo_release_tags.push_back(solo_rec_tag);
    solo_release_due.push_back(cycle + solo_release_delay);

    // notice
    if (solo_notice_number.size() == 0) begin
      miss($sformatf("%s: record channel %0d number %0h without a notice", solo_case, channel, number));
    end else begin
      if (solo_notice_channel_seen[0] != channel || solo_notice_number[0] != number)
        miss($sformatf("%s: record channel %0d number %0h where the oldest notice is channel %0d number %0h",
                       solo_case, channel, number, solo_notice_channel_seen[0], solo_notice_number[0]));
      else if (cycle - solo_notice_cycle[0] < 5)
        miss($sformatf("%s: notice of number %0h only %0d cycles ahead of its record", solo_case, number,
                       cycle - solo_notice_cycle[0]));
      void'(solo_notice_cycle.pop_front());
      void'(solo_notice_channel_seen.pop_front());
      void'(solo_notice_number.pop_front());
    end

    if (solo_expected.size() == 0) begin
      miss($sformatf("%s: record channel %0d number %0h with no frame outstanding", solo_case, channel, number));
      return;
    end
    frame = solo_expected[0];
    found = -1;
    for (int i = frame.position; i < frame.records.size(); i++)
      if (found < 0 && frame.records[i].seq == number && (frame.drops_allowed || i == frame.position))
        found = i;
    if (found < 0) begin
      if (frame.position < frame.records.size())
        miss($sformatf("%s: record channel %0d number %0h where %s sends number %0h next", solo_case, channel,
                       number, frame.name, frame.records[frame.position].seq));
      else
        miss($sformatf("%s: record channel %0d number %0h ahead of the report of %s", solo_case, channel, number,
                       frame.name));
      return;
    end
    if (data !== frame.records[found].data)
      miss($sformatf("%s: content of number %0h of %s\n  got      %h\n  expected %h", solo_case, number,
                     frame.name, data, frame.records[found].data));
    if (frame.sent == 0)
      frame.first_sent = number;
    frame.last_sent = number;
    frame.sent++;
    frame.position = found + 1;
  endfunction

  link_checker scoreboard[2];
  line_model model[4];

  // watchdog
  real watchdog_us = 400.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1us);
    $display("MISS watchdog expired at %0t", $realtime);
    $display("BENCH FAIL");
    $finish(0);
  end

  traffic_source traffic;
  int seed = 1;
  int long_frame_pad;
  int port = 0;
  int lead = 0;

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_lanes_idle(int settle = 120);
    int guard;
    guard = 0;
    while (!(lane_idle(0) && lane_idle(1) && lane_idle(2) && lane_idle(3))) begin
      @(posedge clk_core);
      guard++;
      if (guard > 200000) begin
        miss("lanes never went idle");
        break;
      end
    end
    wait_cycles(settle);
  endtask

  task automatic wait_frame_sent(phy_frame frame);
    while (frame.state == FRAME_QUEUED || frame.state == FRAME_SENDING)
      @(posedge clk_core);
  endtask

  task automatic wait_ready();
    int guard;
    guard = 0;
    while (!(rec0_ready === 1'b1 && rec1_ready === 1'b1)) begin
      @(posedge clk_core);
      guard++;
      if (guard > 5000) begin
        miss("rec0_ready and rec1_ready never rose");
        break;
      end
    end
  endtask

  // STATUS bit 0 rises once every decoder and arbiter has swept its SRAMs
  task automatic wait_core_ready();
    logic [31:0] status;
    int guard;
    status = '0;
    for (guard = 0; guard < 400 && status[0] !== 1'b1; guard++)
      u_ahb.read32(TOP_STATUS, status);
    if (status[0] !== 1'b1)
      miss("STATUS core ready never rose");
  endtask

  // configuration helpers that keep the reference decoders in step
  task automatic set_template(int decoder, int template_number, int offsets[6]);
    logic [31:0] word0;
    logic [31:0] word1;
    word0 = {2'b00, 6'(offsets[3]), 2'b00, 6'(offsets[2]), 2'b00, 6'(offsets[1]), 2'b00, 6'(offsets[0])};
    word1 = {18'd0, 6'(offsets[5]), 2'b00, 6'(offsets[4])};
    u_ahb.write32(decoder_base(decoder) + DEC_TEMPLATE + 8 * template_number, word0);
    u_ahb.write32(decoder_base(decoder) + DEC_TEMPLATE + 8 * template_number + 4, word1);
    for (int k = 0; k < 6; k++)
      model[decoder].offsets[template_number][k] = offsets[k];
  endtask

  task automatic set_bank(int decoder, int channel, bit bank);
    u_ahb.write32(decoder_base(decoder) + DEC_CHAN_BANK + 4 * channel, 32'(bank));
    model[decoder].bank[channel] = bank;
  endtask

  task automatic check_decoder_counters(int decoder, string phase);
    u_ahb.read_check(decoder_base(decoder) + DEC_FRAMES, model[decoder].frames, '1, $sformatf("%s decoder %0d FRAMES", phase, decoder));
    u_ahb.read_check(decoder_base(decoder) + DEC_HDR_ERRORS, model[decoder].header_errors, '1, $sformatf("%s decoder %0d HDR_ERRORS", phase, decoder));
    u_ahb.read_check(decoder_base(decoder) + DEC_FCS_ERRORS, model[decoder].fcs_errors, '1, $sformatf("%s decoder %0d FCS_ERRORS", phase, decoder));
    u_ahb.read_check(decoder_base(decoder) + DEC_RECORDS, model[decoder].records, '1, $sformatf("%s decoder %0d RECORDS", phase, decoder));
    u_ahb.read_check(decoder_base(decoder) + DEC_DROPS, 0, '1, $sformatf("%s decoder %0d DROPS", phase, decoder));
    u_ahb.read_check(decoder_base(decoder) + DEC_SPLIT_LOST, model[decoder].split_lost, '1, $sformatf("%s decoder %0d SPLIT_LOST", phase, decoder));
  endtask

  task automatic check_arbiter_counters(int port, string phase);
    u_ahb.read_check(arbiter_base(port) + ARB_COMMITS, scoreboard[port].messages, '1, $sformatf("%s arbiter %0d COMMITS", phase, port));
    u_ahb.read_check(arbiter_base(port) + ARB_REPLACEMENTS, scoreboard[port].replacements, '1, $sformatf("%s arbiter %0d REPLACEMENTS", phase, port));
    u_ahb.read_check(arbiter_base(port) + ARB_WITHDRAWS, scoreboard[port].withdraws, '1, $sformatf("%s arbiter %0d WITHDRAWS", phase, port));
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] value);
    u_ahb.read32(address, value);
  endtask

  // resets
  task automatic reset_all(realtime core_length = 14ns, int ahb_cycles = 6);
    rst_core_n = 1'b0;
    rst_phy_n = 1'b0;
    @(posedge clk_ahb);
    #0.1ns;
    rst_ahb_n = 1'b0;
    fork
      begin
        #(core_length);
        rst_core_n = 1'b1;

        // the bench's own decoder, unclocked outside the decoder run, leaves reset with the core
        solo_rst_n = 1'b1;
      end
      begin
        wait_cycles(6);
        u_sink0.armed = 1'b1;
        u_sink1.armed = 1'b1;
      end
      begin
        #(core_length + 0.29ns);
        rst_phy_n = 1'b1;
      end
      begin
        repeat (ahb_cycles) @(posedge clk_ahb);
        #0.1ns;
        rst_ahb_n = 1'b1;
      end
    join
    for (int d = 0; d < 4; d++)
      model[d].reset();
    scoreboard[0].new_epoch();
    scoreboard[1].new_epoch();
  endtask

  task automatic core_reset(realtime length = 14ns);
    #0.17ns;
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    for (int d = 0; d < 4; d++)
      model[d].reset();
    scoreboard[0].new_epoch();
    scoreboard[1].new_epoch();
  endtask

  task automatic ahb_reset(int ahb_cycles = 6);
    @(posedge clk_ahb);
    #0.1ns;
    rst_ahb_n = 1'b0;
    repeat (ahb_cycles) @(posedge clk_ahb);
    #0.1ns;
    rst_ahb_n = 1'b1;
  endtask

  // the slave answers idle while rst_ahb_n is asserted
  bit ahb_in_reset;

  always @(posedge clk_ahb)
    ahb_in_reset <= (rst_ahb_n === 1'b0);

  always @(negedge clk_ahb)
    if (ahb_in_reset && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_irq !== 1'b0))
      miss($sformatf("during rst_ahb_n: hreadyout %b hresp %b irq %b", ahb_hreadyout, ahb_hresp, ahb_irq));

  function automatic longint find_record(int port, int channel, int kind, int unsigned seq, int first_index);
    for (int i = first_index; i < scoreboard[port].log.size(); i++)
      if (scoreboard[port].log[i].data[245:240] == channel && scoreboard[port].log[i].data[255:252] == kind
          && scoreboard[port].log[i].data[239:208] == seq)
        return scoreboard[port].log[i].cycle;
    return -1;
  endfunction

  task automatic arbiter_counter(int port, logic [31:0] offset, output int value);
    logic [31:0] data;
    u_ahb.read32(arbiter_base(port) + offset, data);
    value = data;
  endtask

  task automatic check_counter_rise(int port, logic [31:0] offset, string counter, int old_value, int rise,
                                    string name);
    int value;
    arbiter_counter(port, offset, value);
    if (value - old_value != rise)
      miss($sformatf("%s: %s rose by %0d, expected %0d", name, counter, value - old_value, rise));
  endtask

  // COMMITS to WITHDRAWS, in register order
  task automatic arbiter_counters(int port, output int values[8]);
    for (int i = 0; i < 8; i++)
      arbiter_counter(port, ARB_COMMITS + 32'(4 * i), values[i]);
  endtask

  task automatic run_workload();
    int channels[4] = '{0, 5, 17, 63};
    int packets = 300;
    int lag = 18;
    longint records;
    longint cycles;
    void'($value$plusargs("packets=%d", packets));
    traffic.next_number[0][63] = 32'hFFFF_FFC0;
    traffic.next_number[1][17] = 32'hFFFF_FF80;
    u_sink0.target = 32;
    u_sink1.target = 32;

    for (int port = 0; port < 2; port++) begin
      int lead;
      int trail;
      int carried_idle;
      int history[$];
      lead = port == 0 ? 0 : 3;
      trail = port == 0 ? 1 : 2;
      carried_idle = 0;
      history = '{-1, -1};
      for (int i = 0; i < packets; i++) begin
        int channel;
        byte_queue frame;
        bit lose;
        lose = i > 8 && i < packets - 4 && ($urandom % 7 == 0);

        // a loss never takes a channel's first packet, which would synchronize the channel past it
        if (lose) begin
          int candidates[$];
          foreach (channels[k])
            if (channels[k] != history[history.size() - 1] && channels[k] != history[history.size() - 2]
                && channels[k] inside {history})
              candidates.push_back(channels[k]);
          lose = candidates.size() > 0;
          if (lose)
            channel = candidates[$urandom % candidates.size()];
        end
        if (lose) begin
          frame = traffic.uniform_frame(port, channel, random_range(1, 2));
          void'(traffic.queue_frame(trail, frame, i == 0 ? lag : 0));
          carried_idle += traffic.word_count(frame);
          frame = traffic.uniform_frame(port, channel, random_range(5, 8));
          void'(traffic.queue_frame(lead, frame, carried_idle));
          void'(traffic.queue_frame(trail, frame));
          carried_idle = 0;
          i++;
        end else begin
          channel = channels[$urandom % 4];
          frame = traffic.uniform_frame(port, channel, random_range(1, 8));
          void'(traffic.queue_frame(lead, frame, carried_idle));
          void'(traffic.queue_frame(trail, frame, i == 0 ? lag : 0));
          carried_idle = 0;
        end
        history.push_back(channel);
      end
    end

    wait_lanes_idle(400);
    scoreboard[0].check_complete("workload");
    scoreboard[1].check_complete("workload");
    for (int d = 0; d < 4; d++)
      check_decoder_counters(d, "workload");
    check_arbiter_counters(0, "workload");
    check_arbiter_counters(1, "workload");

    records = 0;
    cycles = 0;
    scoreboard[0].drain_rate(records, cycles);
    scoreboard[1].drain_rate(records, cycles);
    if (cycles == 0) begin
      miss("workload: no run of held records was released");
      $display("FIGURE drain_records_per_kcycle 0");
    end else begin
      $display("held runs: %0d link records in %0d cycles", records, cycles);
      $display("FIGURE drain_records_per_kcycle %0d", (records * 1000) / cycles);
    end
  endtask

  task automatic wait_port_idle(int port, int settle = 120);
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

  task automatic sync_channel(int port, int channel);
    byte_queue frame;
    frame = traffic.uniform_frame(port, channel, 1);
    void'(traffic.queue_frame(2 * port, frame));
    void'(traffic.queue_frame(2 * port + 1, frame));
    wait_port_idle(port);
  endtask

  // keepalive traffic on one channel, lines 1 for line A, 2 for line B, 3 for both
  bit keepalive_on;
  int keepalive_serial;

  // a newer keepalive ends the older one, which may still be waiting out its interval
  task automatic keepalive(int port, int channel, int lines, int interval);
    byte_queue frame;
    int serial;
    serial = ++keepalive_serial;
    while (keepalive_on && serial == keepalive_serial) begin
      frame = traffic.uniform_frame(port, channel, 1);
      if (lines[0])
        void'(traffic.queue_frame(2 * port, frame));
      if (lines[1])
        void'(traffic.queue_frame(2 * port + 1, frame));
      wait_cycles(interval);
    end
  endtask

  task automatic run_arbitration();
    int mark;
    int unsigned e;
    int channel;
    record_expect_t expected[$];
    byte_queue frame;
    byte_queue filler;
    byte_queue ahead;
    byte_queue later;
    int old_count;
    int new_count;
    int holds;
    int drops;
    longint sent_cycle;
    longint gap_cycle;
    int later_spacing;
    phy_frame handle;
    logic [31:0] status;
    int lane_a;
    int lane_b;
    lane_a = 2 * port;
    lane_b = 2 * port + 1;

    // first record of a channel commits and sets the expected number
    channel = 20;
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][channel];
    frame = traffic.uniform_frame(port, channel, 1);
    void'(traffic.queue_frame(lane_b, frame));
    wait_port_idle(port);
    expected = {};
    expected.push_back(expect_record(1, e, 0, 1, 0));
    scoreboard[port].check_list("first record", channel, mark, expected);

    // commit on line A, squash on line B
    arbiter_counter(port, ARB_SQUASHES, old_count);
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][channel];
    frame = traffic.uniform_frame(port, channel, 4);
    void'(traffic.queue_frame(lane_a, frame));
    wait_port_idle(port);
    void'(traffic.queue_frame(lane_b, frame));
    wait_port_idle(port);
    expected = {};
    for (int i = 0; i < 4; i++)
      expected.push_back(expect_record(1, e + i, 0, 0, 0));
    scoreboard[port].check_list("commit and squash", channel, mark, expected);
    arbiter_counter(port, ARB_SQUASHES, new_count);
    if (new_count - old_count != 4)
      miss($sformatf("commit and squash: SQUASHES rose by %0d, expected 4", new_count - old_count));

    // both lines offer one number in one cycle
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][channel];
    frame = traffic.uniform_frame(port, channel, 3);
    void'(traffic.queue_frame(lane_a, frame));
    void'(traffic.queue_frame(lane_b, frame));
    wait_port_idle(port);
    expected = {};
    for (int i = 0; i < 3; i++)
      expected.push_back(expect_record(1, e + i, 0, 0, 0));
    scoreboard[port].check_list("same cycle", channel, mark, expected);

    // hold and drain
    arbiter_counter(port, ARB_HOLDS, holds);
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][channel];
    filler = traffic.uniform_frame(port, channel, 1);
    ahead = traffic.uniform_frame(port, channel, 3);
    void'(traffic.queue_frame(lane_a, ahead));
    wait_port_idle(port);
    if (scoreboard[port].log.size() != mark)
      miss("hold and drain: a record left before its filler");
    arbiter_counter(port, ARB_HOLDS, new_count);
    if (new_count - holds != 3)
      miss($sformatf("hold and drain: HOLDS rose by %0d, expected 3", new_count - holds));
    void'(traffic.queue_frame(lane_b, filler));
    wait_port_idle(port);
    void'(traffic.queue_frame(lane_b, ahead));
    wait_port_idle(port);
    expected = {};
    expected.push_back(expect_record(1, e, 0, 1, 0));
    for (int i = 1; i < 4; i++)
      expected.push_back(expect_record(1, e + i, 0, 0, 1));
    scoreboard[port].check_list("hold and drain", channel, mark, expected);

    // window full, then beyond the window
    arbiter_counter(port, ARB_HOLDS, holds);
    arbiter_counter(port, ARB_DROPS, drops);
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][channel];
    filler = traffic.uniform_frame(port, channel, 1);
    ahead = traffic.uniform_frame(port, channel, 6);
    void'(traffic.queue_frame(lane_a, ahead));
    wait_port_idle(port);
    void'(traffic.queue_frame(lane_b, filler));
    wait_port_idle(port);
    void'(traffic.queue_frame(lane_b, ahead));
    wait_port_idle(port);
    expected = {};
    expected.push_back(expect_record(1, e, 0, 1, 0));
    for (int i = 1; i < 5; i++)
      expected.push_back(expect_record(1, e + i, 0, 0, 1));
    expected.push_back(expect_record(1, e + 5, 0, 1, 0));
    expected.push_back(expect_record(1, e + 6, 0, 1, 0));
    scoreboard[port].check_list("window full", channel, mark, expected);
    arbiter_counter(port, ARB_HOLDS, new_count);
    if (new_count - holds != 4)
      miss($sformatf("window full: HOLDS rose by %0d, expected 4", new_count - holds));
    arbiter_counter(port, ARB_DROPS, new_count);
    if (new_count - drops != 2)
      miss($sformatf("window full: DROPS rose by %0d, expected 2", new_count - drops));

    // gap on both lines
    arbiter_counter(port, ARB_GAPS, old_count);
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][channel];
    void'(traffic.uniform_frame(port, channel, 1));
    ahead = traffic.uniform_frame(port, channel, 1);
    later = traffic.uniform_frame(port, channel, 1);
    void'(traffic.queue_frame(lane_a, ahead));
    void'(traffic.queue_frame(lane_a, later));
    wait_port_idle(port);
    void'(traffic.queue_frame(lane_b, later));
    wait_port_idle(port);
    expected = {};
    expected.push_back(expect_record(2, e, 1));
    expected.push_back(expect_record(1, e + 1, 0, 0, 1));
    expected.push_back(expect_record(1, e + 2, 0, -1, 1));
    scoreboard[port].check_list("gap on both lines", channel, mark, expected);
    arbiter_counter(port, ARB_GAPS, new_count);
    if (new_count - old_count != 1)
      miss($sformatf("gap on both lines: GAPS rose by %0d, expected 1", new_count - old_count));

    // gap on both lines when both deliver the same next number
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][channel];
    void'(traffic.uniform_frame(port, channel, 1));
    ahead = traffic.uniform_frame(port, channel, 1);
    void'(traffic.queue_frame(lane_a, ahead));
    wait_port_idle(port);
    void'(traffic.queue_frame(lane_b, ahead));
    wait_port_idle(port);
    expected = {};
    expected.push_back(expect_record(2, e, 1));
    expected.push_back(expect_record(1, e + 1, 0, -1));
    scoreboard[port].check_list("gap on both lines, same number", channel, mark, expected);

    // beyond the window: line A's record is dropped, line B carries every number
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][channel];
    filler = traffic.uniform_frame(port, channel, 1);
    later = traffic.uniform_frame(port, channel, 6);
    traffic.next_number[port][channel] = e + 6;
    ahead = traffic.uniform_frame(port, channel, 1);
    void'(traffic.queue_frame(lane_a, ahead));
    wait_port_idle(port);
    void'(traffic.queue_frame(lane_b, filler));
    wait_port_idle(port);
    void'(traffic.queue_frame(lane_b, later));
    wait_port_idle(port);
    expected = {};
    for (int i = 0; i < 7; i++)
      expected.push_back(expect_record(1, e + i, 0, 1, 0));
    scoreboard[port].check_list("beyond the window", channel, mark, expected);

    // A 16-byte message spans two lane words, so line A's records of one frame reach the arbiter at most
    // this many cycles apart, and a record that nothing holds up leaves as it arrives.
    later_spacing = (2 * rx_period_ps + int'(period_ns * 1000.0) - 1) / int'(period_ns * 1000.0);

    // a held run drained while line A's next numbers arrive, at several offsets
    for (int offset = 0; offset < 10; offset++) begin
      mark = scoreboard[port].log.size();
      e = traffic.next_number[port][channel];
      filler = traffic.uniform_frame(port, channel, 1);
      ahead = traffic.uniform_frame(port, channel, 4);
      later = traffic.uniform_frame(port, channel, 4);
      void'(traffic.queue_frame(lane_a, ahead));
      wait_port_idle(port);
      void'(traffic.queue_frame(lane_b, filler));
      void'(traffic.queue_frame(lane_a, later, offset));
      wait_port_idle(port);
      void'(traffic.queue_frame(lane_b, ahead));
      void'(traffic.queue_frame(lane_b, later));
      wait_port_idle(port);
      expected = {};
      for (int i = 0; i < 9; i++)
        expected.push_back(expect_record(1, e + i));
      scoreboard[port].check_list($sformatf("drain in flight, offset %0d", offset), channel, mark, expected);

      // B's good report is decided while the run drains and must not slow line A's later records
      for (int i = mark; i < scoreboard[port].log.size(); i++) begin
        logic [255:0] data;
        longint spacing;
        data = scoreboard[port].log[i].data;
        if (data[245:240] != channel || data[255:252] != 1 || data[251] || data[250]
            || data[239:208] - (e + 6) > 2)
          continue;
        if (find_record(port, channel, 1, data[239:208] - 1, mark) < 0)
          continue;
        spacing = scoreboard[port].log[i].cycle - find_record(port, channel, 1, data[239:208] - 1, mark);
        if (spacing > later_spacing)
          miss($sformatf("drain in flight, offset %0d: number %0d left %0d cycles after number %0d, more than the %0d cycles of two lane words",
                         offset, data[239:208], spacing, data[239:208] - 1, later_spacing));
      end
    end

    // drained records of other lengths and contents
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][channel];
    filler = traffic.uniform_frame(port, channel, 1);
    ahead = traffic.make_frame(port, channel, '{24, 61, 40, 57}, 0, 0, no_faults(), 7);
    void'(traffic.queue_frame(lane_a, ahead));
    wait_port_idle(port);
    void'(traffic.queue_frame(lane_b, filler));
    wait_port_idle(port);
    void'(traffic.queue_frame(lane_b, ahead));
    wait_port_idle(port);
    expected = {};
    expected.push_back(expect_record(1, e, 0, 1, 0));
    for (int i = 1; i < 5; i++)
      expected.push_back(expect_record(1, e + i, 0, 0, 1));
    scoreboard[port].check_list("drain of mixed lengths", channel, mark, expected);

    // a hold while an early drain is in flight, whose own drain waits for its hold verdict
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][channel];
    filler = traffic.uniform_frame(port, channel, 1);
    ahead = traffic.uniform_frame(port, channel, 1);
    later = traffic.uniform_frame(port, channel, 1);
    void'(traffic.queue_frame(lane_a, ahead));
    wait_port_idle(port);
    void'(traffic.queue_frame(lane_a, later));
    void'(traffic.queue_frame(lane_b, filler));
    wait_port_idle(port);
    void'(traffic.queue_frame(lane_b, ahead));
    void'(traffic.queue_frame(lane_b, later));
    wait_port_idle(port);
    expected = {};
    expected.push_back(expect_record(1, e, 0, 1, 0));
    expected.push_back(expect_record(1, e + 1, 0, 0, 1));
    expected.push_back(expect_record(1, e + 2, 0, 0, 1));
    scoreboard[port].check_list("hold during an early drain", channel, mark, expected);

    // line B disabled: line A's gaps are declared at once
    u_ahb.write32(arbiter_base(port) + ARB_LINE_CTRL, 32'h1);
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][channel];
    void'(traffic.uniform_frame(port, channel, 2));
    ahead = traffic.uniform_frame(port, channel, 2);
    handle = traffic.queue_frame(lane_a, ahead);
    wait_frame_sent(handle);
    sent_cycle = cycle;
    wait_port_idle(port, 300);
    expected = {};
    expected.push_back(expect_record(2, e, 2));
    expected.push_back(expect_record(1, e + 2, 0, 0));
    expected.push_back(expect_record(1, e + 3, 0, 0));
    scoreboard[port].check_list("line B disabled", channel, mark, expected);
    gap_cycle = find_record(port, channel, 2, e, mark);
    if (gap_cycle >= 0 && gap_cycle - sent_cycle > 150)
      miss($sformatf("line B disabled: gap declared %0d cycles after the frame", gap_cycle - sent_cycle));

    // line A disabled: line B's gaps at once
    u_ahb.write32(arbiter_base(port) + ARB_LINE_CTRL, 32'h2);
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][channel];
    void'(traffic.uniform_frame(port, channel, 1));
    ahead = traffic.uniform_frame(port, channel, 1);
    void'(traffic.queue_frame(lane_b, ahead));
    wait_port_idle(port, 300);
    expected = {};
    expected.push_back(expect_record(2, e, 1));
    expected.push_back(expect_record(1, e + 1, 0, 1));
    scoreboard[port].check_list("line A disabled", channel, mark, expected);
    u_ahb.write32(arbiter_base(port) + ARB_LINE_CTRL, 32'h3);

    // lock lost on lane 1
    lock_down[lane_b] = 1'b1;
    wait_cycles(300);
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][channel];
    void'(traffic.uniform_frame(port, channel, 1));
    ahead = traffic.uniform_frame(port, channel, 1);
    handle = traffic.queue_frame(lane_a, ahead);
    wait_frame_sent(handle);
    sent_cycle = cycle;
    wait_port_idle(port, 300);
    expected = {};
    expected.push_back(expect_record(2, e, 1));
    expected.push_back(expect_record(1, e + 1, 0, 0));
    scoreboard[port].check_list("lock lost", channel, mark, expected);
    gap_cycle = find_record(port, channel, 2, e, mark);
    if (gap_cycle >= 0 && gap_cycle - sent_cycle > 150)
      miss($sformatf("lock lost: gap declared %0d cycles after the frame", gap_cycle - sent_cycle));
    u_ahb.read_check(TOP_IRQ_STATUS, 32'h1 << lane_b, 32'hF, $sformatf("IRQ_STATUS after lock loss on lane %0d", lane_b));
    u_ahb.read_check(TOP_STATUS, 32'h0, 32'h10 << lane_b, $sformatf("STATUS lock of lane %0d while lost", lane_b));
    lock_down[lane_b] = 1'b0;
    wait_cycles(200);
    u_ahb.write32(TOP_IRQ_STATUS, 32'h1 << lane_b);
    u_ahb.read_check(TOP_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS after its clear");
    u_ahb.read_check(TOP_STATUS, 32'hF0, 32'hF0, "STATUS lock after relock");

    // line B is up again: line A's lead is held, not declared lost
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][channel];
    filler = traffic.uniform_frame(port, channel, 1);
    ahead = traffic.uniform_frame(port, channel, 1);
    void'(traffic.queue_frame(lane_a, ahead));
    wait_port_idle(port, 300);
    void'(traffic.queue_frame(lane_b, filler));
    wait_port_idle(port);
    void'(traffic.queue_frame(lane_b, ahead));
    wait_port_idle(port);
    expected = {};
    expected.push_back(expect_record(1, e, 0, 1, 0));
    expected.push_back(expect_record(1, e + 1, 0, 0, 1));
    scoreboard[port].check_list("relocked line", channel, mark, expected);

    // LINE_TIMEOUT: line B silent while line A keeps reporting frames
    sync_channel(port, 24);
    u_ahb.write32(arbiter_base(port) + ARB_CHANNEL_WAIT, 60000);
    u_ahb.write32(arbiter_base(port) + ARB_LINE_TIMEOUT, 1500);
    u_ahb.read_check(arbiter_base(port) + ARB_LINE_STATUS, 32'h3, 32'h3, "LINE_STATUS with both lines reporting");
    keepalive_on = 1'b1;
    fork
      keepalive(port, 21, 1, 300);
    join_none
    wait_cycles(2000);
    u_ahb.read_check(arbiter_base(port) + ARB_LINE_STATUS, 32'h1, 32'h3, "LINE_STATUS after line B timed out");
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][24];
    void'(traffic.uniform_frame(port, 24, 1));
    ahead = traffic.uniform_frame(port, 24, 1);
    handle = traffic.queue_frame(lane_a, ahead);
    wait_frame_sent(handle);
    sent_cycle = cycle;
    wait_cycles(300);
    keepalive_on = 1'b0;
    wait_port_idle(port);
    expected = {};
    expected.push_back(expect_record(2, e, 1));
    expected.push_back(expect_record(1, e + 1, 0, 0));
    scoreboard[port].check_list("line timeout", 24, mark, expected);
    gap_cycle = find_record(port, 24, 2, e, mark);
    if (gap_cycle >= 0 && gap_cycle - sent_cycle > 150)
      miss($sformatf("line timeout: gap declared %0d cycles after the frame", gap_cycle - sent_cycle));
    sync_channel(port, 24);
    u_ahb.read_check(arbiter_base(port) + ARB_LINE_STATUS, 32'h3, 32'h3, "LINE_STATUS after line B reported again");

    // LINE_TIMEOUT: line A silent while line B keeps reporting frames
    keepalive_on = 1'b1;
    fork
      keepalive(port, 21, 2, 300);
    join_none
    wait_cycles(2000);
    u_ahb.read_check(arbiter_base(port) + ARB_LINE_STATUS, 32'h2, 32'h3, "LINE_STATUS after line A timed out");
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][24];
    void'(traffic.uniform_frame(port, 24, 1));
    ahead = traffic.uniform_frame(port, 24, 1);
    handle = traffic.queue_frame(lane_b, ahead);
    wait_frame_sent(handle);
    sent_cycle = cycle;
    wait_cycles(300);
    keepalive_on = 1'b0;
    wait_port_idle(port);
    expected = {};
    expected.push_back(expect_record(2, e, 1));
    expected.push_back(expect_record(1, e + 1, 0, 1));
    scoreboard[port].check_list("line A timeout", 24, mark, expected);
    gap_cycle = find_record(port, 24, 2, e, mark);
    if (gap_cycle >= 0 && gap_cycle - sent_cycle > 150)
      miss($sformatf("line A timeout: gap declared %0d cycles after the frame", gap_cycle - sent_cycle));
    sync_channel(port, 24);
    u_ahb.read_check(arbiter_base(port) + ARB_LINE_STATUS, 32'h3, 32'h3, "LINE_STATUS after line A reported again");
    u_ahb.write32(arbiter_base(port) + ARB_LINE_TIMEOUT, 65536);

    // channel wait with line B silent on one channel only
    u_ahb.write32(arbiter_base(port) + ARB_CHANNEL_WAIT, 400);
    sync_channel(port, 23);
    keepalive_on = 1'b1;
    fork
      keepalive(port, 22, 3, 250);
    join_none
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][23];
    void'(traffic.uniform_frame(port, 23, 1));
    ahead = traffic.uniform_frame(port, 23, 1);
    handle = traffic.queue_frame(lane_a, ahead);
    wait_frame_sent(handle);
    sent_cycle = cycle;
    wait_cycles(800);
    gap_cycle = find_record(port, 23, 2, e, mark);
    if (gap_cycle < 0)
      miss("channel wait: no gap declared");
    else if (gap_cycle - sent_cycle < 380 || gap_cycle - sent_cycle > 720)
      miss($sformatf("channel wait: gap declared %0d cycles after the frame, CHANNEL_WAIT is 400 (1.0 to 1.5 times it plus a 64-cycle scan)", gap_cycle - sent_cycle));

    // the silent flag declares the next loss at once
    void'(traffic.uniform_frame(port, 23, 1));
    ahead = traffic.uniform_frame(port, 23, 1);
    handle = traffic.queue_frame(lane_a, ahead);
    wait_frame_sent(handle);
    sent_cycle = cycle;
    wait_cycles(300);
    gap_cycle = find_record(port, 23, 2, e + 2, mark);
    if (gap_cycle < 0)
      miss("silent flag: no gap declared");
    else if (gap_cycle - sent_cycle > 150)
      miss($sformatf("silent flag: gap declared %0d cycles after the frame", gap_cycle - sent_cycle));

    // line B delivers on the channel again and clears its flag
    frame = traffic.uniform_frame(port, 23, 1);
    void'(traffic.queue_frame(lane_a, frame));
    void'(traffic.queue_frame(lane_b, frame));
    wait_port_idle(port, 100);
    void'(traffic.uniform_frame(port, 23, 1));
    ahead = traffic.uniform_frame(port, 23, 1);
    handle = traffic.queue_frame(lane_a, ahead);
    wait_frame_sent(handle);
    sent_cycle = cycle;
    wait_cycles(800);
    gap_cycle = find_record(port, 23, 2, e + 5, mark);
    if (gap_cycle < 0)
      miss("cleared silent flag: no gap declared");
    else if (gap_cycle - sent_cycle < 380)
      miss($sformatf("cleared silent flag: gap declared %0d cycles after the frame, CHANNEL_WAIT is 400", gap_cycle - sent_cycle));
    keepalive_on = 1'b0;
    wait_port_idle(port);
    expected = {};
    expected.push_back(expect_record(2, e, 1));
    expected.push_back(expect_record(1, e + 1, 0, 0));
    expected.push_back(expect_record(2, e + 2, 1));
    expected.push_back(expect_record(1, e + 3, 0, 0));
    expected.push_back(expect_record(1, e + 4, 0, 0));
    expected.push_back(expect_record(2, e + 5, 1));
    expected.push_back(expect_record(1, e + 6, 0, 0));
    scoreboard[port].check_list("channel wait", 23, mark, expected);

    // channel wait with line A silent on one channel only
    wait_cycles(300);
    sync_channel(port, 25);
    keepalive_on = 1'b1;
    fork
      keepalive(port, 22, 3, 250);
    join_none
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][25];
    void'(traffic.uniform_frame(port, 25, 1));
    ahead = traffic.uniform_frame(port, 25, 1);
    handle = traffic.queue_frame(lane_b, ahead);
    wait_frame_sent(handle);
    sent_cycle = cycle;
    wait_cycles(800);
    gap_cycle = find_record(port, 25, 2, e, mark);
    if (gap_cycle < 0)
      miss("line A silent: no gap declared");
    else if (gap_cycle - sent_cycle < 380 || gap_cycle - sent_cycle > 720)
      miss($sformatf("line A silent: gap declared %0d cycles after the frame, CHANNEL_WAIT is 400", gap_cycle - sent_cycle));
    void'(traffic.uniform_frame(port, 25, 1));
    ahead = traffic.uniform_frame(port, 25, 1);
    handle = traffic.queue_frame(lane_b, ahead);
    wait_frame_sent(handle);
    sent_cycle = cycle;
    wait_cycles(300);
    gap_cycle = find_record(port, 25, 2, e + 2, mark);
    if (gap_cycle < 0)
      miss("line A silent flag: no gap declared");
    else if (gap_cycle - sent_cycle > 150)
      miss($sformatf("line A silent flag: gap declared %0d cycles after the frame", gap_cycle - sent_cycle));
    keepalive_on = 1'b0;
    wait_port_idle(port);
    expected = {};
    expected.push_back(expect_record(2, e, 1));
    expected.push_back(expect_record(1, e + 1, 0, 1));
    expected.push_back(expect_record(2, e + 2, 1));
    expected.push_back(expect_record(1, e + 3, 0, 1));
    scoreboard[port].check_list("line A silent", 25, mark, expected);
    u_ahb.write32(arbiter_base(port) + ARB_CHANNEL_WAIT, 4096);

    // a hold shorter than CHANNEL_WAIT declares no gap, on every channel
    begin
      byte_queue fillers[64];
      byte_queue held[64];
      for (int c = 0; c < 64; c++) begin
        frame = traffic.uniform_frame(port, c, 1);
        void'(traffic.queue_frame(lane_a, frame));
        void'(traffic.queue_frame(lane_b, frame));
      end
      wait_port_idle(port);

      // each pass starts a word later, so that the holds begin in other cycles of the channel scan
      for (int pass = 0; pass < 3; pass++) begin
        mark = scoreboard[port].log.size();
        for (int c = 0; c < 64; c++) begin
          e = traffic.next_number[port][c];
          fillers[c] = traffic.uniform_frame(port, c, 2);
          traffic.next_number[port][c] = e + 1;
          held[c] = traffic.uniform_frame(port, c, 1);
          void'(traffic.queue_frame(lane_a, held[c], c == 0 ? pass : 0));
        end
        wait_port_idle(port, 20);
        for (int c = 0; c < 64; c++)
          void'(traffic.queue_frame(lane_b, fillers[c]));
        wait_port_idle(port);
        for (int c = pass; c < 64; c += 21) begin
          e = traffic.next_number[port][c] - 2;
          expected = {};
          expected.push_back(expect_record(1, e, 0, 1, 0));
          expected.push_back(expect_record(1, e + 1, 0, 0, 1));
          scoreboard[port].check_list($sformatf("short hold on channel %0d, pass %0d", c, pass), c, mark, expected);
        end
      end
    end

    // A commit into a full overload count replays until a credit returns. Line A's filler commits just
    // ahead of it, so the drained run it releases comes back during the replay and waits in the drained queue.
    sync_channel(port, 26);
    sync_channel(port, 27);
    sink_credits(port, 0, 1'b0);
    wait_cycles(100);
    if (credits_in_hand(port) > 0) begin
      frame = traffic.uniform_frame(port, 28, credits_in_hand(port));
      void'(traffic.queue_frame(lane_a, frame));
      wait_port_idle(port);
    end
    sink_credits(port, 0, 1'b1);
    if (credits_in_hand(port) != 0)
      miss($sformatf("overload replay: %0d credits in hand, expected 0", credits_in_hand(port)));
    scoreboard[port].overload_allowed = 1'b1;
    mark = scoreboard[port].log.size();
    begin
      int unsigned first_full;
      int unsigned first_drain;
      byte_queue drain_ahead;
      byte_queue drain_filler;
      byte_queue last;
      first_full = traffic.next_number[port][26];
      for (int i = 0; i < 4; i++) begin
        frame = traffic.uniform_frame(port, 26, i < 3 ? 64 : 63);
        void'(traffic.queue_frame(lane_b, frame));
      end
      first_drain = traffic.next_number[port][27];
      drain_filler = traffic.uniform_frame(port, 27, 1);
      drain_ahead = traffic.uniform_frame(port, 27, 4);
      void'(traffic.queue_frame(lane_b, drain_ahead));
      wait_port_idle(port);
      last = traffic.uniform_frame(port, 26, 1);
      void'(traffic.queue_frame(lane_a, drain_filler));
      void'(traffic.queue_frame(lane_b, last));
      wait_port_idle(port, 200);
      if (scoreboard[port].log.size() != mark)
        miss($sformatf("overload replay: %0d records left without credits", scoreboard[port].log.size() - mark));
      sink_credits(port, 32, 1'b0);
      wait_port_idle(port);
      expected = {};
      expected.push_back(expect_record(2, first_full, 255));
      expected.push_back(expect_record(1, first_full + 255, 0, 1, 0));
      scoreboard[port].check_list("overload replay, full channel", 26, mark, expected);
      expected = {};
      expected.push_back(expect_record(2, first_drain, 1));
      for (int i = 1; i < 5; i++)
        expected.push_back(expect_record(1, first_drain + i, 0, 1, 1));
      scoreboard[port].check_list("overload replay, drained run", 27, mark, expected);
      for (int i = mark; i < scoreboard[port].log.size(); i++)
        if (scoreboard[port].log[i].data[255:252] == 2 && scoreboard[port].log[i].data[249] !== 1'b1)
          miss("overload replay: a gap record without the overload bit");
    end
    scoreboard[port].overload_allowed = 1'b0;

    // Two drain runs come back behind a commit into a full overload count. Line B holds four numbers on
    // one channel and line A four on another, and both notices start their runs early. With no credit in
    // hand the first channel's count has room for its filler and for room drained records, so the next
    // drained record replays while 7 - room drained records of both runs are still on their way, and
    // each of them must wait for the credits. Each pass takes two channels of its own, so that a record
    // lost in one pass cannot stall the next.
    for (int room = 0; room < 4; room++) begin
      string name;
      int full_channel;
      int other_channel;
      int unsigned first_full;
      int unsigned first_other;
      int position;
      byte_queue full_filler;
      byte_queue full_ahead;
      byte_queue other_filler;
      byte_queue other_ahead;
      name = $sformatf("drains behind a full overload count, room %0d", room);
      full_channel = 30 + 2 * room;
      other_channel = 31 + 2 * room;
      sync_channel(port, full_channel);
      sync_channel(port, other_channel);

      // spend the credits in hand
      sink_credits(port, 0, 1'b0);
      wait_cycles(100);
      if (credits_in_hand(port) > 0) begin
        frame = traffic.uniform_frame(port, 28, credits_in_hand(port));
        void'(traffic.queue_frame(lane_a, frame));
        wait_port_idle(port);
      end
      sink_credits(port, 0, 1'b1);
      if (credits_in_hand(port) != 0)
        miss($sformatf("%s: %0d credits in hand, expected 0", name, credits_in_hand(port)));
      scoreboard[port].overload_allowed = 1'b1;
      mark = scoreboard[port].log.size();

      // fill the count and hold both runs
      first_full = traffic.next_number[port][full_channel];
      for (int left = 254 - room; left > 0; left -= 64) begin
        frame = traffic.uniform_frame(port, full_channel, left < 64 ? left : 64);
        void'(traffic.queue_frame(lane_b, frame));
      end
      full_filler = traffic.uniform_frame(port, full_channel, 1);
      full_ahead = traffic.uniform_frame(port, full_channel, 4);
      first_other = traffic.next_number[port][other_channel];
      other_filler = traffic.uniform_frame(port, other_channel, 1);
      other_ahead = traffic.uniform_frame(port, other_channel, 4);
      void'(traffic.queue_frame(lane_b, full_ahead));
      void'(traffic.queue_frame(lane_a, other_ahead));
      wait_port_idle(port);

      // Line B's filler comes one lane word after line A's, so that it reaches the arbiter behind the first
      // drained record and waits out the replay.
      void'(traffic.queue_frame(lane_a, full_filler));
      void'(traffic.queue_frame(lane_b, other_filler, 1));
      wait_port_idle(port, 200);
      if (scoreboard[port].log.size() != mark)
        miss($sformatf("%s: %0d records left without credits", name, scoreboard[port].log.size() - mark));
      sink_credits(port, 32, 1'b0);
      wait_port_idle(port);
      scoreboard[port].overload_allowed = 1'b0;

      // the twins come late and are squashed
      void'(traffic.queue_frame(lane_a, full_ahead));
      void'(traffic.queue_frame(lane_b, other_ahead));
      wait_port_idle(port);

      // checks
      expected = {};
      expected.push_back(expect_record(2, first_full, 255));
      for (int i = 255; i < 259 - room; i++)
        expected.push_back(expect_record(1, first_full + i, 0, 1, 1));
      scoreboard[port].check_list({name, ", full channel"}, full_channel, mark, expected);

      // The other filler is decided without a credit, into an overload gap of one, only if it comes in
      // before the first drained record. Otherwise it waits behind the replay and commits once credits return.
      position = mark;
      while (position < scoreboard[port].log.size() && scoreboard[port].log[position].data[245:240] != other_channel)
        position++;
      expected = {};
      if (position < scoreboard[port].log.size() && scoreboard[port].log[position].data[255:252] == 2)
        expected.push_back(expect_record(2, first_other, 1));
      else
        expected.push_back(expect_record(1, first_other, 0, 1, 0));
      for (int i = 1; i < 5; i++)
        expected.push_back(expect_record(1, first_other + i, 0, 0, 1));
      scoreboard[port].check_list({name, ", other run"}, other_channel, mark, expected);
      for (int i = mark; i < scoreboard[port].log.size(); i++)
        if (scoreboard[port].log[i].data[255:252] == 2 && scoreboard[port].log[i].data[249] !== 1'b1)
          miss($sformatf("%s: a gap record without the overload bit", name));
    end

    // a commit into one full overload count replays while the fillers of three held runs queue up behind
    // it; one credit lets it go, and the first filler then takes a second count to 255, so that its run's
    // first drained record replays with eleven drains still due, three more than the drained queue takes
    begin
      string name;
      int stall_channel;
      int run_channel[3];
      int run_line[3];
      int unsigned first_stall;
      int unsigned first_full;
      int unsigned first_run[3];
      byte_queue stall;
      byte_queue run_filler[3];
      byte_queue run_ahead[3];
      name = "eleven drains behind a full overload count";
      stall_channel = 38;
      run_channel = '{39, 40, 41};
      run_line = '{1, 1, 0};
      sync_channel(port, stall_channel);
      foreach (run_channel[r])
        sync_channel(port, run_channel[r]);

      // spend the credits in hand
      sink_credits(port, 0, 1'b0);
      wait_cycles(100);
      if (credits_in_hand(port) > 0) begin
        frame = traffic.uniform_frame(port, 28, credits_in_hand(port));
        void'(traffic.queue_frame(lane_a, frame));
        wait_port_idle(port);
      end
      sink_credits(port, 0, 1'b1);
      if (credits_in_hand(port) != 0)
        miss($sformatf("%s: %0d credits in hand, expected 0", name, credits_in_hand(port)));
      scoreboard[port].overload_allowed = 1'b1;
      mark = scoreboard[port].log.size();

      // fill both counts
      first_stall = traffic.next_number[port][stall_channel];
      first_full = traffic.next_number[port][run_channel[0]];
      for (int left = 255; left > 0; left -= 64) begin
        frame = traffic.uniform_frame(port, stall_channel, left < 64 ? left : 64);
        void'(traffic.queue_frame(lane_a, frame));
      end
      for (int left = 254; left > 0; left -= 64) begin
        frame = traffic.uniform_frame(port, run_channel[0], left < 64 ? left : 64);
        void'(traffic.queue_frame(lane_b, frame));
      end
      wait_port_idle(port);

      // hold the runs
      foreach (run_channel[r]) begin
        first_run[r] = traffic.next_number[port][run_channel[r]];
        run_filler[r] = traffic.uniform_frame(port, run_channel[r], 1);
        run_ahead[r] = traffic.uniform_frame(port, run_channel[r], 4);
        void'(traffic.queue_frame(run_line[r] ? lane_b : lane_a, run_ahead[r]));
      end
      wait_port_idle(port);

      // the stall, then the fillers once it replays
      stall = traffic.uniform_frame(port, stall_channel, 1);
      handle = traffic.queue_frame(lane_b, stall);
      wait_frame_sent(handle);
      wait_cycles(40);
      foreach (run_channel[r])
        void'(traffic.queue_frame(run_line[r] ? lane_a : lane_b, run_filler[r]));
      wait_port_idle(port, 200);
      if (scoreboard[port].log.size() != mark)
        miss($sformatf("%s: %0d records left without credits", name, scoreboard[port].log.size() - mark));

      // one credit, taken by the stall's overload gap
      sink_credits(port, 1, 1'b0);
      while (credits_in_hand(port) == 0)
        @(posedge clk_core);
      sink_credits(port, 0, 1'b1);
      wait_cycles(200);
      if (scoreboard[port].log.size() != mark + 1)
        miss($sformatf("%s: %0d records left on one credit, expected 1", name, scoreboard[port].log.size() - mark));
      sink_credits(port, 32, 1'b0);
      wait_port_idle(port);
      scoreboard[port].overload_allowed = 1'b0;

      // the twins come late and are squashed
      foreach (run_channel[r])
        void'(traffic.queue_frame(run_line[r] ? lane_a : lane_b, run_ahead[r]));
      wait_port_idle(port);

      // checks
      expected = {};
      expected.push_back(expect_record(2, first_stall, 255));
      expected.push_back(expect_record(2, first_stall + 255, 1));
      scoreboard[port].check_list({name, ", stalled channel"}, stall_channel, mark, expected);
      foreach (run_channel[r]) begin
        expected = {};
        if (r == 0)
          expected.push_back(expect_record(2, first_full, 255));
        else
          expected.push_back(expect_record(2, first_run[r], 1));
        for (int i = 1; i < 5; i++)
          expected.push_back(expect_record(1, first_run[r] + i, 0, run_line[r], 1));
        scoreboard[port].check_list($sformatf("%s, run on channel %0d", name, run_channel[r]), run_channel[r],
                                    mark, expected);
      end
      for (int i = mark; i < scoreboard[port].log.size(); i++)
        if (scoreboard[port].log[i].data[255:252] == 2 && scoreboard[port].log[i].data[249] !== 1'b1)
          miss($sformatf("%s: a gap record without the overload bit", name));
    end

    // An overload gap is pending and line B is down when line A's next record, one beyond E, arrives as
    // the credits return. The overload gap leaves first, then the declared gap, then the record.
    sync_channel(port, 29);
    sink_credits(port, 0, 1'b1);
    wait_cycles(100);
    if (credits_in_hand(port) > 0) begin
      frame = traffic.uniform_frame(port, 28, credits_in_hand(port));
      void'(traffic.queue_frame(lane_a, frame));
      wait_port_idle(port);
    end
    if (credits_in_hand(port) != 0)
      miss($sformatf("overload before a declared gap: %0d credits in hand, expected 0", credits_in_hand(port)));
    scoreboard[port].overload_allowed = 1'b1;
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][29];
    frame = traffic.uniform_frame(port, 29, 3);
    void'(traffic.queue_frame(lane_a, frame));
    void'(traffic.queue_frame(lane_b, frame));
    wait_port_idle(port);
    if (scoreboard[port].log.size() != mark)
      miss($sformatf("overload before a declared gap: %0d records left without credits",
                     scoreboard[port].log.size() - mark));
    u_ahb.write32(arbiter_base(port) + ARB_LINE_CTRL, 32'h1);
    void'(traffic.uniform_frame(port, 29, 1));
    ahead = traffic.uniform_frame(port, 29, 1);
    handle = traffic.queue_frame(lane_a, ahead);
    while (handle.state == FRAME_QUEUED)
      @(posedge clk_core);
    sink_credits(port, 32, 1'b0);
    wait_port_idle(port);
    u_ahb.write32(arbiter_base(port) + ARB_LINE_CTRL, 32'h3);
    scoreboard[port].overload_allowed = 1'b0;
    expected = {};
    expected.push_back(expect_record(2, e, 3));
    expected.push_back(expect_record(2, e + 3, 1));
    expected.push_back(expect_record(1, e + 4, 0, 0));
    scoreboard[port].check_list("overload before a declared gap", 29, mark, expected);
    if (scoreboard[port].log.size() >= mark + 3) begin
      int position;
      position = 0;
      for (int i = mark; i < scoreboard[port].log.size(); i++)
        if (scoreboard[port].log[i].data[245:240] == 29) begin
          if (position < 2 && scoreboard[port].log[i].data[249] !== (position == 0))
            miss($sformatf("overload before a declared gap: gap record %0d has overload bit %b", position,
                           scoreboard[port].log[i].data[249]));
          position++;
        end
    end

    // A gap declared without a credit goes into the overload count like the commits around it. Line B is
    // down and line A skips E + 1, after committing E or with E lost as well. Only the declared gap counts
    // in GAPS, also once the overload gap record has left.
    for (int variant = 0; variant < 2; variant++) begin
      string name;
      int gaps_before;
      int overloads_before;
      int overload_commits;
      channel = 42 + variant;
      overload_commits = variant == 0 ? 2 : 1;
      name = variant == 0 ? "gap without a credit after a commit" : "gap without a credit from E";
      sync_channel(port, channel);

      // spend the credits in hand
      sink_credits(port, 0, 1'b1);
      wait_cycles(100);
      if (credits_in_hand(port) > 0) begin
        frame = traffic.uniform_frame(port, 28, credits_in_hand(port));
        void'(traffic.queue_frame(lane_a, frame));
        wait_port_idle(port);
      end
      if (credits_in_hand(port) != 0)
        miss($sformatf("%s: %0d credits in hand, expected 0", name, credits_in_hand(port)));

      u_ahb.write32(arbiter_base(port) + ARB_LINE_CTRL, 32'h1);
      arbiter_counter(port, ARB_GAPS, gaps_before);
      arbiter_counter(port, ARB_OVERLOADS, overloads_before);
      scoreboard[port].overload_allowed = 1'b1;
      mark = scoreboard[port].log.size();
      e = traffic.next_number[port][channel];
      ahead = traffic.uniform_frame(port, channel, 1);
      if (variant == 0)
        void'(traffic.queue_frame(lane_a, ahead));
      void'(traffic.uniform_frame(port, channel, 1));
      later = traffic.uniform_frame(port, channel, 1);
      void'(traffic.queue_frame(lane_a, later));
      wait_port_idle(port);
      if (scoreboard[port].log.size() != mark)
        miss($sformatf("%s: %0d records left without credits", name, scoreboard[port].log.size() - mark));
      check_counter_rise(port, ARB_GAPS, "GAPS", gaps_before, 1, {name, ", no credit yet"});
      check_counter_rise(port, ARB_OVERLOADS, "OVERLOADS", overloads_before, overload_commits,
                         {name, ", no credit yet"});

      // credits return as line B comes back and both lines send E + 3
      sink_credits(port, 32, 1'b0);
      u_ahb.write32(arbiter_base(port) + ARB_LINE_CTRL, 32'h3);
      frame = traffic.uniform_frame(port, channel, 1);
      void'(traffic.queue_frame(lane_a, frame));
      void'(traffic.queue_frame(lane_b, frame));
      wait_port_idle(port);
      scoreboard[port].overload_allowed = 1'b0;
      check_counter_rise(port, ARB_GAPS, "GAPS", gaps_before, 1, {name, ", credits back"});
      check_counter_rise(port, ARB_OVERLOADS, "OVERLOADS", overloads_before, overload_commits,
                         {name, ", credits back"});

      expected = {};
      expected.push_back(expect_record(2, e, 3));
      expected.push_back(expect_record(1, e + 3));
      scoreboard[port].check_list(name, channel, mark, expected);
      for (int i = mark; i < scoreboard[port].log.size(); i++)
        if (scoreboard[port].log[i].data[245:240] == channel && scoreboard[port].log[i].data[255:252] == 2
            && scoreboard[port].log[i].data[249] !== 1'b1)
          miss($sformatf("%s: the gap record has no overload bit", name));
    end

    // the channel wait expires on every channel, with line B silent on all of them
    u_ahb.write32(arbiter_base(port) + ARB_CHANNEL_WAIT, 200);
    begin
      phy_frame handles[64];
      int unsigned lost[64];
      mark = scoreboard[port].log.size();
      for (int c = 0; c < 64; c++) begin
        lost[c] = traffic.next_number[port][c];
        void'(traffic.uniform_frame(port, c, 1));
        ahead = traffic.uniform_frame(port, c, 1);
        handles[c] = traffic.queue_frame(lane_a, ahead);
      end
      wait_port_idle(port, 600);
      for (int c = 0; c < 64; c++) begin
        gap_cycle = find_record(port, c, 2, lost[c], mark);
        sent_cycle = longint'((handles[c].end_time - 0.35ns) / (period_ns * 1ns));
        if (gap_cycle < 0)
          miss($sformatf("channel wait on channel %0d: no gap declared", c));
        else if (gap_cycle - sent_cycle < 190 || gap_cycle - sent_cycle > 424)
          miss($sformatf("channel wait on channel %0d: gap declared %0d cycles after the frame, CHANNEL_WAIT is 200",
                         c, gap_cycle - sent_cycle));
      end
      for (int c = 0; c < 64; c += 9) begin
        expected = {};
        expected.push_back(expect_record(2, lost[c], 1));
        expected.push_back(expect_record(1, lost[c] + 1, 0, 0, 1));
        scoreboard[port].check_list($sformatf("channel wait on channel %0d", c), c, mark, expected);
      end
    end
    u_ahb.write32(arbiter_base(port) + ARB_CHANNEL_WAIT, 4096);

    wait_lanes_idle(200);
    scoreboard[0].check_complete("arbitration");
    scoreboard[1].check_complete("arbitration");
    check_arbiter_counters(port, "arbitration");
  endtask

  task automatic run_decode();
    int lag = 24;
    int idle;
    byte_queue good;
    byte_queue bad;
    byte_queue frame;
    int offsets[6];
    header_faults_t faults;
    phy_frame long_frame;
    int long_frame_pads[$];
    int full_lengths[$];
    longint start_words;
    int sizes[3] = '{16, 40, 64};
    int split_port;
    int lane_lead;
    int lane_trail;
    split_port = 1 - port;
    lane_lead = 2 * port + lead;
    lane_trail = 2 * port + 1 - lead;

    // a short channel wait, so that numbers only one line passes are settled before the checks
    u_ahb.write32(arbiter_base(0) + ARB_CHANNEL_WAIT, 300);
    u_ahb.write32(arbiter_base(1) + ARB_CHANNEL_WAIT, 300);

    fork
      // other port: split messages at every byte offset
      begin
        int lengths[4] = '{16, 40, 64, 21};
        int first;
        first = 1;
        foreach (lengths[l])
          for (int at = 1; at < lengths[l]; at++) begin
            frame = traffic.make_frame(split_port, 11, '{16}, lengths[l], at);
            void'(traffic.queue_frame(2 * split_port, frame));
            void'(traffic.queue_frame(2 * split_port + 1, frame, first ? lag : 0));
            first = 0;
          end
        frame = traffic.make_frame(split_port, 11, '{16});
        void'(traffic.queue_frame(2 * split_port, frame));
        void'(traffic.queue_frame(2 * split_port + 1, frame));
      end

      // decoding, templates, banks, faults
      begin
        // every length at every byte offset of the lane word
        foreach (sizes[l]) begin
          for (int k = 0; k < 8; k++) begin
            frame = traffic.make_frame(port, 1, '{16 + k, sizes[l], sizes[l]});
            void'(traffic.queue_frame(lane_lead, frame));
            void'(traffic.queue_frame(lane_trail, frame, (l == 0 && k == 0) ? lag : 0));
          end
        end
        wait_port_idle(port);

        // templates of bank 0
        for (int t = 0; t < 16; t++) begin
          for (int k = 0; k < 6; k++)
            offsets[k] = (5 * t + 11 * k + 1) % 64;
          set_template(2 * port, t, offsets);
          set_template(2 * port + 1, t, offsets);
        end
        for (int i = 0; i < 12; i++) begin
          frame = traffic.make_frame(port, 2, '{64, 16, 16 + 3 * i, 64 - 2 * i});
          void'(traffic.queue_frame(lane_lead, frame));
          void'(traffic.queue_frame(lane_trail, frame, i == 0 ? lag : 0));
        end
        wait_port_idle(port);

        // bank 1 on channel 3, bank 0 on channel 4
        for (int t = 16; t < 32; t++) begin
          for (int k = 0; k < 6; k++)
            offsets[k] = (7 * t + 3 * k + 2) % 64;
          set_template(2 * port, t, offsets);
          set_template(2 * port + 1, t, offsets);
        end
        set_bank(2 * port, 3, 1'b1);
        set_bank(2 * port + 1, 3, 1'b1);
        for (int i = 0; i < 8; i++) begin
          frame = traffic.make_frame(port, 3 + i % 2, '{64, 48, 32, 16});
          void'(traffic.queue_frame(lane_lead, frame));
          void'(traffic.queue_frame(lane_trail, frame, i == 0 ? lag : 0));
        end
        wait_port_idle(port);

        // CHAN_BANK written while a frame of the channel is in progress
        frame = traffic.uniform_frame(port, 5, 20, 64);
        long_frame = traffic.queue_frame(lane_lead, frame);
        void'(traffic.queue_frame(lane_trail, frame, lag));
        start_words = words_sent[lane_trail];
        while (words_sent[lane_trail] < start_words + 12)
          @(posedge clk_core);
        u_ahb.write32(decoder_base(2 * port) + DEC_CHAN_BANK + 4 * 5, 1);
        u_ahb.write32(decoder_base(2 * port + 1) + DEC_CHAN_BANK + 4 * 5, 1);
        if (long_frame.state != FRAME_SENDING)
          miss("decode: the bank writes outlasted the frame in progress");
        wait_port_idle(port, 20);
        model[2 * port].bank[5] = 1'b1;
        model[2 * port + 1].bank[5] = 1'b1;
        for (int i = 0; i < 3; i++) begin
          frame = traffic.make_frame(port, 5, '{64, 40, 16});
          void'(traffic.queue_frame(lane_lead, frame));
          void'(traffic.queue_frame(lane_trail, frame, i == 0 ? lag : 0));
        end
        u_ahb.read_check(decoder_base(2 * port) + DEC_CHAN_BANK + 4 * 5, 1, 32'h1, "CHAN_BANK 5");
        wait_port_idle(port);

        // header faults on the trailing line alone
        u_ahb.write32(decoder_base(lane_trail) + DEC_CHAN_EN_HIGH, 32'hFFFF_FEFF);
        model[lane_trail].channel_enable[40] = 1'b0;
        for (int fault = 0; fault < 9; fault++) begin
          faults = no_faults();
          case (fault)
            0: faults.bad_ethertype = 1'b1;
            1: faults.bad_version = 1'b1;
            2: faults.bad_ihl = 1'b1;
            3: faults.bad_protocol = 1'b1;
            4: faults.bad_checksum = 1'b1;
            5: faults.long_total_length = 1'b1;
            6: faults.bad_udp_length = 1'b1;
            7: faults.port_offset = 64;
            default: ;
          endcase
          traffic.twin_frames(port, fault == 8 ? 40 : 6, '{16, 16, 32}, faults, good, bad);
          void'(traffic.queue_frame(lane_lead, good));
          void'(traffic.queue_frame(lane_trail, bad, fault == 0 ? lag : 0));
        end
        wait_port_idle(port);

        // a header fault on both lines loses its numbers on both
        faults = no_faults();
        faults.bad_checksum = 1'b1;
        frame = traffic.make_frame(port, 7, '{16, 16});
        void'(traffic.queue_frame(lane_lead, frame));
        void'(traffic.queue_frame(lane_trail, frame, lag));
        frame = traffic.make_frame(port, 7, '{16, 16, 16}, 0, 0, faults);
        void'(traffic.queue_frame(lane_lead, frame));
        void'(traffic.queue_frame(lane_trail, frame));
        frame = traffic.make_frame(port, 7, '{16, 16});
        void'(traffic.queue_frame(lane_lead, frame));
        void'(traffic.queue_frame(lane_trail, frame));
        wait_port_idle(port);

        // lengths outside 16 to 64 end the walk on both lines
        frame = traffic.make_frame(port, 8, '{16, 16, 15, 16});
        void'(traffic.queue_frame(lane_lead, frame));
        void'(traffic.queue_frame(lane_trail, frame, lag));
        frame = traffic.make_frame(port, 8, '{24, 65, 16});
        void'(traffic.queue_frame(lane_lead, frame));
        void'(traffic.queue_frame(lane_trail, frame));
        frame = traffic.make_frame(port, 8, '{24, 16 + 256, 16});
        void'(traffic.queue_frame(lane_lead, frame));
        void'(traffic.queue_frame(lane_trail, frame));
        frame = traffic.make_frame(port, 8, '{19, 16 + 256, 16});
        void'(traffic.queue_frame(lane_lead, frame));
        void'(traffic.queue_frame(lane_trail, frame));
        frame = traffic.make_frame(port, 8, '{16, 16});
        void'(traffic.queue_frame(lane_lead, frame));
        void'(traffic.queue_frame(lane_trail, frame));
        wait_port_idle(port);

        // bad fcs and err on the trailing line
        frame = traffic.make_frame(port, 9, '{16, 32, 16});
        void'(traffic.queue_frame(lane_lead, frame));
        bad = frame;
        traffic.flip_bit(bad, 60, 3);
        void'(traffic.queue_frame(lane_trail, bad, lag));
        frame = traffic.make_frame(port, 9, '{16, 32, 16});
        void'(traffic.queue_frame(lane_lead, frame));
        void'(traffic.queue_frame(lane_trail, frame, 0, traffic.word_count(frame) - 1));
        frame = traffic.make_frame(port, 9, '{16});
        void'(traffic.queue_frame(lane_lead, frame));
        void'(traffic.queue_frame(lane_trail, frame));
        wait_port_idle(port);

        // lost continuation on the leading line, which then trails, and a failed continuation carrier on the other
        frame = traffic.make_frame(port, 10, '{16}, 40, 13);
        void'(traffic.queue_frame(lane_lead, frame));
        void'(traffic.queue_frame(lane_trail, frame, lag));
        frame = traffic.make_frame(port, 10, '{16}, 64, 30);
        void'(traffic.queue_frame(lane_trail, frame));
        idle = traffic.word_count(frame) + lag + 30;
        frame = traffic.make_frame(port, 10, '{16, 16});
        void'(traffic.queue_frame(lane_lead, frame, idle));
        void'(traffic.queue_frame(lane_trail, frame));
        frame = traffic.make_frame(port, 10, '{16}, 40, 21);
        void'(traffic.queue_frame(lane_lead, frame));
        void'(traffic.queue_frame(lane_trail, frame));
        frame = traffic.make_frame(port, 10, '{32}, 48, 7);
        void'(traffic.queue_frame(lane_lead, frame));
        bad = frame;
        traffic.flip_bit(bad, bad.size() - 9, 0);
        void'(traffic.queue_frame(lane_trail, bad));
        frame = traffic.make_frame(port, 10, '{16});
        void'(traffic.queue_frame(lane_lead, frame));
        void'(traffic.queue_frame(lane_trail, frame));
      end
    join

    wait_lanes_idle(800);

    // A frame ending in a split message, then the next frame of its channel in a burst from the lane fifo,
    // so that the second frame's context read follows the first frame's write-back as closely as the fifo
    // allows. clk_core stands still while the last word of the first frame and three of the second arrive.
    begin
      byte_queue second;
      phy_frame handle;
      longint start_words;
      frame = traffic.make_frame(port, 12, '{16}, 40, 20);
      second = traffic.make_frame(port, 12, '{16});
      start_words = words_sent[lane_lead];
      handle = traffic.queue_frame(lane_lead, frame);
      void'(traffic.queue_frame(lane_lead, second));
      while (words_sent[lane_lead] < start_words + traffic.word_count(frame) - 1)
        @(posedge clk_core);
      core_clock_hold = 1'b1;
      while (words_sent[lane_lead] < start_words + traffic.word_count(frame) + 3)
        #100ps;
      core_clock_hold = 1'b0;
      wait_port_idle(port);
      void'(traffic.queue_frame(lane_trail, frame));
      void'(traffic.queue_frame(lane_trail, second));
      wait_port_idle(port);
      u_ahb.read_check(TOP_LANE_DROPS + 4 * lane_lead, 0, '1, "LANE_DROPS after the burst");
    end

    // A frame ending in a split message, then a frame of another channel whose context read falls on the
    // first frame's write-back, then the frame that completes the split. The decoder takes the words of the
    // first two frames back to back: clk_core stands still for two lane words to leave a backlog in the
    // lane fifo, then advances one cycle for each word that the lane sends. Each line of the port takes
    // the burst in turn and sends first, so that its own records commit and are compared.
    for (int turn = 0; turn < 2; turn++) begin
      byte_queue split;
      byte_queue other;
      byte_queue completion;
      longint start_words;
      int lane_burst;
      int lane_copy;
      lane_burst = turn == 0 ? lane_lead : lane_trail;
      lane_copy = turn == 0 ? lane_trail : lane_lead;
      split = traffic.make_frame(port, 14, '{16}, 40, 20);
      other = traffic.make_frame(port, 15, '{16, 16});
      completion = traffic.make_frame(port, 14, '{16});
      start_words = words_sent[lane_burst];
      void'(traffic.queue_frame(lane_burst, split));
      void'(traffic.queue_frame(lane_burst, other));
      void'(traffic.queue_frame(lane_burst, completion));
      while (words_sent[lane_burst] < start_words + 2)
        @(posedge clk_core);
      core_clock_hold = 1'b1;
      while (words_sent[lane_burst] < start_words + 4)
        #100ps;
      while (words_sent[lane_burst] < start_words + traffic.word_count(split) + 8) begin
        longint sent;
        sent = words_sent[lane_burst];
        while (words_sent[lane_burst] == sent)
          #100ps;
        core_clock_hold = 1'b0;
        @(posedge clk_core);
        core_clock_hold = 1'b1;
      end
      core_clock_hold = 1'b0;
      wait_port_idle(port);
      void'(traffic.queue_frame(lane_copy, split));
      void'(traffic.queue_frame(lane_copy, other));
      void'(traffic.queue_frame(lane_copy, completion));
      wait_port_idle(port);
      u_ahb.read_check(TOP_LANE_DROPS + 4 * lane_burst, 0, '1, "LANE_DROPS after the back-to-back frames");
    end

    // Frames of 65,535 and 65,536 bytes, on either side of a 16-bit frame length, then one of IPv4 total
    // length 65,535 (65,553 bytes) filled with messages, so that its payload also ends past byte 65,535.
    // +long_frame_pad=N sends one frame padded to N bytes ahead of its FCS in place of the first two.
    long_frame_pads = '{65531, 65532};
    if ($value$plusargs("long_frame_pad=%d", long_frame_pad))
      long_frame_pads = '{long_frame_pad};
    foreach (long_frame_pads[i]) begin
      frame = traffic.make_frame(port, 13, '{64, 64, 16}, 0, 0, no_faults(), 0, long_frame_pads[i]);
      void'(traffic.queue_frame(lane_lead, frame));
      void'(traffic.queue_frame(lane_trail, frame, i == 0 ? lag : 0));
    end

    // 65,499 payload bytes
    for (int i = 0; i < 1023; i++)
      full_lengths.push_back(64);
    full_lengths.push_back(27);
    frame = traffic.make_frame(port, 13, full_lengths);
    void'(traffic.queue_frame(lane_lead, frame));
    void'(traffic.queue_frame(lane_trail, frame));
    frame = traffic.make_frame(port, 13, '{16, 16});
    void'(traffic.queue_frame(lane_lead, frame));
    void'(traffic.queue_frame(lane_trail, frame));
    wait_port_idle(port);

    scoreboard[0].check_complete("decode");
    scoreboard[1].check_complete("decode");
    for (int d = 0; d < 4; d++)
      check_decoder_counters(d, "decode");

    // A frame that ends inside its headers or its sph carries no record, and the frame after it decodes as
    // usual. Below 40 bytes it ends before the header checks are done and counts a header error, from 40
    // bytes on it is reported not ok.
    for (int length = 34; length < 54; length++)
      for (int p = 0; p < 2; p++) begin
        byte_queue runt;
        frame = traffic.uniform_frame(p, 12, 3);
        for (int b = 0; b < length; b++)
          runt.push_back(frame[b]);
        frame = traffic.uniform_frame(p, 12, 2);
        for (int d = 2 * p; d < 2 * p + 2; d++) begin
          void'(traffic.queue_frame(d, runt));
          void'(traffic.queue_frame(d, frame));
        end
        wait_port_idle(p);
        for (int d = 2 * p; d < 2 * p + 2; d++) begin
          logic [31:0] frames;
          logic [31:0] header_errors;
          logic [31:0] fcs_errors;
          read_register(decoder_base(d) + DEC_FRAMES, frames);
          read_register(decoder_base(d) + DEC_HDR_ERRORS, header_errors);
          read_register(decoder_base(d) + DEC_FCS_ERRORS, fcs_errors);
          if (frames != model[d].frames || header_errors != model[d].header_errors
              || fcs_errors != model[d].fcs_errors) begin
            miss($sformatf("decoder %0d after a %0d-byte frame and a good one: FRAMES %0d, HDR_ERRORS %0d, FCS_ERRORS %0d, expected %0d, %0d, %0d",
                           d, length, frames, header_errors, fcs_errors, model[d].frames,
                           model[d].header_errors, model[d].fcs_errors));
            model[d].frames = frames;
            model[d].header_errors = header_errors;
            model[d].fcs_errors = fcs_errors;
          end
        end
      end
    scoreboard[0].check_complete("decode after short frames");
    scoreboard[1].check_complete("decode after short frames");
    for (int d = 0; d < 4; d++)
      check_decoder_counters(d, "decode after short frames");
  endtask

  task automatic run_failures();
    int mark;
    int unsigned e;
    int unsigned corrupt;
    record_expect_t expected[$];
    byte_queue frame;
    byte_queue bad;
    byte_queue next_frame;
    int old_count;
    int new_count;
    int trail;
    int lane_lead;
    int lane_trail;
    int restored;
    trail = 1 - lead;
    lane_lead = 2 * port + lead;
    lane_trail = 2 * port + trail;

    // payload bit flipped on the leading line
    for (int variant = 0; variant < 2; variant++) begin
      int channel;
      channel = 30 + variant;
      sync_channel(port, channel);
      arbiter_counter(port, ARB_REPLACEMENTS, old_count);
      mark = scoreboard[port].log.size();
      e = traffic.next_number[port][channel];
      frame = traffic.uniform_frame(port, channel, 4);
      bad = frame;
      if (variant == 0)
        traffic.flip_bit(bad, 50 + 16 + 5, 2);
      void'(traffic.queue_frame(lane_lead, variant == 0 ? bad : frame, 0, variant == 0 ? -1 : traffic.word_count(frame) - 1));
      wait_port_idle(port, 200);
      void'(traffic.queue_frame(lane_trail, frame));
      wait_port_idle(port);
      frame = traffic.uniform_frame(port, channel, 1);
      void'(traffic.queue_frame(lane_lead, frame));
      void'(traffic.queue_frame(lane_trail, frame));
      wait_port_idle(port);
      expected = {};
      for (int i = 0; i < 4; i++)
        expected.push_back(expect_record(1, e + i, 0, lead, 0));
      expected.push_back(expect_record(4, e, 4, lead));
      for (int i = 0; i < 4; i++)
        expected.push_back(expect_record(3, e + i, 0, trail));
      expected.push_back(expect_record(1, e + 4, 0, 0));
      scoreboard[port].check_list(variant == 0 ? "payload bit flipped" : "err on the leading line", channel, mark, expected);
      arbiter_counter(port, ARB_REPLACEMENTS, new_count);
      if (new_count - old_count != 4)
        miss($sformatf("failed frame: REPLACEMENTS rose by %0d, expected 4", new_count - old_count));
    end

    // the frame fails after committing while the twin trails by more than a frame
    sync_channel(port, 32);
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][32];
    frame = traffic.uniform_frame(port, 32, 4);
    next_frame = traffic.uniform_frame(port, 32, 2);
    bad = frame;
    traffic.flip_bit(bad, 50 + 40, 6);
    void'(traffic.queue_frame(lane_lead, bad));
    void'(traffic.queue_frame(lane_lead, next_frame));
    void'(traffic.queue_frame(lane_trail, frame, traffic.word_count(frame) + traffic.word_count(next_frame) + 12));
    void'(traffic.queue_frame(lane_trail, next_frame));
    wait_port_idle(port);
    expected = {};
    for (int i = 0; i < 6; i++)
      expected.push_back(expect_record(1, e + i, 0, lead, 0));
    scoreboard[port].check_list("twin trails, messages", 32, mark, expected, 1);
    expected = {};
    expected.push_back(expect_record(4, e, 4, lead));
    scoreboard[port].check_list("twin trails, withdraw", 32, mark, expected, 4);
    expected = {};
    for (int i = 0; i < 4; i++)
      expected.push_back(expect_record(3, e + i, 0, trail));
    scoreboard[port].check_list("twin trails, replacements", 32, mark, expected, 3);

    // corrupted header number on a failed frame, channel not yet synchronized
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][33];
    corrupt = e ^ 32'h0010_0000;
    frame = traffic.uniform_frame(port, 33, 4);
    bad = frame;
    traffic.flip_bit(bad, 43, 4);
    void'(traffic.queue_frame(lane_lead, bad));
    wait_port_idle(port, 200);
    void'(traffic.queue_frame(lane_trail, frame));
    wait_port_idle(port);
    frame = traffic.uniform_frame(port, 33, 1);
    void'(traffic.queue_frame(lane_lead, frame));
    void'(traffic.queue_frame(lane_trail, frame));
    wait_port_idle(port);
    expected = {};
    for (int i = 0; i < 4; i++)
      expected.push_back(expect_record(1, corrupt + i, 0, lead, 0));
    expected.push_back(expect_record(4, corrupt, 4, lead));
    for (int i = 0; i < 4; i++)
      expected.push_back(expect_record(1, e + i, 0, trail, 0));
    expected.push_back(expect_record(1, e + 4, 0, 0, 0));
    scoreboard[port].check_list("corrupt number, unsynchronized", 33, mark, expected);

    // corrupted header number on a failed frame while the channel wait expires within it
    sync_channel(port, 34);
    u_ahb.write32(arbiter_base(port) + ARB_CHANNEL_WAIT, 100);
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][34];
    frame = traffic.uniform_frame(port, 34, 20, 64);
    bad = frame;
    traffic.flip_bit(bad, 43, 4);
    void'(traffic.queue_frame(lane_lead, bad));
    wait_port_idle(port, 200);
    u_ahb.write32(arbiter_base(port) + ARB_CHANNEL_WAIT, 4096);
    void'(traffic.queue_frame(lane_trail, frame));
    void'(traffic.queue_frame(lane_lead, frame, traffic.word_count(frame) + 8));
    wait_port_idle(port);

    // the trailing line must not be left silent: the next lead waits for it
    next_frame = traffic.uniform_frame(port, 34, 1);
    frame = traffic.uniform_frame(port, 34, 1);
    void'(traffic.queue_frame(lane_lead, frame));
    wait_port_idle(port, 300);
    void'(traffic.queue_frame(lane_trail, next_frame));
    void'(traffic.queue_frame(lane_trail, frame));
    wait_port_idle(port);
    expected = {};
    for (int i = 0; i < 20; i++)
      expected.push_back(expect_record(1, e + i));
    expected.push_back(expect_record(1, e + 20, 0, trail, 0));
    expected.push_back(expect_record(1, e + 21, 0, lead, 1));
    scoreboard[port].check_list("corrupt number, channel wait", 34, mark, expected, 1, e, 64);

    // corrupted header number on a failed frame with the trailing line disabled
    sync_channel(port, 35);
    u_ahb.write32(arbiter_base(port) + ARB_LINE_CTRL, 32'(1 << lead));
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][35];
    corrupt = e ^ 32'h0010_0000;
    frame = traffic.uniform_frame(port, 35, 4);
    bad = frame;
    traffic.flip_bit(bad, 43, 4);
    void'(traffic.queue_frame(lane_lead, bad));
    wait_port_idle(port, 200);
    void'(traffic.queue_frame(lane_lead, frame));
    wait_port_idle(port);
    u_ahb.write32(arbiter_base(port) + ARB_LINE_CTRL, 32'h3);
    expected = {};
    expected.push_back(expect_record(2, e, corrupt - e));
    for (int i = 0; i < 4; i++)
      expected.push_back(expect_record(1, corrupt + i, 0, lead));
    expected.push_back(expect_record(4, e, corrupt - e + 4, lead));
    for (int i = 0; i < 4; i++)
      expected.push_back(expect_record(1, e + i, 0, lead, 0));
    scoreboard[port].check_list("corrupt number, trailing line disabled", 35, mark, expected);

    // corrupted header number at the default channel wait: dropped beyond the window, nothing lost
    sync_channel(port, 36);
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][36];
    frame = traffic.uniform_frame(port, 36, 20, 64);
    bad = frame;
    traffic.flip_bit(bad, 43, 4);
    void'(traffic.queue_frame(lane_lead, bad));
    wait_port_idle(port, 200);
    void'(traffic.queue_frame(lane_trail, frame));
    wait_port_idle(port);
    next_frame = traffic.uniform_frame(port, 36, 1);
    frame = traffic.uniform_frame(port, 36, 1);
    void'(traffic.queue_frame(lane_lead, frame));
    wait_port_idle(port, 300);
    void'(traffic.queue_frame(lane_trail, next_frame));
    void'(traffic.queue_frame(lane_trail, frame));
    wait_port_idle(port);
    expected = {};
    for (int i = 0; i < 20; i++)
      expected.push_back(expect_record(1, e + i, 0, trail, 0));
    expected.push_back(expect_record(1, e + 20, 0, trail, 0));
    expected.push_back(expect_record(1, e + 21, 0, lead, 1));
    scoreboard[port].check_list("corrupt number, default channel wait", 36, mark, expected);

    // failed frame with held records: nothing of it is drained
    sync_channel(port, 37);
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][37];
    next_frame = traffic.uniform_frame(port, 37, 1);
    frame = traffic.uniform_frame(port, 37, 2);
    bad = frame;
    traffic.flip_bit(bad, 50 + 5, 1);
    void'(traffic.queue_frame(lane_lead, bad));
    wait_port_idle(port, 200);
    void'(traffic.queue_frame(lane_trail, next_frame));
    wait_port_idle(port);
    void'(traffic.queue_frame(lane_trail, frame));
    wait_port_idle(port);
    expected = {};
    for (int i = 0; i < 3; i++)
      expected.push_back(expect_record(1, e + i, 0, trail, 0));
    scoreboard[port].check_list("failed frame with held records", 37, mark, expected);

    // message begun in a failed frame on the leading line
    frame = traffic.make_frame(port, 38, '{16}, 40, 30);
    void'(traffic.queue_frame(lane_lead, frame));
    void'(traffic.queue_frame(lane_trail, frame));
    wait_port_idle(port);
    mark = scoreboard[port].log.size();
    e = traffic.next_number[port][38] - 1;
    frame = traffic.make_frame(port, 38, '{16}, 48, 20);
    next_frame = traffic.make_frame(port, 38, '{16});
    bad = frame;
    traffic.flip_bit(bad, bad.size() - 5, 0);
    void'(traffic.queue_frame(lane_lead, bad));
    void'(traffic.queue_frame(lane_lead, next_frame));
    wait_port_idle(port, 200);
    void'(traffic.queue_frame(lane_trail, frame));
    void'(traffic.queue_frame(lane_trail, next_frame));
    wait_port_idle(port);
    expected = {};
    expected.push_back(expect_record(1, e, 0, lead, 0));
    expected.push_back(expect_record(1, e + 1, 0, lead, 0));
    expected.push_back(expect_record(4, e, 2, lead));
    expected.push_back(expect_record(3, e, 0, trail));
    expected.push_back(expect_record(3, e + 1, 0, trail));
    expected.push_back(expect_record(1, e + 2, 0, trail, 0));
    expected.push_back(expect_record(1, e + 3, 0, lead, 1));
    scoreboard[port].check_list("split begun in a failed frame", 38, mark, expected);
    check_decoder_counters(lane_lead, "split begun in a failed frame");
    check_decoder_counters(lane_trail, "split begun in a failed frame");

    // Held record behind a restored gap. The trailing line holds E + 1 and loses its first-beyond mark to
    // a failed frame. A leading frame with a corrupted header number is dropped beyond the window, and
    // while it is open the trailing line's E + 2 declares gap (E, 1) and starts the drain of E + 1. Where
    // the frame fails during that drain, E is restored and E + 1 must keep a mark, so that the channel
    // wait, with nobody sending E, releases E + 1 and E + 2. Each step sends E + 2 one word later.
    u_ahb.write32(arbiter_base(port) + ARB_CHANNEL_WAIT, 300);
    restored = 0;
    for (int step = 0; step < 8; step++) begin
      byte_queue held;
      byte_queue later_bad;
      byte_queue behind;
      longint start_words;
      int channel;
      channel = 49 + step;
      sync_channel(port, channel);
      e = traffic.next_number[port][channel];
      frame = traffic.make_frame(port, channel, '{16, 64});
      bad = frame;
      traffic.flip_bit(bad, 43, 4);
      traffic.next_number[port][channel] = e + 1;
      held = traffic.make_frame(port, channel, '{64});
      behind = traffic.uniform_frame(port, channel, 1);
      later_bad = traffic.uniform_frame(port, channel, 1);
      traffic.flip_bit(later_bad, 50 + 5, 1);
      void'(traffic.queue_frame(lane_trail, held));
      wait_port_idle(port);
      void'(traffic.queue_frame(lane_trail, later_bad));
      wait_port_idle(port);
      mark = scoreboard[port].log.size();
      start_words = words_sent[lane_lead];
      void'(traffic.queue_frame(lane_lead, bad));
      while (words_sent[lane_lead] < start_words + 4 + step)
        @(posedge clk_core);
      void'(traffic.queue_frame(lane_trail, behind));
      wait_port_idle(port, 1000);
      if (find_record(port, channel, 1, e + 1, mark) < 0 || find_record(port, channel, 1, e + 2, mark) < 0)
        miss($sformatf("held record behind a restored gap, step %0d: E + 1 or E + 2 never left", step));

      // where the failure restored E, the gap is declared again and both held numbers leave drained
      if (scoreboard[port].count_kind(channel, mark, 4) > 0) begin
        expected = {};
        expected.push_back(expect_record(2, e, 1));
        expected.push_back(expect_record(4, e, 1, lead));
        expected.push_back(expect_record(2, e, 1));
        expected.push_back(expect_record(1, e + 1, 0, trail, 1));
        expected.push_back(expect_record(1, e + 2, 0, trail, 1));
        scoreboard[port].check_list($sformatf("held record behind a restored gap, step %0d", step), channel, mark,
                                    expected);
        restored++;
      end
    end
    if (restored == 0)
      miss("held record behind a restored gap: no step failed the frame while E + 1 was draining");
    u_ahb.write32(arbiter_base(port) + ARB_CHANNEL_WAIT, 4096);

    // Overload gap ahead of a frame report. The leading line's frame of four commits two records with the
    // last two credits and puts two into the overload gap, and its report is decided before credits return.
    // A failed report sends the overload gap itself and then withdraws the two commits, while after a good
    // report the channel scan sends it. Either way the counters must count the same overload gap, and only
    // the failed frame counts a withdraw. No gap is declared, and the overload gap record is not one.
    begin
      string counter_names[8] = '{"COMMITS", "SQUASHES", "HOLDS", "DROPS", "GAPS", "OVERLOADS", "REPLACEMENTS",
                                  "WITHDRAWS"};
      int gap_rise[2];
      for (int variant = 0; variant < 2; variant++) begin
        string name;
        int channel;
        int spare;
        int counts_before[8];
        int counts_after[8];
        int rise[8];
        bit failed;
        failed = variant == 1;
        channel = 57 + variant;
        name = failed ? "overload gap before a failed report" : "overload gap before a good report";
        sync_channel(port, channel);

        // spend the credits in hand down to two
        sink_credits(port, 2, 1'b0);
        wait_cycles(100);
        spare = credits_in_hand(port) - 2;
        if (spare > 0) begin
          frame = traffic.uniform_frame(port, channel, spare);
          void'(traffic.queue_frame(lane_lead, frame));
          void'(traffic.queue_frame(lane_trail, frame));
          wait_port_idle(port);
        end
        sink_credits(port, 2, 1'b1);
        if (credits_in_hand(port) != 2)
          miss($sformatf("%s: %0d credits in hand, expected 2", name, credits_in_hand(port)));

        arbiter_counters(port, counts_before);
        scoreboard[port].overload_allowed = 1'b1;
        mark = scoreboard[port].log.size();
        e = traffic.next_number[port][channel];
        frame = traffic.uniform_frame(port, channel, 4);
        bad = frame;
        if (failed)
          traffic.flip_bit(bad, bad.size() - 5, 1);
        void'(traffic.queue_frame(lane_lead, bad));
        wait_port_idle(port, 200);
        if (scoreboard[port].log.size() != mark + 2)
          miss($sformatf("%s: %0d records left with two credits", name, scoreboard[port].log.size() - mark));
        sink_credits(port, 32, 1'b0);
        wait_port_idle(port);
        scoreboard[port].overload_allowed = 1'b0;
        arbiter_counters(port, counts_after);

        expected = {};
        expected.push_back(expect_record(1, e, 0, lead, 0));
        expected.push_back(expect_record(1, e + 1, 0, lead, 0));
        expected.push_back(expect_record(2, e + 2, 2));
        if (failed)
          expected.push_back(expect_record(4, e, 2, lead));
        scoreboard[port].check_list(name, channel, mark, expected);
        for (int i = mark; i < scoreboard[port].log.size(); i++)
          if (scoreboard[port].log[i].data[245:240] == channel && scoreboard[port].log[i].data[255:252] == 2
              && scoreboard[port].log[i].data[249] !== 1'b1)
            miss($sformatf("%s: the gap record has no overload bit", name));

        rise = '{2, 0, 0, 0, 0, 2, 0, int'(failed)};
        for (int i = 0; i < 8; i++)
          if (counts_after[i] - counts_before[i] != rise[i])
            miss($sformatf("%s: %s rose by %0d, expected %0d", name, counter_names[i],
                           counts_after[i] - counts_before[i], rise[i]));
        gap_rise[variant] = counts_after[4] - counts_before[4];
      end
      if (gap_rise[1] != gap_rise[0])
        miss($sformatf("overload gap before a frame report: GAPS rose by %0d after a failed report, %0d after a good one",
                       gap_rise[1], gap_rise[0]));
    end

    // Replacements after an overload gap. The leading line's failed frame of four commits two records with the
    // last two credits and puts two into the overload gap, which leaves ahead of the withdraw once credits
    // return. The gap lies above the withdrawn commits, so the trailing line's later copies of those still
    // leave as replacements, while its copies of the two numbers in the gap are squashed.
    begin
      string counter_names[8] = '{"COMMITS", "SQUASHES", "HOLDS", "DROPS", "GAPS", "OVERLOADS", "REPLACEMENTS",
                                  "WITHDRAWS"};
      string name;
      int channel;
      int spare;
      int failed_mark;
      int counts_before[8];
      int counts_after[8];
      int rise[8];
      phy_frame handle;
      name = "replacements after an overload gap";
      channel = 29;

      // synchronize with the twin 30 words behind
      mark = scoreboard[port].log.size();
      frame = traffic.uniform_frame(port, channel, 1);
      void'(traffic.queue_frame(lane_lead, frame));
      void'(traffic.queue_frame(lane_trail, frame, 30));
      wait_port_idle(port);

      // spend the credits in hand down to two on another channel
      sink_credits(port, 2, 1'b0);
      wait_cycles(100);
      spare = credits_in_hand(port) - 2;
      if (spare > 0) begin
        next_frame = traffic.uniform_frame(port, 28, spare);
        void'(traffic.queue_frame(lane_lead, next_frame));
        void'(traffic.queue_frame(lane_trail, next_frame));
        wait_port_idle(port);
      end
      sink_credits(port, 2, 1'b1);
      if (credits_in_hand(port) != 2)
        miss($sformatf("%s: %0d credits in hand, expected 2", name, credits_in_hand(port)));

      // failed frame on the leading line, credits back 500 cycles after it
      arbiter_counters(port, counts_before);
      scoreboard[port].overload_allowed = 1'b1;
      e = traffic.next_number[port][channel];
      frame = traffic.uniform_frame(port, channel, 4);
      bad = frame;
      traffic.flip_bit(bad, bad.size() - 1, 0);
      failed_mark = scoreboard[port].log.size();
      handle = traffic.queue_frame(lane_lead, bad);
      wait_frame_sent(handle);
      wait_cycles(500);
      if (scoreboard[port].log.size() != failed_mark + 2)
        miss($sformatf("%s: %0d records left with two credits", name, scoreboard[port].log.size() - failed_mark));
      sink_credits(port, 32, 1'b0);

      // the twin's copy once the withdraw has left
      for (int guard = 0; guard < 2000 && scoreboard[port].count_kind(channel, failed_mark, 4) == 0; guard++)
        @(posedge clk_core);
      if (scoreboard[port].count_kind(channel, failed_mark, 4) == 0)
        miss($sformatf("%s: no withdraw record 2000 cycles after credits returned", name));
      scoreboard[port].overload_allowed = 1'b0;
      void'(traffic.queue_frame(lane_trail, frame));
      wait_port_idle(port);

      frame = traffic.uniform_frame(port, channel, 1);
      void'(traffic.queue_frame(lane_lead, frame));
      void'(traffic.queue_frame(lane_trail, frame));
      wait_port_idle(port);
      arbiter_counters(port, counts_after);

      expected = {};
      expected.push_back(expect_record(1, e - 1, 0, lead, 0));
      expected.push_back(expect_record(1, e, 0, lead, 0));
      expected.push_back(expect_record(1, e + 1, 0, lead, 0));
      expected.push_back(expect_record(2, e + 2, 2));
      expected.push_back(expect_record(4, e, 2, lead));
      expected.push_back(expect_record(3, e, 0, trail));
      expected.push_back(expect_record(3, e + 1, 0, trail));
      expected.push_back(expect_record(1, e + 4, 0, -1, 0));
      scoreboard[port].check_list(name, channel, mark, expected);
      for (int i = mark; i < scoreboard[port].log.size(); i++)
        if (scoreboard[port].log[i].data[245:240] == channel && scoreboard[port].log[i].data[255:252] == 2
            && scoreboard[port].log[i].data[249] !== 1'b1)
          miss($sformatf("%s: the gap record has no overload bit", name));

      // the twin's copies in the gap and of E + 4 are squashed
      rise = '{3, 3, 0, 0, 0, 2, 2, 1};
      for (int i = 0; i < 8; i++)
        if (counts_after[i] - counts_before[i] != rise[i])
          miss($sformatf("%s: %s rose by %0d, expected %0d", name, counter_names[i],
                         counts_after[i] - counts_before[i], rise[i]));
    end

    // failed frames reported behind records still queued in their decoder
    run_reports_behind_records(lane_lead, lane_trail);

    // a failed report that waits for a credit stalls the arbiter while both lines keep sending
    run_stall(lane_lead, lane_trail);

    // frame reports on either side of a frame without messages, released back to back after a stall, first
    // with a good frame behind the empty one, then with a failing one; +failing_behind runs only the second
    for (int failing = int'($test$plusargs("failing_behind")); failing < 2; failing++) begin
      run_report_order(lane_lead, lane_trail, failing == 1);
      run_report_order(lane_trail, lane_lead, failing == 1);
    end

    // Failed frame whose declared gap stands. The leading line's frame of 400 fills the overload count while no
    // credit is in hand, so its decoder drops records at the full output queue. With the trailing line
    // disabled, the first record after the drop declares a gap at once, and once forty credits are spent the
    // later numbers go into the overload count again. The failure withdraws the frame's commits and sets no
    // replacement range, so the trailing line's copies are all squashed and no number of a gap leaves again.
    // The block runs last because the leading decoder's DROPS no longer read 0 after it.
    begin
      string name;
      int channel;
      int spare;
      int failed_mark;
      int withdraw_index;
      int declared;
      int overload_after;
      int counts_before[8];
      logic [31:0] drops_before;
      logic [31:0] drops;
      longint granted;
      longint deadline;
      phy_frame handle;
      name = "declared gap of a failed frame";
      channel = 27;

      // spend the credits in hand down to one on another channel
      sink_credits(port, 1, 1'b0);
      wait_cycles(100);
      spare = credits_in_hand(port) - 1;
      if (spare > 0) begin
        next_frame = traffic.uniform_frame(port, 28, spare);
        void'(traffic.queue_frame(lane_lead, next_frame));
        void'(traffic.queue_frame(lane_trail, next_frame));
        wait_port_idle(port);
      end
      sink_credits(port, 1, 1'b1);
      if (credits_in_hand(port) != 1)
        miss($sformatf("%s: %0d credits in hand, expected 1", name, credits_in_hand(port)));

      // The channel is synchronized on the last credit, with the twin 30 words behind. A credit left for the
      // failing frame would commit its first number ahead of the overload gap, which then withholds the
      // replacement range by itself.
      frame = traffic.uniform_frame(port, channel, 1);
      void'(traffic.queue_frame(lane_lead, frame));
      void'(traffic.queue_frame(lane_trail, frame, 30));
      wait_port_idle(port);
      if (credits_in_hand(port) != 0)
        miss($sformatf("%s: %0d credits in hand, expected none", name, credits_in_hand(port)));

      // failing frame of 400, trailing line disabled
      arbiter_counters(port, counts_before);
      read_register(decoder_base(lane_lead) + DEC_DROPS, drops_before);
      u_ahb.write32(arbiter_base(port) + ARB_LINE_CTRL, 32'(1 << lead));
      scoreboard[port].overload_allowed = 1'b1;
      e = traffic.next_number[port][channel];
      frame = traffic.uniform_frame(port, channel, 400);
      bad = frame;
      traffic.flip_bit(bad, bad.size() - 1, 0);
      failed_mark = scoreboard[port].log.size();
      handle = traffic.queue_frame(lane_lead, bad);

      // forty credits after 20 drops
      deadline = cycle + 5000;
      drops = drops_before;
      while (drops - drops_before < 20 && cycle < deadline)
        read_register(decoder_base(lane_lead) + DEC_DROPS, drops);
      if (drops - drops_before < 20)
        miss($sformatf("%s: decoder %0d DROPS rose by %0d, expected 20 or more", name, lane_lead,
                       drops - drops_before));
      granted = credits_granted(port);
      sink_credits(port, 40, 1'b0);
      while (credits_granted(port) - granted < 40)
        @(posedge clk_core);
      sink_credits(port, 40, 1'b1);

      // credits back once the report waits
      wait_frame_sent(handle);
      wait_cycles(300);
      sink_credits(port, 32, 1'b0);
      for (int guard = 0; guard < 2000 && scoreboard[port].count_kind(channel, failed_mark, 4) == 0; guard++)
        @(posedge clk_core);
      scoreboard[port].overload_allowed = 1'b0;

      // The trailing line's good copy is queued loose, since the numbers of the gaps and of the withdrawn
      // commits stay lost.
      u_ahb.write32(arbiter_base(port) + ARB_LINE_CTRL, 32'h3);
      void'(traffic.queue_frame(lane_trail, frame, 0, -1, LOOSE));
      wait_port_idle(port);

      frame = traffic.uniform_frame(port, channel, 1);
      void'(traffic.queue_frame(lane_lead, frame));
      void'(traffic.queue_frame(lane_trail, frame));
      wait_port_idle(port);

      // no gapped number leaves again
      withdraw_index = -1;
      declared = 0;
      overload_after = 0;
      for (int i = failed_mark; i < scoreboard[port].log.size(); i++) begin
        logic [255:0] data;
        int again;
        int unsigned first_again;
        data = scoreboard[port].log[i].data;
        if (data[245:240] != channel)
          continue;
        if (data[255:252] == 4 && withdraw_index < 0)
          withdraw_index = i;
        if (data[255:252] != 2)
          continue;
        if (!data[249])
          declared++;
        else if (declared > 0)
          overload_after++;
        again = 0;
        for (int j = i + 1; j < scoreboard[port].log.size(); j++) begin
          logic [255:0] later;
          later = scoreboard[port].log[j].data;
          if (later[245:240] == channel && later[255:252] inside {1, 3}
              && later[239:208] - data[239:208] < data[191:160]) begin
            if (again == 0)
              first_again = later[239:208];
            again++;
          end
        end
        if (again > 0)
          miss($sformatf("%s: %0d numbers of gap (%0d, %0d) left after it, the first %0d", name, again,
                         data[239:208], data[191:160], first_again));
      end
      if (declared == 0)
        miss($sformatf("%s: no gap was declared during the frame", name));
      if (overload_after == 0)
        miss($sformatf("%s: no overload gap left after the declared gap", name));

      // records after the withdraw
      if (withdraw_index < 0) begin
        miss($sformatf("%s: no withdraw record", name));
      end else begin
        if (scoreboard[port].log[withdraw_index].data[251] != lead)
          miss($sformatf("%s: the withdraw is of line %0d, expected %0d", name,
                         scoreboard[port].log[withdraw_index].data[251], lead));
        if (scoreboard[port].count_kind(channel, withdraw_index, 3) > 0)
          miss($sformatf("%s: %0d replacement records after the withdraw", name,
                         scoreboard[port].count_kind(channel, withdraw_index, 3)));
        expected = {};
        expected.push_back(expect_record(1, e + 400, 0, 0, 0));
        scoreboard[port].check_list({name, ", messages after the withdraw"}, channel, withdraw_index + 1, expected,
                                    1);
      end
      check_counter_rise(port, ARB_REPLACEMENTS, "REPLACEMENTS", counts_before[6], 0, name);
      check_counter_rise(port, ARB_WITHDRAWS, "WITHDRAWS", counts_before[7], 1, name);
      check_counter_rise(port, ARB_SQUASHES, "SQUASHES", counts_before[1], 401, name);
    end

    wait_lanes_idle(200);
    scoreboard[port].check_complete("failures");
    check_arbiter_counters(port, "failures");
  endtask

  task automatic sink_credits(int link, int target, bit withhold);
    if (link == 0) begin
      u_sink0.target = target;
      u_sink0.withhold = withhold;
    end else begin
      u_sink1.target = target;
      u_sink1.withhold = withhold;
    end
  endtask

  function automatic int credits_in_hand(int link);
    return link == 0 ? u_sink0.outstanding : u_sink1.outstanding;
  endfunction

  function automatic longint credits_granted(int link);
    return link == 0 ? u_sink0.granted : u_sink1.granted;
  endfunction

  // The leading line's failed frame commits with the last credit, so its report replays until credits
  // return. Meanwhile the leading line sends four records to hold and a failing frame of four behind them,
  // and the trailing line its copy of the failed frame, a frame of seven and three frames without messages.
  // That fills the arbiter's queues, both decoders' output queues and every report entry of the trailing
  // line's decoder.
  task automatic run_stall(int lane_lead, int lane_trail);
    int lead_line;
    int trail_line;
    int mark;
    int unsigned first_cause;
    int unsigned first_held;
    int unsigned first_failed;
    int unsigned first_trail;
    int spare;
    byte_queue cause;
    byte_queue cause_bad;
    byte_queue held_full;
    byte_queue held_ahead;
    byte_queue failed;
    byte_queue failed_bad;
    byte_queue trail_frame;
    byte_queue frame;
    phy_frame handle;
    phy_frame handle_empty;
    int no_lengths[$];
    record_expect_t expected[$];
    lead_line = lane_lead % 2;
    trail_line = lane_trail % 2;

    for (int c = 39; c < 44; c++)
      sync_channel(port, c);

    // spend the credits in hand down to one
    sink_credits(port, 1, 1'b0);
    wait_cycles(100);
    spare = credits_in_hand(port) - 1;
    if (spare > 0) begin
      frame = traffic.uniform_frame(port, 43, spare);
      void'(traffic.queue_frame(lane_lead, frame));
      wait_port_idle(port);
    end
    sink_credits(port, 1, 1'b1);
    if (credits_in_hand(port) != 1)
      miss($sformatf("stall: %0d credits in hand, expected 1", credits_in_hand(port)));

    first_cause = traffic.next_number[port][39];
    cause = traffic.uniform_frame(port, 39, 1);
    cause_bad = cause;
    traffic.flip_bit(cause_bad, 50 + 10, 3);
    first_held = traffic.next_number[port][40];
    held_full = traffic.uniform_frame(port, 40, 5);
    traffic.next_number[port][40] = first_held + 1;
    held_ahead = traffic.uniform_frame(port, 40, 4);
    first_failed = traffic.next_number[port][41];
    failed = traffic.uniform_frame(port, 41, 4);
    failed_bad = failed;
    traffic.flip_bit(failed_bad, failed.size() - 5, 1);
    first_trail = traffic.next_number[port][42];
    trail_frame = traffic.uniform_frame(port, 42, 7);

    mark = scoreboard[port].log.size();
    handle = traffic.queue_frame(lane_lead, cause_bad);
    wait_frame_sent(handle);
    void'(traffic.queue_frame(lane_lead, held_ahead));
    handle = traffic.queue_frame(lane_lead, failed_bad);
    void'(traffic.queue_frame(lane_trail, cause));
    void'(traffic.queue_frame(lane_trail, trail_frame));
    for (int i = 0; i < 3; i++)
      handle_empty = traffic.queue_frame(lane_trail, traffic.make_frame(port, 42, no_lengths));
    wait_frame_sent(handle);
    wait_frame_sent(handle_empty);
    wait_cycles(200);
    if (scoreboard[port].log.size() != mark + 1)
      miss($sformatf("stall: %0d records left without credits, expected 1", scoreboard[port].log.size() - mark));
    sink_credits(port, 32, 1'b0);
    wait_port_idle(port);

    // the twins
    void'(traffic.queue_frame(lane_trail, held_full));
    void'(traffic.queue_frame(lane_trail, failed));
    void'(traffic.queue_frame(lane_lead, trail_frame));
    wait_port_idle(port);

    expected = {};
    expected.push_back(expect_record(1, first_cause, 0, lead_line, 0));
    expected.push_back(expect_record(4, first_cause, 1, lead_line));
    expected.push_back(expect_record(3, first_cause, 0, trail_line));
    scoreboard[port].check_list("stall, failed report waiting for a credit", 39, mark, expected);
    expected = {};
    expected.push_back(expect_record(1, first_held, 0, trail_line, 0));
    for (int i = 1; i < 5; i++)
      expected.push_back(expect_record(1, first_held + i, 0, lead_line, 1));
    scoreboard[port].check_list("stall, records held after it", 40, mark, expected);
    expected = {};
    for (int i = 0; i < 4; i++)
      expected.push_back(expect_record(1, first_failed + i, 0, lead_line, 0));
    expected.push_back(expect_record(4, first_failed, 4, lead_line));
    for (int i = 0; i < 4; i++)
      expected.push_back(expect_record(3, first_failed + i, 0, trail_line));
    scoreboard[port].check_list("stall, failed frame queued behind it", 41, mark, expected);
    expected = {};
    for (int i = 0; i < 7; i++)
      expected.push_back(expect_record(1, first_trail + i, 0, trail_line, 0));
    scoreboard[port].check_list("stall, trailing line's frame", 42, mark, expected);
    check_decoder_counters(lane_lead, "stall");
    check_decoder_counters(lane_trail, "stall");

    // every frame report still reaches the arbiter, so neither line times out
    u_ahb.write32(arbiter_base(port) + ARB_LINE_TIMEOUT, 2000);
    keepalive_on = 1'b1;
    fork
      keepalive(port, 43, 3, 400);
    join_none
    wait_cycles(3000);
    u_ahb.read_check(arbiter_base(port) + ARB_LINE_STATUS, 32'h3, 32'h3, "LINE_STATUS after the stall");
    keepalive_on = 1'b0;
    wait_port_idle(port, 500);
    u_ahb.write32(arbiter_base(port) + ARB_LINE_TIMEOUT, 65536);
  endtask

  // While the arbiter stalls on a failed report that waits for a credit, the trailing line sends frames of
  // four records, one record, no message and two records, and its copy of the stalling frame after the
  // release. The frame of four fills the arbiter's live queue and is decided with no report between its
  // records, so the records on either side of the empty frame leave the decoder back to back, the second
  // as the report before the empty frame's goes. Each report must still follow its own records, so that
  // frames without messages keep both lines up at a short LINE_TIMEOUT. With failing_behind the frame of
  // two fails and must be withdrawn before the leading line's copies arrive. A pass makes thirteen reports
  // on the trailing line, which moves the empty frame's report to another place of the decoder's report
  // order in each of the four passes.
  task automatic run_report_order(int lane_lead, int lane_trail, bit failing_behind);
    int lead_line;
    int trail_line;
    int mark;
    int spare;
    string variant;
    int unsigned first_cause;
    int unsigned first_filling;
    int unsigned first_ahead;
    int unsigned first_behind;
    byte_queue cause;
    byte_queue cause_bad;
    byte_queue filling;
    byte_queue ahead;
    byte_queue behind;
    byte_queue behind_sent;
    byte_queue frame;
    phy_frame handle;
    int no_lengths[$];
    record_expect_t expected[$];
    lead_line = lane_lead % 2;
    trail_line = lane_trail % 2;
    variant = failing_behind ? "report order, failing behind" : "report order";

    for (int c = 44; c < 48; c++)
      sync_channel(port, c);

    for (int pass = 0; pass < 4; pass++) begin
      string name;
      name = $sformatf("%s, line %s trailing, pass %0d", variant, trail_line ? "B" : "A", pass);

      // spend the credits in hand down to one
      sink_credits(port, 1, 1'b0);
      wait_cycles(100);
      spare = credits_in_hand(port) - 1;
      if (spare > 0) begin
        frame = traffic.uniform_frame(port, 48, spare);
        void'(traffic.queue_frame(lane_lead, frame));
      end
      wait_port_idle(port);
      sink_credits(port, 1, 1'b1);
      if (credits_in_hand(port) != 1)
        miss($sformatf("%s: %0d credits in hand, expected 1", name, credits_in_hand(port)));

      first_cause = traffic.next_number[port][44];
      cause = traffic.uniform_frame(port, 44, 1);
      cause_bad = cause;
      traffic.flip_bit(cause_bad, 50 + 10, 3);
      first_filling = traffic.next_number[port][45];
      filling = traffic.uniform_frame(port, 45, 4);
      first_ahead = traffic.next_number[port][46];
      ahead = traffic.uniform_frame(port, 46, 1);
      first_behind = traffic.next_number[port][47];
      behind = traffic.uniform_frame(port, 47, 2);
      behind_sent = behind;
      if (failing_behind)
        traffic.flip_bit(behind_sent, behind.size() - 5, 1);

      mark = scoreboard[port].log.size();
      handle = traffic.queue_frame(lane_lead, cause_bad);
      wait_frame_sent(handle);
      void'(traffic.queue_frame(lane_trail, filling));
      void'(traffic.queue_frame(lane_trail, ahead));
      void'(traffic.queue_frame(lane_trail, traffic.make_frame(port, 46, no_lengths)));
      handle = traffic.queue_frame(lane_trail, behind_sent);
      wait_frame_sent(handle);
      wait_cycles(200);
      if (scoreboard[port].log.size() != mark + 1)
        miss($sformatf("%s: %0d records left without credits, expected 1", name,
                       scoreboard[port].log.size() - mark));

      // frames without messages on both lines every 200 cycles from the release on, at a LINE_TIMEOUT of 300
      sink_credits(port, 32, 1'b0);
      fork
        for (int i = 0; i < 8; i++) begin
          frame = traffic.make_frame(port, 46, no_lengths);
          void'(traffic.queue_frame(lane_lead, frame));
          void'(traffic.queue_frame(lane_trail, frame));
          wait_cycles(200);
        end
        begin
          logic [31:0] status;
          int down;
          longint stop;
          wait_cycles(100);
          u_ahb.write32(arbiter_base(port) + ARB_LINE_TIMEOUT, 300);
          down = 0;
          stop = cycle + 1300;
          while (cycle < stop) begin
            u_ahb.read32(arbiter_base(port) + ARB_LINE_STATUS, status);
            if (status[1:0] != 2'b11)
              down++;
          end
          if (down > 0)
            miss($sformatf("%s: a line was down in %0d LINE_STATUS reads while both reported every 200 cycles",
                           name, down));
          u_ahb.write32(arbiter_base(port) + ARB_LINE_TIMEOUT, 65536);
        end
      join
      wait_port_idle(port);

      // the twins
      void'(traffic.queue_frame(lane_trail, cause));
      void'(traffic.queue_frame(lane_lead, filling));
      void'(traffic.queue_frame(lane_lead, ahead));
      void'(traffic.queue_frame(lane_lead, behind));
      wait_port_idle(port);

      expected = {};
      expected.push_back(expect_record(1, first_cause, 0, lead_line, 0));
      expected.push_back(expect_record(4, first_cause, 1, lead_line));
      expected.push_back(expect_record(3, first_cause, 0, trail_line));
      scoreboard[port].check_list({name, ", stalling frame"}, 44, mark, expected);
      expected = {};
      for (int i = 0; i < 4; i++)
        expected.push_back(expect_record(1, first_filling + i, 0, trail_line, 0));
      scoreboard[port].check_list({name, ", frame ahead"}, 45, mark, expected);
      expected = {};
      expected.push_back(expect_record(1, first_ahead, 0, trail_line, 0));
      scoreboard[port].check_list({name, ", frame before the empty one"}, 46, mark, expected);
      expected = {};
      for (int i = 0; i < 2; i++)
        expected.push_back(expect_record(1, first_behind + i, 0, trail_line, 0));
      if (failing_behind) begin
        expected.push_back(expect_record(4, first_behind, 2, trail_line));
        for (int i = 0; i < 2; i++)
          expected.push_back(expect_record(3, first_behind + i, 0, lead_line));
      end
      scoreboard[port].check_list({name, ", frame after the empty one"}, 47, mark, expected);
    end
    check_decoder_counters(lane_lead, variant);
    check_decoder_counters(lane_trail, variant);
  endtask

  // the trailing line's first four records fill the arbiter's live queue during the stall, so the failing
  // frame behind them is reported while its records, and in the last two passes one of an earlier frame,
  // still wait in the decoder's output queue
  task automatic run_reports_behind_records(int lane_lead, int lane_trail);
    int earlier_counts[4] = '{0, 0, 1, 1};
    int failing_counts[4] = '{2, 4, 1, 3};
    int lead_line;
    int trail_line;
    int mark;
    int spare;
    int unsigned first_cause;
    int unsigned first_filling;
    int unsigned first_earlier;
    int unsigned first_failing;
    int unsigned first_later;
    byte_queue cause;
    byte_queue cause_bad;
    byte_queue filling;
    byte_queue earlier;
    byte_queue failing;
    byte_queue failing_bad;
    byte_queue later;
    byte_queue later_bad;
    byte_queue frame;
    phy_frame handle;
    record_expect_t expected[$];
    lead_line = lane_lead % 2;
    trail_line = lane_trail % 2;

    for (int c = 59; c < 63; c++)
      sync_channel(port, c);

    for (int pass = 0; pass < 4; pass++) begin
      string name;
      int earlier_count;
      int failing_count;
      earlier_count = earlier_counts[pass];
      failing_count = failing_counts[pass];
      name = $sformatf("report behind %0d queued records, pass %0d", earlier_count + failing_count, pass);

      // spend the credits in hand down to one
      sink_credits(port, 1, 1'b0);
      wait_cycles(100);
      spare = credits_in_hand(port) - 1;
      if (spare > 0) begin
        frame = traffic.uniform_frame(port, 63, spare);
        void'(traffic.queue_frame(lane_lead, frame));
      end
      wait_port_idle(port);
      sink_credits(port, 1, 1'b1);
      if (credits_in_hand(port) != 1)
        miss($sformatf("%s: %0d credits in hand, expected 1", name, credits_in_hand(port)));

      first_cause = traffic.next_number[port][59];
      cause = traffic.uniform_frame(port, 59, 1);
      cause_bad = cause;
      traffic.flip_bit(cause_bad, 50 + 10, 3);
      first_filling = traffic.next_number[port][60];
      filling = traffic.uniform_frame(port, 60, 3);
      first_earlier = traffic.next_number[port][61];
      if (earlier_count > 0)
        earlier = traffic.uniform_frame(port, 61, earlier_count);
      first_failing = traffic.next_number[port][62];
      failing = traffic.uniform_frame(port, 62, failing_count);
      failing_bad = failing;
      traffic.flip_bit(failing_bad, failing.size() - 5, 1);

      // stall
      mark = scoreboard[port].log.size();
      handle = traffic.queue_frame(lane_lead, cause_bad);
      wait_frame_sent(handle);
      void'(traffic.queue_frame(lane_trail, cause));
      void'(traffic.queue_frame(lane_trail, filling));
      if (earlier_count > 0)
        void'(traffic.queue_frame(lane_trail, earlier));
      handle = traffic.queue_frame(lane_trail, failing_bad);
      wait_frame_sent(handle);
      wait_cycles(200);
      if (scoreboard[port].log.size() != mark + 1)
        miss($sformatf("%s: %0d records left without credits, expected 1", name,
                       scoreboard[port].log.size() - mark));

      sink_credits(port, 32, 1'b0);
      wait_port_idle(port);

      // the leading line's copies
      void'(traffic.queue_frame(lane_lead, filling));
      if (earlier_count > 0)
        void'(traffic.queue_frame(lane_lead, earlier));
      void'(traffic.queue_frame(lane_lead, failing));
      wait_port_idle(port);

      // a later failing frame of the same decoder
      first_later = traffic.next_number[port][62];
      later = traffic.uniform_frame(port, 62, 1);
      later_bad = later;
      traffic.flip_bit(later_bad, later.size() - 5, 1);
      void'(traffic.queue_frame(lane_trail, later_bad));
      wait_port_idle(port);
      void'(traffic.queue_frame(lane_lead, later));
      wait_port_idle(port);

      expected = {};
      expected.push_back(expect_record(1, first_cause, 0, lead_line, 0));
      expected.push_back(expect_record(4, first_cause, 1, lead_line));
      expected.push_back(expect_record(3, first_cause, 0, trail_line));
      scoreboard[port].check_list({name, ", stalling frame"}, 59, mark, expected);
      expected = {};
      for (int i = 0; i < 3; i++)
        expected.push_back(expect_record(1, first_filling + i, 0, trail_line, 0));
      scoreboard[port].check_list({name, ", frame filling the arbiter"}, 60, mark, expected);
      expected = {};
      for (int i = 0; i < earlier_count; i++)
        expected.push_back(expect_record(1, first_earlier + i, 0, trail_line, 0));
      scoreboard[port].check_list({name, ", frame before the failing one"}, 61, mark, expected);
      expected = {};
      for (int i = 0; i < failing_count; i++)
        expected.push_back(expect_record(1, first_failing + i, 0, trail_line, 0));
      expected.push_back(expect_record(4, first_failing, failing_count, trail_line));
      for (int i = 0; i < failing_count; i++)
        expected.push_back(expect_record(3, first_failing + i, 0, lead_line));
      expected.push_back(expect_record(1, first_later, 0, trail_line, 0));
      expected.push_back(expect_record(4, first_later, 1, trail_line));
      expected.push_back(expect_record(3, first_later, 0, lead_line));
      scoreboard[port].check_list({name, ", failing frame and a later one"}, 62, mark, expected);
    end
    check_decoder_counters(lane_lead, "reports behind queued records");
    check_decoder_counters(lane_trail, "reports behind queued records");
  endtask

  // traffic that queues frames just ahead of the lanes, strict only while no reset is near
  bit traffic_on;
  longint quiet_since;

  function automatic bit traffic_settled();
    return rst_core_n && rst_phy_n && rec0_ready && rec1_ready && cycle - quiet_since > 320;
  endfunction

  task automatic background_traffic(int port, int lag, int max_messages = 6);
    int channels[3] = '{1, 2, 3};
    bit first;
    first = 1'b1;
    while (traffic_on) begin
      if (lane_queue[2 * port].size() < 2) begin
        byte_queue frame;
        int policy;
        policy = traffic_settled() ? STRICT : LOOSE;
        frame = traffic.uniform_frame(port, channels[$urandom % 3], random_range(1, max_messages));
        void'(traffic.queue_frame(2 * port, frame, 0, -1, policy));
        void'(traffic.queue_frame(2 * port + 1, frame, first ? lag : 0, -1, policy));
        first = 1'b0;
      end
      @(posedge clk_core);
    end
  endtask

  // ready and valid stay low from a few cycles after rst_core_n falls until the sweep ends
  bit reset_watch;

  task automatic watch_core_reset();
    longint asserted;
    while (rst_core_n === 1'b1)
      @(posedge clk_core);
    asserted = cycle;
    while (reset_watch) begin
      @(posedge clk_core);
      if (cycle - asserted > 4 && rst_core_n === 1'b0)
        if (rec0_ready !== 1'b0 || rec1_ready !== 1'b0 || rec0_valid !== 1'b0 || rec1_valid !== 1'b0)
          miss("record link active while rst_core_n is asserted");
    end
  endtask

  task automatic check_ready_after_sweep();
    wait_ready();
    wait_cycles(1);
    if (u_sink0.ready_rise_cycle - core_released < 64 || u_sink1.ready_rise_cycle - core_released < 64)
      miss($sformatf("recN_ready rose %0d and %0d cycles after rst_core_n, before the 64-cycle sweep",
                     u_sink0.ready_rise_cycle - core_released, u_sink1.ready_rise_cycle - core_released));
    wait_core_ready();
  endtask

  task automatic run_credits();
    longint granted;
    int mark;
    int unsigned e;
    record_expect_t expected[$];
    byte_queue frame;
    int overloads[64];
    int unsigned first_unsynced;

    // credits withheld for 200 cycles under line-rate traffic
    u_sink0.target = 16;
    u_sink1.target = 16;
    traffic_on = 1'b1;
    fork
      background_traffic(0, 18, 8);
      background_traffic(1, 18, 8);
    join_none
    wait_cycles(1500);
    scoreboard[0].overload_allowed = 1'b1;
    mark = scoreboard[0].log.size();
    u_sink0.withhold = 1'b1;
    wait_cycles(200);
    u_sink0.withhold = 1'b0;
    wait_cycles(1500);
    traffic_on = 1'b0;
    wait_lanes_idle(300);
    scoreboard[0].overload_allowed = 1'b0;
    for (int c = 0; c < 64; c++)
      overloads[c] = 0;
    for (int i = mark; i < scoreboard[0].log.size(); i++)
      if (scoreboard[0].log[i].data[255:252] == 2 && scoreboard[0].log[i].data[249])
        overloads[scoreboard[0].log[i].data[245:240]]++;
    if (scoreboard[0].overload_gaps == 0)
      miss("credits withheld: no overload gap record");
    for (int c = 0; c < 64; c++)
      if (overloads[c] > 1)
        miss($sformatf("credits withheld: %0d overload gap records on channel %0d, expected one", overloads[c], c));
    scoreboard[0].check_complete("credits withheld");
    scoreboard[1].check_complete("credits withheld");
    for (int d = 0; d < 4; d++) begin
      u_ahb.read_check(decoder_base(d) + DEC_DROPS, 0, '1, $sformatf("decoder %0d DROPS after credits withheld", d));
      u_ahb.read_check(TOP_LANE_DROPS + 4 * d, 0, '1, $sformatf("LANE_DROPS %0d after credits withheld", d));
    end
    u_ahb.read_check(TOP_IRQ_STATUS, 0, 32'hF0, "IRQ_STATUS truncation bits after credits withheld");
    for (int d = 0; d < 4; d++)
      check_decoder_counters(d, "credits withheld");

    // credits outstanding at a core reset
    u_sink0.target = 40;
    u_sink1.target = 40;
    wait_cycles(100);
    u_sink0.pulse_in_reset = 1'b1;
    u_sink1.pulse_in_reset = 1'b1;
    reset_watch = 1'b1;
    fork
      watch_core_reset();
    join_none
    core_reset(100ns);
    u_sink0.pulse_in_reset = 1'b0;
    u_sink1.pulse_in_reset = 1'b0;
    u_sink0.target = 3;
    u_sink1.target = 3;
    granted = u_sink0.granted;
    check_ready_after_sweep();
    reset_watch = 1'b0;

    // exactly three credits for port 0 after the reset
    while (u_sink0.granted - granted < 3)
      @(posedge clk_core);
    u_sink0.withhold = 1'b1;
    wait_cycles(50);
    scoreboard[0].overload_allowed = 1'b1;
    mark = scoreboard[0].log.size();
    e = traffic.next_number[0][4];
    for (int i = 0; i < 4; i++) begin
      frame = traffic.uniform_frame(0, 4, 4);
      void'(traffic.queue_frame(0, frame));
      void'(traffic.queue_frame(1, frame));
    end
    first_unsynced = traffic.next_number[0][5];
    frame = traffic.uniform_frame(0, 5, 2);
    void'(traffic.queue_frame(0, frame));
    void'(traffic.queue_frame(1, frame));
    wait_port_idle(0, 300);
    if (scoreboard[0].log.size() - mark != 3)
      miss($sformatf("credits after a core reset: %0d records left on 3 credits", scoreboard[0].log.size() - mark));
    u_sink0.target = 32;
    u_sink0.withhold = 1'b0;
    wait_cycles(100);
    frame = traffic.uniform_frame(0, 4, 2);
    void'(traffic.queue_frame(0, frame));
    void'(traffic.queue_frame(1, frame));
    frame = traffic.uniform_frame(0, 5, 1);
    void'(traffic.queue_frame(0, frame));
    void'(traffic.queue_frame(1, frame));
    wait_port_idle(0);
    scoreboard[0].overload_allowed = 1'b0;
    expected = {};
    for (int i = 0; i < 3; i++)
      expected.push_back(expect_record(1, e + i, 0, 0));
    expected.push_back(expect_record(2, e + 3, 13));
    expected.push_back(expect_record(1, e + 16, 0, 0));
    expected.push_back(expect_record(1, e + 17, 0, 0));
    scoreboard[0].check_list("credits after a core reset", 4, mark, expected);
    if (scoreboard[0].log.size() > mark + 3 && scoreboard[0].log[mark + 3].data[249] !== 1'b1)
      miss("credits after a core reset: the gap record is not marked overload");

    // the first record of a channel synchronizes it even without a credit
    expected = {};
    expected.push_back(expect_record(2, first_unsynced, 2));
    expected.push_back(expect_record(1, first_unsynced + 2, 0, 0));
    scoreboard[0].check_list("first record without a credit", 5, mark, expected);
  endtask

  task automatic core_reset_in_traffic(realtime length = 14ns);
    realtime asserted;
    reset_watch = 1'b1;
    fork
      watch_core_reset();
    join_none
    asserted = $realtime;
    quiet_since = cycle + 100000;
    core_reset(length);
    traffic.forbid_frames_between(asserted + 8ns, $realtime);
    check_ready_after_sweep();
    reset_watch = 1'b0;
    quiet_since = cycle;
  endtask

  task automatic phy_reset_in_traffic(realtime length = 14ns);
    quiet_since = cycle + 100000;
    rst_phy_n = 1'b0;
    traffic.loosen_frames_in_flight($realtime - 80ns);
    #(length);
    rst_phy_n = 1'b1;
    traffic.loosen_frames_in_flight($realtime - 80ns);
    quiet_since = cycle + 60;
  endtask

  task automatic run_resets();
    logic [31:0] value;
    bit error;
    longint start_words;
    int iterations = 4;
    void'($value$plusargs("iterations=%d", iterations));

    u_sink0.target = 32;
    u_sink1.target = 32;
    traffic_on = 1'b1;
    quiet_since = cycle;
    fork
      background_traffic(0, 18);
      background_traffic(1, 18);
    join_none
    wait_cycles(600);

    // rst_phy_n alone in mid-traffic, lanes drop while it is asserted
    rst_phy_n = 1'b0;
    quiet_since = cycle + 100000;
    traffic.loosen_frames_in_flight($realtime - 80ns);
    wait_cycles(30);
    u_ahb.read_check(TOP_STATUS, 32'h01, 32'hF1, "STATUS during rst_phy_n");
    wait_cycles(34);
    rst_phy_n = 1'b1;
    quiet_since = cycle;
    wait_cycles(800);

    // rst_core_n alone in mid-traffic, long enough for whole frames to meet it
    core_reset_in_traffic(300ns);
    wait_cycles(800);

    // rst_ahb_n alone in mid-traffic leaves the records alone
    ahb_reset();
    u_ahb.read_check(TOP_PHY_CTRL, 32'hF, 32'hF, "PHY_CTRL after rst_ahb_n");
    wait_cycles(600);

    // a second reset during the sweep of the first, one rx cycle later each time
    for (int k = 0; k < iterations; k++) begin
      realtime asserted;
      reset_watch = 1'b1;
      fork
        watch_core_reset();
      join_none
      quiet_since = cycle + 100000;
      asserted = $realtime;
      core_reset();
      traffic.forbid_frames_between(asserted + 8ns, $realtime);
      #(k * 2.482ns + k * 0.13ns);
      if (k % 2 == 0) begin
        phy_reset_in_traffic();
        quiet_since = cycle + 100000;
      end else begin
        asserted = $realtime;
        core_reset();
        traffic.forbid_frames_between(asserted + 8ns, $realtime);
      end
      check_ready_after_sweep();
      reset_watch = 1'b0;
      quiet_since = cycle;
      wait_cycles(400);
    end

    // each reset alone at every lane FIFO occupancy, the FIFOs filled by holding clk_core
    for (int k = 0; k < 10; k++) begin
      start_words = words_sent[0];
      while (words_sent[0] == start_words)
        #10ps;
      core_clock_hold = 1'b1;
      #(k * 2.482ns + 0.3ns);
      fork
        if (k % 2 == 0)
          phy_reset_in_traffic();
        else
          core_reset_in_traffic();
        begin
          #1ns;
          core_clock_hold = 1'b0;
        end
      join
      wait_cycles(500);
    end

    // each reset alone at every phase of a word transfer into clk_core
    for (int k = 0; k < 12; k++) begin
      start_words = words_sent[0];
      while (words_sent[0] == start_words)
        #10ps;
      #((k / 2) * 0.41ns);
      if (k % 2 == 0)
        phy_reset_in_traffic();
      else
        core_reset_in_traffic();
      wait_cycles(400);
    end

    traffic_on = 1'b0;
    wait_lanes_idle(400);
    scoreboard[0].check_complete("resets");
    scoreboard[1].check_complete("resets");
  endtask

  // a decoder register polled through a core reset answers ERROR until the sweep ends
  task automatic poll_through_core_reset(realtime length);
    logic [31:0] value;
    bit error;
    int errors;
    bit done;
    bit okay_after;
    bit started_in_reset;
    errors = 0;
    done = 1'b0;
    okay_after = 1'b0;
    fork
      begin
        wait_cycles(10);
        core_reset(length);
        done = 1'b1;
      end
      for (int guard = 0; guard < 3000 && !okay_after; guard++) begin
        started_in_reset = (rst_core_n === 1'b0);
        u_ahb.transfer(1'b0, decoder_base(0) + DEC_PORT_BASE, 3'd2, '0, value, error);
        if (error) begin
          errors++;
        end else if (done) begin
          okay_after = 1'b1;
          if (cycle - core_released < 256)
            miss($sformatf("decoder register answered OKAY %0d cycles after rst_core_n, inside the sweep", cycle - core_released));
          if (value !== 32'h4E20)
            miss($sformatf("PORT_BASE reads %h after a core reset", value));
        end else if (started_in_reset) begin
          miss("decoder register answered OKAY during rst_core_n");
        end
      end
    join
    if (errors == 0)
      miss("no ERROR from a decoder register during a core reset");
    if (!okay_after)
      miss("decoder register never answered OKAY after a core reset");
  endtask

  task automatic first_access_after_ahb_reset(bit write_first);
    logic [31:0] value;
    bit error;
    @(posedge clk_ahb);
    #0.1ns;
    rst_ahb_n = 1'b0;
    repeat (6) @(posedge clk_ahb);
    #0.1ns;
    rst_ahb_n = 1'b1;
    if (write_first) begin
      u_ahb.transfer(1'b1, TOP_IRQ_ENABLE, 3'd2, 32'h5, value, error, 1'b1);
      if (error)
        miss("write in the first cycle after rst_ahb_n answered ERROR");
      u_ahb.read_check(TOP_IRQ_ENABLE, 32'h5, 32'hFF, "IRQ_ENABLE written in the first cycle after rst_ahb_n");
      u_ahb.write32(TOP_IRQ_ENABLE, 0);
    end else begin
      u_ahb.transfer(1'b0, decoder_base(2) + DEC_PORT_BASE, 3'd2, '0, value, error, 1'b1);
      if (error || value !== 32'h4E20)
        miss($sformatf("read in the first cycle after rst_ahb_n: %s %h", error ? "ERROR" : "OKAY", value));
    end
  endtask

  task automatic run_reset_minimum();
    logic [31:0] value;
    bit error;
    phy_frame handle;
    byte_queue frame;
    realtime length_core = 14ns;

    // after the power-up reset at minimum length from a random state
    u_ahb.read_check(TOP_ID, 32'h5741_5242, '1, "ID");
    u_ahb.read_check(TOP_PHY_CTRL, 32'hF, 32'hF, "PHY_CTRL");
    u_ahb.read_check(TOP_IRQ_STATUS, 32'h0, 32'hFF, "IRQ_STATUS");
    u_ahb.read_check(TOP_STATUS, 32'hF1, 32'hF1, "STATUS");
    u_ahb.read_check(arbiter_base(1) + ARB_LINE_CTRL, 32'h3, 32'h3, "LINE_CTRL");
    u_ahb.read_check(decoder_base(3) + DEC_PORT_BASE, 32'h4E20, 32'hFFFF, "PORT_BASE");
    for (int port = 0; port < 2; port++)
      for (int i = 0; i < 3; i++) begin
        frame = traffic.uniform_frame(port, 40 + i, 3);
        void'(traffic.queue_frame(2 * port, frame));
        void'(traffic.queue_frame(2 * port + 1, frame));
      end
    wait_lanes_idle();
    scoreboard[0].check_complete("first traffic");
    scoreboard[1].check_complete("first traffic");

    // rst_core_n alone at minimum length: ERROR while in reset and sweeping
    u_sink0.pulse_in_reset = 1'b1;
    u_sink1.pulse_in_reset = 1'b1;
    reset_watch = 1'b1;
    fork
      watch_core_reset();
    join_none
    poll_through_core_reset(length_core);
    reset_watch = 1'b0;
    u_sink0.pulse_in_reset = 1'b0;
    u_sink1.pulse_in_reset = 1'b0;
    u_ahb.read_check(TOP_STATUS, 32'h1, 32'h1, "STATUS core ready after the sweep");

    // an AHB transfer in the first clk_ahb cycle after rst_core_n ends
    fork
      core_reset(length_core);
      begin
        while (rst_core_n !== 1'b0)
          #10ps;
        while (rst_core_n !== 1'b1)
          #10ps;
        @(posedge clk_ahb);
        #0.1ns;
        u_ahb.transfer(1'b0, arbiter_base(0) + ARB_LINE_CTRL, 3'd2, '0, value, error, 1'b1);
        if (!error)
          miss("arbiter register answered OKAY in the first cycle after rst_core_n");
        u_ahb.read_check(TOP_ID, 32'h5741_5242, '1, "ID in the first cycles after rst_core_n");
      end
    join
    check_ready_after_sweep();
    for (int port = 0; port < 2; port++) begin
      frame = traffic.uniform_frame(port, 44, 2);
      void'(traffic.queue_frame(2 * port, frame));
      void'(traffic.queue_frame(2 * port + 1, frame));
    end
    wait_lanes_idle();

    // rst_phy_n alone at minimum length, a frame from the first rx cycle after it
    lock_delay_cycles = 0;
    rst_phy_n = 1'b0;
    for (int port = 0; port < 2; port++) begin
      frame = traffic.uniform_frame(port, 45, 2);
      void'(traffic.queue_frame(2 * port, frame, 0, -1, LOOSE));
      void'(traffic.queue_frame(2 * port + 1, frame, 0, -1, LOOSE));
      frame = traffic.uniform_frame(port, 45, 2);
      void'(traffic.queue_frame(2 * port, frame));
      void'(traffic.queue_frame(2 * port + 1, frame));
    end
    #(length_core);
    rst_phy_n = 1'b1;
    wait_lanes_idle();
    lock_delay_cycles = 16;
    u_ahb.read_check(TOP_STATUS, 32'hF1, 32'hF1, "STATUS after rst_phy_n");

    // rst_ahb_n alone at minimum length, then a write or a read in the first cycle
    first_access_after_ahb_reset(1'b1);
    first_access_after_ahb_reset(1'b0);
    u_ahb.read_check(TOP_PHY_CTRL, 32'hF, 32'hF, "PHY_CTRL after rst_ahb_n");

    // all three together at minimum length
    fork
      begin
        #0.05ns;
        rst_core_n = 1'b0;
        #(length_core);
        rst_core_n = 1'b1;
      end
      begin
        #0.41ns;
        rst_phy_n = 1'b0;
        #(length_core);
        rst_phy_n = 1'b1;
      end
      first_access_after_ahb_reset(1'b1);
    join
    for (int d = 0; d < 4; d++)
      model[d].reset();
    scoreboard[0].new_epoch();
    scoreboard[1].new_epoch();
    check_ready_after_sweep();
    u_ahb.read_check(decoder_base(1) + DEC_FRAMES, 0, '1, "FRAMES after all resets");
    for (int port = 0; port < 2; port++) begin
      frame = traffic.uniform_frame(port, 46, 3);
      void'(traffic.queue_frame(2 * port, frame));
      void'(traffic.queue_frame(2 * port + 1, frame));
    end
    wait_lanes_idle();

    // rst_core_n in each cycle of a transfer through the configuration bridge
    for (int k = 0; k < 24; k += 2) begin
      realtime asserted;
      realtime completed;
      fork
        begin
          u_ahb.transfer(1'b0, decoder_base(k % 4) + DEC_CHAN_EN_LOW, 3'd2, '0, value, error);
          completed = $realtime;
        end
        begin
          @(posedge clk_ahb);
          wait_cycles(k);
          asserted = $realtime;
          core_reset(length_core);
        end
      join
      if (completed > asserted + 20ns && !error)
        miss($sformatf("an access waiting at rst_core_n (%0d cycles in) ended OKAY", k));
      check_ready_after_sweep();
      u_ahb.read_check(decoder_base(k % 4) + DEC_CHAN_EN_LOW, 32'hFFFF_FFFF, '1,
                       $sformatf("CHAN_EN after a core reset %0d cycles into a transfer", k));
      u_ahb.read_check(decoder_base((k + 1) % 4) + DEC_PORT_BASE, 32'h4E20, '1,
                       $sformatf("PORT_BASE after a core reset %0d cycles into a transfer", k));
    end

    // rst_ahb_n in each cycle of a transfer through the configuration bridge
    u_ahb.quiet = 1'b1;
    for (int k = 0; k < 12; k++) begin
      fork
        u_ahb.transfer(1'b0, decoder_base(0) + DEC_SPLIT_LOST, 3'd2, '0, value, error);
        begin
          @(posedge clk_ahb);
          repeat (k) @(posedge clk_ahb);
          #0.1ns;
          rst_ahb_n = 1'b0;
          repeat (6) @(posedge clk_ahb);
          #0.1ns;
          rst_ahb_n = 1'b1;
        end
      join
      u_ahb.quiet = 1'b0;
      u_ahb.read_check(decoder_base(0) + DEC_PORT_BASE, 32'h4E20, '1,
                       $sformatf("PORT_BASE after rst_ahb_n %0d cycles into a transfer", k));
      u_ahb.read_check(decoder_base(3) + DEC_CHAN_EN_HIGH, 32'hFFFF_FFFF, '1,
                       $sformatf("CHAN_EN after rst_ahb_n %0d cycles into a transfer", k));
      u_ahb.quiet = 1'b1;
    end
    u_ahb.quiet = 1'b0;

    for (int port = 0; port < 2; port++) begin
      frame = traffic.uniform_frame(port, 47, 3);
      void'(traffic.queue_frame(2 * port, frame));
      void'(traffic.queue_frame(2 * port + 1, frame));
    end
    wait_lanes_idle();
    scoreboard[0].check_complete("reset minimum");
    scoreboard[1].check_complete("reset minimum");
  endtask

  task automatic check_access(string name, logic [31:0] address, logic [31:0] reset_value, logic [31:0] mask,
                              bit writable, logic [31:0] pattern);
    u_ahb.read_check(address, reset_value, mask, {name, " reset value"});
    u_ahb.write32(address, pattern);
    u_ahb.read_check(address, writable ? pattern : reset_value, mask, {name, writable ? " written" : " after a write"});
    if (writable)
      u_ahb.write32(address, reset_value);
  endtask

  // A CHAN_BANK access is a read-modify-write of context word 0 on the single port of the context, which a
  // frame reads from its fifth word on. The access is placed at offsets from the launch of the first word of
  // a frame on lane 0, in steps of a fifth of a core cycle, so that its request reaches the decoder in every
  // cycle from a word ahead of the frame to the frame's twelfth word. This is done once on the frame's
  // channel and once on a channel that holds a split message. The templates of both banks are equal until
  // the end, so that records show the context and the readback shows the bank.
  task automatic bank_write_phases();
    int channels[2] = '{30, 31};
    real first_offset_ps = -7000.0;
    real last_offset_ps = 27000.0;
    real step_ps = 188.0;
    real ahb_first_ps;
    real ahb_period_ps;
    real rx_first_ps;
    byte_queue frame;
    int offsets[6];

    // clock edges to aim at
    @(posedge clk_ahb);
    ahb_first_ps = $realtime * 1000.0;
    @(posedge clk_ahb);
    ahb_period_ps = $realtime * 1000.0 - ahb_first_ps;
    rx_first_ps = 1.0 + rx_phase_ps[0];

    // counters as they stand, after frames that the lanes cut or left out
    for (int d = 0; d < 2; d++) begin
      logic [31:0] value;
      read_register(decoder_base(d) + DEC_FRAMES, value);
      model[d].frames = value;
      read_register(decoder_base(d) + DEC_HDR_ERRORS, value);
      model[d].header_errors = value;
      read_register(decoder_base(d) + DEC_FCS_ERRORS, value);
      model[d].fcs_errors = value;
      read_register(decoder_base(d) + DEC_RECORDS, value);
      model[d].records = value;
      read_register(decoder_base(d) + DEC_SPLIT_LOST, value);
      model[d].split_lost = value;
    end

    // a split message held on both channels
    foreach (channels[i]) begin
      frame = traffic.make_frame(0, channels[i], '{16}, 40, 20);
      void'(traffic.queue_frame(0, frame));
      void'(traffic.queue_frame(1, frame));
    end
    wait_port_idle(0, 40);

    foreach (channels[target])
      for (int step = 0; first_offset_ps + step * step_ps <= last_offset_ps; step++) begin
        real offset_ps;
        real now_ps;
        real rx_edge_ps;
        real ahb_edge_ps;
        real best_error_ps;
        longint first_edge;
        bit value;

        // the rx edge that launches the frame and the ahb edge that drives the address phase
        offset_ps = first_offset_ps + step * step_ps;
        frame = traffic.make_frame(0, channels[0], '{16}, 40, 20);
        now_ps = $realtime * 1000.0;
        first_edge = longint'($floor((now_ps - rx_first_ps) / rx_period_ps)) + 1;
        best_error_ps = 1.0e9;
        for (longint k = first_edge; k < first_edge + 80; k++) begin
          real rx_ps;
          real ahb_ps;
          real error_ps;
          rx_ps = rx_first_ps + k * rx_period_ps;
          ahb_ps = ahb_first_ps + ahb_period_ps * $floor((rx_ps + offset_ps - ahb_first_ps) / ahb_period_ps + 0.5);
          error_ps = ahb_ps - rx_ps - offset_ps;
          if (error_ps < 0.0)
            error_ps = -error_ps;
          if (rx_ps - 1000.0 > now_ps + 100.0 && ahb_ps - 1000.0 > now_ps + 100.0 && error_ps < best_error_ps) begin
            best_error_ps = error_ps;
            rx_edge_ps = rx_ps;
            ahb_edge_ps = ahb_ps;
          end
        end

        value = !model[0].bank[channels[target]];
        fork
          begin
            #((rx_edge_ps - 1000.0 - now_ps) * 1ps);
            void'(traffic.queue_frame(0, frame));
            void'(traffic.queue_frame(1, frame));
          end
          begin
            #((ahb_edge_ps - 1000.0 - now_ps) * 1ps);
            u_ahb.write32(decoder_base(0) + DEC_CHAN_BANK + 4 * channels[target], 32'(value));
          end
        join
        model[0].bank[channels[target]] = value;
        u_ahb.read_check(decoder_base(0) + DEC_CHAN_BANK + 4 * channels[target], 32'(value), 32'h1,
                         $sformatf("CHAN_BANK %0d written %0.2f ns after a frame start on channel %0d",
                                   channels[target], (ahb_edge_ps - rx_edge_ps) / 1000.0, channels[0]));
        wait_port_idle(0, 20);
      end

    // split messages closed
    foreach (channels[i]) begin
      frame = traffic.make_frame(0, channels[i], '{16});
      void'(traffic.queue_frame(0, frame));
      void'(traffic.queue_frame(1, frame));
    end
    wait_port_idle(0, 40);

    // the bank in the context picks the template
    for (int t = 16; t < 32; t++) begin
      for (int k = 0; k < 6; k++)
        offsets[k] = (9 * t + 5 * k + 3) % 64;
      set_template(0, t, offsets);
      set_template(1, t, offsets);
    end
    foreach (channels[i]) begin
      set_bank(1, channels[i], model[0].bank[channels[i]]);
      frame = traffic.make_frame(0, channels[i], '{16, 16, 16, 16});
      void'(traffic.queue_frame(0, frame));
      void'(traffic.queue_frame(1, frame));
    end
    wait_port_idle(0);
    scoreboard[0].check_complete("bank writes");
    check_decoder_counters(0, "bank writes");
    check_decoder_counters(1, "bank writes");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] template0;
    logic [31:0] template1;
    bit error;
    byte_queue frame;
    phy_frame handle;
    int unmapped[$];
    int sizes[3] = '{0, 1, 3};
    logic [31:0] irq_patterns[4] = '{32'h08, 32'hF7, 32'h00, 32'hFF};
    logic [31:0] decoder_spare[5] = '{32'h00C, 32'h028, 32'h0FC, 32'h300, 32'hFFC};
    logic [31:0] arbiter_spare[4] = '{32'h030, 32'h0FC, 32'h100, 32'hFFC};
    int irq_wrong;

    // the other polarity on every serial pair
    phy_rx_p = 4'b1010;
    phy_rx_n = 4'b0101;
    phy_refclk_p = 1'b1;
    phy_refclk_n = 1'b0;

    // top registers answer without wait states
    check_access("ID", TOP_ID, 32'h5741_5242, '1, 1'b0, 32'h1234_5678);
    if (u_ahb.last_waits != 0)
      miss($sformatf("ID read took %0d wait states", u_ahb.last_waits));
    u_ahb.read_check(TOP_STATUS, 32'hF1, 32'hF1, "STATUS");
    if (u_ahb.last_waits != 0)
      miss($sformatf("STATUS read took %0d wait states", u_ahb.last_waits));
    check_access("PHY_CTRL", TOP_PHY_CTRL, 32'hF, 32'hF, 1'b1, 32'h5);
    check_access("IRQ_ENABLE", TOP_IRQ_ENABLE, 32'h0, 32'hFF, 1'b1, 32'hA5);
    u_ahb.read_check(TOP_IRQ_STATUS, 32'h0, 32'hFF, "IRQ_STATUS reset value");
    for (int n = 0; n < 4; n++) begin
      check_access($sformatf("LANE_DROPS %0d", n), TOP_LANE_DROPS + 4 * n, 32'h0, '1, 1'b0, 32'hFFFF_FFFF);
      if (u_ahb.last_waits == 0)
        miss($sformatf("LANE_DROPS %0d, a core-side register, answered without a wait state", n));
    end

    // decoder registers
    template0 = {2'b00, 6'd16, 2'b00, 6'd12, 2'b00, 6'd8, 2'b00, 6'd4};
    template1 = {18'd0, 6'd24, 2'b00, 6'd20};
    for (int d = 0; d < 4; d++) begin
      logic [31:0] base;
      base = decoder_base(d);
      check_access($sformatf("decoder %0d PORT_BASE", d), base + DEC_PORT_BASE, 32'h4E20, 32'hFFFF, 1'b1, 32'h1357);
      if (u_ahb.last_waits == 0)
        miss("decoder register answered without a wait state");
      check_access($sformatf("decoder %0d CHAN_EN low", d), base + DEC_CHAN_EN_LOW, '1, '1, 1'b1, 32'h0F0F_1234);
      check_access($sformatf("decoder %0d CHAN_EN high", d), base + DEC_CHAN_EN_HIGH, '1, '1, 1'b1, 32'h8000_0001);
      for (int offset = 'h10; offset <= 'h24; offset += 4)
        check_access($sformatf("decoder %0d counter %h", d, offset), base + offset, 0, '1, 1'b0, 32'hFFFF_FFFF);
      for (int t = 0; t < 32; t++) begin
        check_access($sformatf("decoder %0d TEMPLATE %0d word 0", d, t), base + DEC_TEMPLATE + 8 * t, template0,
                     32'h3F3F_3F3F, 1'b1, 32'h3F01_2A15);
        check_access($sformatf("decoder %0d TEMPLATE %0d word 1", d, t), base + DEC_TEMPLATE + 8 * t + 4, template1,
                     32'h3F3F, 1'b1, 32'h0D30);
      end
      for (int c = 0; c < 64; c += (d == 0 ? 1 : 63))
        check_access($sformatf("decoder %0d CHAN_BANK %0d", d, c), base + DEC_CHAN_BANK + 4 * c, 0, 32'h1, 1'b1, 32'h1);
    end

    // arbiter registers
    for (int p = 0; p < 2; p++) begin
      logic [31:0] base;
      base = arbiter_base(p);
      check_access($sformatf("arbiter %0d LINE_CTRL", p), base + ARB_LINE_CTRL, 32'h3, 32'h3, 1'b1, 32'h2);
      check_access($sformatf("arbiter %0d LINE_TIMEOUT", p), base + ARB_LINE_TIMEOUT, 65536, 32'h1FFFF, 1'b1, 32'h1_2345);
      check_access($sformatf("arbiter %0d CHANNEL_WAIT", p), base + ARB_CHANNEL_WAIT, 4096, 32'h1FFF, 1'b1, 32'h0ABC);
      u_ahb.read32(base + ARB_LINE_STATUS, value);
      u_ahb.write32(base + ARB_LINE_STATUS, ~value);
      u_ahb.read_check(base + ARB_LINE_STATUS, value, 32'h3, $sformatf("arbiter %0d LINE_STATUS after a write", p));
      for (int offset = 'h10; offset <= 'h2C; offset += 4)
        check_access($sformatf("arbiter %0d counter %h", p, offset), base + offset, 0, '1, 1'b0, 32'hFFFF_FFFF);
    end

    // offsets that no table lists read 0, ignore writes and answer OKAY
    foreach (decoder_spare[i])
      check_access($sformatf("decoder 2 offset %h", decoder_spare[i]), decoder_base(2) + decoder_spare[i], 0, '1, 1'b0,
                   32'hFFFF_FFFF);
    foreach (arbiter_spare[i])
      check_access($sformatf("arbiter 1 offset %h", arbiter_spare[i]), arbiter_base(1) + arbiter_spare[i], 0, '1, 1'b0,
                   32'hFFFF_FFFF);

    // word accesses only
    foreach (sizes[i]) begin
      u_ahb.transfer(1'b0, TOP_ID, 3'(sizes[i]), '0, value, error);
      if (!error)
        miss($sformatf("ID read of size %0d answered OKAY", sizes[i]));
      u_ahb.transfer(1'b1, TOP_PHY_CTRL, 3'(sizes[i]), 32'h0, value, error);
      if (!error)
        miss($sformatf("PHY_CTRL write of size %0d answered OKAY", sizes[i]));
      u_ahb.transfer(1'b1, decoder_base(1) + DEC_PORT_BASE, 3'(sizes[i]), 32'h0, value, error);
      if (!error)
        miss($sformatf("PORT_BASE write of size %0d answered OKAY", sizes[i]));
      u_ahb.transfer(1'b0, arbiter_base(1) + ARB_COMMITS, 3'(sizes[i]), '0, value, error);
      if (!error)
        miss($sformatf("COMMITS read of size %0d answered OKAY", sizes[i]));
    end
    u_ahb.read_check(TOP_PHY_CTRL, 32'hF, 32'hF, "PHY_CTRL after refused writes");
    u_ahb.read_check(decoder_base(1) + DEC_PORT_BASE, 32'h4E20, 32'hFFFF, "PORT_BASE after refused writes");

    // unmapped addresses
    unmapped = '{'h0014, 'h0018, 'h001C, 'h0030, 'h0400, 'h0FFC, 'h5000, 'h6000, 'h7FFC, 'hA000, 'hC000,
                 'hF000, 'hFFFC};
    foreach (unmapped[i]) begin
      u_ahb.transfer(1'b0, unmapped[i], 3'd2, '0, value, error);
      if (!error)
        miss($sformatf("read of unmapped address %h answered OKAY", unmapped[i]));
      u_ahb.transfer(1'b1, unmapped[i], 3'd2, 32'hFFFF_FFFF, value, error);
      if (!error)
        miss($sformatf("write of unmapped address %h answered OKAY", unmapped[i]));
    end

    // interrupt on lock loss, then W1C
    u_ahb.write32(TOP_IRQ_ENABLE, 32'h1);
    lock_down[2] = 1'b1;
    wait_cycles(100);
    u_ahb.read_check(TOP_IRQ_STATUS, 32'h4, 32'hFF, "IRQ_STATUS after lock loss on lane 2");
    if (ahb_irq !== 1'b0)
      miss("ahb_irq raised by a disabled source");
    lock_down[0] = 1'b1;
    wait_cycles(100);
    u_ahb.read_check(TOP_IRQ_STATUS, 32'h5, 32'hFF, "IRQ_STATUS after lock loss on lanes 0 and 2");
    if (ahb_irq !== 1'b1)
      miss("ahb_irq low with an enabled source set");
    lock_down[0] = 1'b0;
    lock_down[2] = 1'b0;
    wait_cycles(200);
    u_ahb.write32(TOP_IRQ_STATUS, 32'h4);
    u_ahb.read_check(TOP_IRQ_STATUS, 32'h1, 32'hFF, "IRQ_STATUS after clearing bit 2");
    u_ahb.write32(TOP_IRQ_STATUS, 32'h0);
    u_ahb.read_check(TOP_IRQ_STATUS, 32'h1, 32'hFF, "IRQ_STATUS after writing 0");
    if (ahb_irq !== 1'b1)
      miss("ahb_irq fell before its source was cleared");
    u_ahb.write32(TOP_IRQ_STATUS, 32'h1);
    u_ahb.read_check(TOP_IRQ_STATUS, 32'h0, 32'hFF, "IRQ_STATUS after clearing bit 0");
    @(negedge clk_ahb);
    @(negedge clk_ahb);
    if (ahb_irq !== 1'b0)
      miss("ahb_irq high after its source was cleared");

    // every enable bit gates its own source
    lock_down[3] = 1'b1;
    wait_cycles(100);
    lock_down[3] = 1'b0;
    wait_cycles(200);
    u_ahb.read_check(TOP_IRQ_STATUS, 32'h8, 32'hFF, "IRQ_STATUS after lock loss on lane 3");
    foreach (irq_patterns[i]) begin
      u_ahb.write32(TOP_IRQ_ENABLE, irq_patterns[i]);
      for (int gap = 0; gap < 4; gap++) begin
        repeat (gap)
          @(posedge clk_ahb);
        u_ahb.read_check(TOP_IRQ_ENABLE, irq_patterns[i], 32'hFF,
                         $sformatf("IRQ_ENABLE %h read after %0d idle cycles", irq_patterns[i], gap));
      end
      irq_wrong = 0;
      repeat (16) begin
        @(negedge clk_ahb);
        if (ahb_irq !== irq_patterns[i][3])
          irq_wrong++;
      end
      if (irq_wrong > 0)
        miss($sformatf("ahb_irq wrong in %0d of 16 cycles with IRQ_ENABLE %h and lane 3 lock loss pending",
                       irq_wrong, irq_patterns[i]));
    end
    u_ahb.write32(TOP_IRQ_ENABLE, 32'h0);
    u_ahb.write32(TOP_IRQ_STATUS, 32'h8);
    u_ahb.read_check(TOP_IRQ_STATUS, 32'h0, 32'hFF, "IRQ_STATUS after clearing bit 3");

    // PHY_CTRL lane enable reaches the PHY
    u_ahb.write32(TOP_PHY_CTRL, 32'hE);
    frame = traffic.uniform_frame(0, 50, 2);
    void'(traffic.queue_frame(0, frame, 0, -1, LOOSE));
    void'(traffic.queue_frame(1, frame));
    wait_lanes_idle();
    if (frames_discarded[0] != 1)
      miss($sformatf("lane 0 took %0d frames while disabled in PHY_CTRL", 1 - frames_discarded[0]));
    u_ahb.write32(TOP_PHY_CTRL, 32'hF);

    // a frame truncated at a full lane FIFO while clk_core stands still
    u_ahb.write32(TOP_IRQ_ENABLE, 32'h20);
    frame = traffic.uniform_frame(0, 51, 20, 64);
    handle = traffic.queue_frame(1, frame, 0, -1, LOOSE);
    while (handle.state == FRAME_QUEUED)
      #1ns;
    core_clock_hold = 1'b1;
    #100ns;
    core_clock_hold = 1'b0;
    wait_lanes_idle();
    u_ahb.read32(TOP_LANE_DROPS + 4, value);
    if (value != 1)
      miss($sformatf("LANE_DROPS 1 is %0d after one frame met a full lane FIFO", value));
    u_ahb.read_check(TOP_IRQ_STATUS, 32'h20, 32'hF0, "IRQ_STATUS truncation bit of lane 1");
    if (ahb_irq !== 1'b1)
      miss("ahb_irq low after a truncation with its enable set");
    u_ahb.write32(TOP_IRQ_STATUS, 32'h20);
    u_ahb.read_check(TOP_IRQ_STATUS, 32'h0, 32'hF0, "IRQ_STATUS after clearing the truncation bit");
    if (ahb_irq !== 1'b0)
      miss("ahb_irq high after the truncation bit was cleared");
    u_ahb.write32(TOP_IRQ_ENABLE, 32'h0);

    // test mode bypasses the reset synchronizers, so a phy reset pulse between two clock edges resets
    // nothing, whereas a synchronized copy would hold the lane fifo read sides in reset for good
    wait_lanes_idle();
    @(negedge clk_core);
    test_mode = 1'b1;
    repeat (8)
      @(posedge clk_core);
    #(core_high_ps / 4 * 1ps);
    rst_phy_n = 1'b0;
    #100ps;
    rst_phy_n = 1'b1;
    repeat (8)
      @(posedge clk_core);
    @(negedge clk_core);
    test_mode = 1'b0;
    wait_cycles(400);
    u_ahb.write32(TOP_IRQ_STATUS, 32'hFF);

    bank_write_phases();

    // traffic still runs after it all
    for (int port = 0; port < 2; port++) begin
      frame = traffic.uniform_frame(port, 52, 3);
      void'(traffic.queue_frame(2 * port, frame));
      void'(traffic.queue_frame(2 * port + 1, frame));
    end
    wait_lanes_idle();
    scoreboard[0].check_complete("registers");
    scoreboard[1].check_complete("registers");
  endtask

  // the bench's own decoder
  task automatic solo_reset();
    solo_checking = 1'b0;
    @(negedge clk_core);
    solo_clock_on = 1'b1;
    solo_rst_n = 1'b0;
    solo_words.delete();
    solo_rec_ready = 1'b1;
    solo_cfg_valid = 1'b0;
    repeat (4) @(negedge clk_core);
    solo_rst_n = 1'b1;
    for (int guard = 0; guard < 400 && solo_lane_ready !== 1'b1; guard++)
      @(negedge clk_core);
    if (solo_lane_ready !== 1'b1)
      miss($sformatf("%s: lane_ready of the bench's decoder never rose after its reset", solo_case));
    solo_model.reset();
    solo_expected.delete();
    solo_frames.delete();
    solo_seen_records = 0;
    solo_whole_drops = 0;
    solo_notice_cycle.delete();
    solo_notice_channel_seen.delete();
    solo_notice_number.delete();
    solo_release_on = 1'b1;
    solo_release_tags.delete();
    solo_release_due.delete();
    for (int t = 0; t < 4; t++)
      solo_tag_taken[t] = 1'b0;
    solo_checking = 1'b1;
  endtask

  // one request on the configuration port: valid held until cfg_ready, then the answer
  task automatic solo_access(input bit write, input logic [31:0] offset, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    int guard;
    @(negedge clk_core);
    solo_cfg_valid = 1'b1;
    solo_cfg_write = write;
    solo_cfg_addr = 10'(offset >> 2);
    solo_cfg_wdata = wdata;
    guard = 0;
    do begin
      @(negedge clk_core);
      guard++;
    end while (solo_cfg_ready !== 1'b1 && guard < 200);
    solo_cfg_valid = 1'b0;
    if (solo_cfg_ready !== 1'b1)
      miss($sformatf("%s: decoder request at %h never taken", solo_case, offset));
    guard = 0;
    while (solo_cfg_rvalid !== 1'b1 && guard < 200) begin
      @(negedge clk_core);
      guard++;
    end
    if (solo_cfg_rvalid !== 1'b1)
      miss($sformatf("%s: decoder request at %h never answered", solo_case, offset));
    rdata = solo_cfg_rdata;
  endtask

  task automatic solo_write(logic [31:0] offset, logic [31:0] wdata);
    logic [31:0] rdata;
    solo_access(1'b1, offset, wdata, rdata);
  endtask

  task automatic solo_read_check(logic [31:0] offset, logic [31:0] expected, string name);
    logic [31:0] rdata;
    solo_access(1'b0, offset, 32'd0, rdata);
    if (rdata !== expected)
      miss($sformatf("%s: %s of the bench's decoder reads %0d, expected %0d", solo_case, name, rdata, expected));
  endtask

  task automatic solo_check_counters();
    solo_read_check(DEC_FRAMES, solo_model.frames, "FRAMES");
    solo_read_check(DEC_HDR_ERRORS, solo_model.header_errors, "HDR_ERRORS");
    solo_read_check(DEC_FCS_ERRORS, solo_model.fcs_errors, "FCS_ERRORS");
    solo_read_check(DEC_RECORDS, solo_seen_records, "RECORDS");
    // more records than the model sent are misses of their own
    if (solo_seen_records <= solo_model.records)
      solo_read_check(DEC_DROPS, solo_model.records - solo_seen_records + solo_whole_drops, "DROPS");
    solo_read_check(DEC_SPLIT_LOST, solo_model.split_lost, "SPLIT_LOST");
  endtask

  // distinct offsets in every template
  task automatic solo_templates();
    for (int t = 0; t < 32; t++) begin
      logic [31:0] word0;
      logic [31:0] word1;
      int offsets[6];
      for (int k = 0; k < 6; k++) begin
        offsets[k] = (5 * t + 9 * k + 2) % 64;
        solo_model.offsets[t][k] = offsets[k];
      end
      word0 = {2'b00, 6'(offsets[3]), 2'b00, 6'(offsets[2]), 2'b00, 6'(offsets[1]), 2'b00, 6'(offsets[0])};
      word1 = {18'd0, 6'(offsets[5]), 2'b00, 6'(offsets[4])};
      solo_write(DEC_TEMPLATE + 8 * t, word0);
      solo_write(DEC_TEMPLATE + 8 * t + 4, word1);
    end
  endtask

  function automatic byte_queue solo_bytes(int channel, int unsigned sph, int lengths[$]);
    byte_queue payload;
    foreach (lengths[i]) begin
      byte_queue message;
      message = frame_builder::make_message(lengths[i], channel, sph + i, 0);
      foreach (message[b])
        payload.push_back(message[b]);
    end
    return frame_builder::build_frame(UDP_PORT_BASE + channel, sph, lengths.size(), 0, payload, no_faults());
  endfunction

  // a frame's words; bytes past its end come from backing where it is longer, else 0
  function automatic decoder_frame solo_send(string name, byte_queue bytes, byte_queue backing, int idle_before,
                                             bit drop_whole, bit drops_allowed);
    decoder_frame frame;
    expected_record_t sent[$];
    int channel;
    bit ok;
    int identifier;
    int words;
    identifier = solo_serial++;
    frame = null;
    if (drop_whole) begin
      solo_whole_drops++;
    end else if (solo_model.decode(bytes, 1'b0, channel, ok, sent)) begin
      frame = new();
      frame.channel = channel;
      frame.ok = ok;
      frame.length = bytes.size();
      frame.sph = 0;
      for (int i = 42; i < 46; i++)
        frame.sph = {frame.sph[23:0], i < bytes.size() ? bytes[i] : 8'h00};
      frame.name = $sformatf("%s (channel %0d, sph %0h)", name, channel, frame.sph);
      frame.records = sent;
      frame.drops_allowed = drops_allowed;
      solo_expected.push_back(frame);
      solo_frames[identifier] = frame;
    end

    for (int i = 0; i < idle_before; i++)
      solo_words.push_back('{valid: 1'b0, sof: 1'b0, eof: 1'b0, bytes: 3'd0, err: 1'b0, data: 64'd0, frame: -1});
    words = (bytes.size() + 7) / 8;
    for (int w = 0; w < words; w++) begin
      solo_word_t word;
      word.data = '0;
      for (int b = 0; b < 8; b++) begin
        int position;
        position = 8 * w + b;
        if (position < bytes.size())
          word.data[8 * b +: 8] = bytes[position];
        else if (position < backing.size())
          word.data[8 * b +: 8] = backing[position];
      end
      word.valid = 1'b1;
      word.sof = (w == 0);
      word.eof = (w == words - 1);
      word.bytes = word.eof ? 3'(bytes.size() - 8 * w) : 3'd0;
      word.err = 1'b0;
      word.frame = identifier;
      solo_words.push_back(word);
    end
    return frame;
  endfunction

  function automatic decoder_frame solo_queue(string name, byte_queue bytes, int idle_before = 0,
                                              bit drop_whole = 1'b0, bit drops_allowed = 1'b0);
    return solo_send(name, bytes, bytes, idle_before, drop_whole, drops_allowed);
  endfunction

  // every frame sent so far reports in order, or the wait ends after limit cycles
  task automatic solo_settle(int limit = 2000);
    longint start;
    while (solo_words.size() > 0)
      @(negedge clk_core);
    start = cycle;
    while (solo_expected.size() > 0 && cycle - start < limit)
      @(negedge clk_core);
    repeat (40)
      @(negedge clk_core);
    foreach (solo_expected[i])
      miss($sformatf("%s: %s never reported, %0d of its %0d records seen, in %0d cycles after the last word",
                     solo_case, solo_expected[i].name, solo_expected[i].sent, solo_expected[i].records.size(),
                     limit));
    solo_expected.delete();
    solo_frames.delete();
    if (solo_notice_number.size() > 0)
      miss($sformatf("%s: %0d notices whose records never came, first channel %0d number %0h", solo_case,
                     solo_notice_number.size(), solo_notice_channel_seen[0], solo_notice_number[0]));
    solo_notice_cycle.delete();
    solo_notice_channel_seen.delete();
    solo_notice_number.delete();
  endtask

  // cases of the decoder run, each selected alone by +case=NAME
  string only_case = "";
  string failed_cases[$];
  int case_errors;

  function automatic bit case_on(string name);
    return only_case == "" || only_case == name;
  endfunction

  task automatic case_start(string name);
    solo_case = name;
    case_errors = error_count;
    phase_misses = 0;
    $display("case %s at %0t", name, $realtime);
  endtask

  task automatic case_end();
    if (error_count > case_errors) begin
      $display("case %s: %0d misses", solo_case, error_count - case_errors);
      failed_cases.push_back(solo_case);
    end else begin
      $display("case %s: passed", solo_case);
    end
    solo_case = "";
  endtask

  // Four frames take every pending entry, then later frames wait behind them with their reports. A frame
  // that passes its header checks while every report entry is reserved is dropped whole.
  task automatic case_report_entries();
    int later_counts[3] = '{5, 6, 8};
    foreach (later_counts[v]) begin
      int unsigned number;
      byte_queue split;
      byte_queue payload;
      byte_queue message;
      solo_reset();
      number = 32'h100 * (v + 1);
      solo_release_on = 1'b0;
      for (int i = 0; i < 4; i++) begin
        void'(solo_queue($sformatf("%0d later frames, frame %0d", later_counts[v], i + 1),
                         solo_bytes(9, number, '{16 + 8 * i}), 3));
        number++;
      end
      for (int guard = 0; guard < 600 && (solo_words.size() > 0 || solo_expected.size() > 0); guard++)
        @(negedge clk_core);
      for (int j = 0; j < later_counts[v]; j++) begin
        string name;
        byte_queue frame;
        name = $sformatf("%0d later frames, frame %0d", later_counts[v], j + 5);
        if (j >= REPORT_ENTRIES)
          name = {name, ", past the report entries"};
        frame = solo_bytes(9, number, '{16 + 3 * j});

        // the last one also begins a message that the frame after the release completes
        if (j == later_counts[v] - 1) begin
          frame = frame_builder::make_message(16, 9, number, 0);
          split = frame_builder::make_message(40, 9, number + 1, 0);
          for (int b = 0; b < 10; b++)
            frame.push_back(split[b]);
          frame = frame_builder::build_frame(UDP_PORT_BASE + 9, number, 2, 0, frame, no_faults());
          number++;
        end
        void'(solo_queue(name, frame, 4, j >= REPORT_ENTRIES, j >= OUTPUT_QUEUE));
        number++;
      end
      while (solo_words.size() > 0)
        @(negedge clk_core);
      repeat (200)
        @(negedge clk_core);
      solo_release_on = 1'b1;

      // joined only if the frame dropped whole had saved its split message
      payload.delete();
      for (int b = 10; b < 40; b++)
        payload.push_back(split[b]);
      message = frame_builder::make_message(24, 9, number, 0);
      foreach (message[b])
        payload.push_back(message[b]);
      void'(solo_queue($sformatf("%0d later frames, frame after the release", later_counts[v]),
                       frame_builder::build_frame(UDP_PORT_BASE + 9, number, 1, 30, payload, no_faults()), 60));
      solo_settle();
      solo_check_counters();
    end
  endtask

  // a one-word frame right behind the end of a good frame
  task automatic case_close_ends();
    int unsigned number;
    number = 32'h2000;
    for (int gap = 0; gap < 2; gap++)
      for (int length = 1; length <= 8; length++) begin
        byte_queue good;
        byte_queue runt;
        solo_reset();
        good = solo_bytes(12, number, '{40});
        for (int b = 0; b < length; b++)
          runt.push_back(good[b]);
        void'(solo_queue($sformatf("good frame before a %0d-byte frame %0d idle cycles behind", length, gap),
                         good, 2));
        void'(solo_queue("one-word frame", runt, gap));
        void'(solo_queue("good frame after it", solo_bytes(12, number + 1, '{16}), 6));
        number += 2;
        solo_settle(600);
        solo_check_counters();
      end
  endtask

  // two frames cut inside their headers, then a good one
  task automatic case_header_error_pair();
    for (int gap = 0; gap < 3; gap++) begin
      byte_queue good;
      byte_queue first;
      byte_queue second;
      solo_reset();
      good = solo_bytes(16, 32'h3000 + gap, '{16});
      for (int b = 0; b < 20; b++)
        first.push_back(good[b]);
      for (int b = 0; b < 7; b++)
        second.push_back(good[b]);
      void'(solo_queue("20-byte frame", first, 2));
      void'(solo_queue("7-byte frame", second, gap));
      void'(solo_queue($sformatf("good frame %0d idle cycles behind two short ones", gap), good, gap));
      solo_settle(600);
      solo_check_counters();
    end
  endtask

  // frames without a record between frames of one, back to back
  task automatic case_empty_frames();
    byte_queue frame;
    solo_reset();
    void'(solo_queue("frame of one record", solo_bytes(20, 32'h4000, '{16}), 2));
    for (int i = 0; i < 3; i++) begin
      byte_queue payload;
      byte_queue message;
      message = frame_builder::make_message(40, 21 + i, 32'h4100 + 16 * i, 0);
      payload.push_back(message[0]);
      payload.push_back(message[1]);
      frame = frame_builder::build_frame(UDP_PORT_BASE + 21 + i, 32'h4100 + 16 * i, 1, 0, payload, no_faults(), 0);
      void'(solo_queue($sformatf("56-byte frame %0d holding two bytes of a message", i + 1), frame));
    end
    for (int i = 0; i < 3; i++)
      void'(solo_queue($sformatf("frame of one record %0d after them", i + 1),
                       solo_bytes(24 + i, 32'h4200 + 16 * i, '{16 + 8 * i})));
    solo_settle();
    solo_check_counters();
  endtask

  task automatic case_long_frame();
    int lengths[$];
    byte_queue frame;
    solo_reset();
    for (int i = 0; i < 300; i++)
      lengths.push_back(16);
    frame = solo_bytes(5, 32'h5000, lengths);
    traffic_source::flip_bit(frame, frame.size() - 1, 0);
    void'(solo_queue("frame of 300 records with a bad fcs", frame, 2));
    void'(solo_queue("good frame after it", solo_bytes(5, 32'h5000 + 300, '{16}), 4));
    solo_settle();
    solo_check_counters();
  endtask

  // A message of type 0x3E right behind a skipped continuation, first on a channel that holds no split message
  // after reset, then on channels in use, each holding a split message of another type or none.
  task automatic case_continuation_templates();
    for (int length = 1; length <= 3; length++) begin
      byte_queue payload;
      byte_queue message;
      solo_reset();
      solo_templates();
      for (int b = 0; b < length; b++)
        payload.push_back(8'hA0 + 8'(b));
      message = frame_builder::make_message(40, 30, 32'h6000, 1);
      message[2] = 8'h3E;
      foreach (message[b])
        payload.push_back(message[b]);
      message = frame_builder::make_message(24, 30, 32'h6001, 1);
      message[2] = 8'h21;
      foreach (message[b])
        payload.push_back(message[b]);
      void'(solo_queue($sformatf("continuation of %0d bytes after reset", length),
                       frame_builder::build_frame(UDP_PORT_BASE + 30, 32'h6000, 2, length, payload, no_faults()), 2));
      solo_settle(600);
      solo_check_counters();
    end

    for (int i = 0; i < 2; i++) begin
      int continuations[2] = '{9, 17};
      for (int held = 0; held < 2; held++) begin
        int channel;
        int unsigned sph;
        byte_queue payload;
        byte_queue message;
        channel = 31 + 2 * i + held;
        sph = 32'h6100 + 32'h100 * channel;

        // a frame of the channel, ending in a split message of type 0x17 or whole
        message = frame_builder::make_message(16, channel, sph, 2);
        message[2] = 8'h05;
        foreach (message[b])
          payload.push_back(message[b]);
        if (held) begin
          message = frame_builder::make_message(40, channel, sph + 1, 2);
          message[2] = 8'h17;
          for (int b = 0; b < 20; b++)
            payload.push_back(message[b]);
        end
        void'(solo_queue(held ? "channel in use, split held" : "channel in use, no split",
                         frame_builder::build_frame(UDP_PORT_BASE + channel, sph, 1 + held, 0, payload, no_faults()),
                         2));

        // a later packet, one lost between them, opening with a continuation that is skipped
        payload.delete();
        for (int b = 0; b < continuations[i]; b++)
          payload.push_back(8'hC0 + 8'(b));
        message = frame_builder::make_message(48, channel, sph + 5, 3);
        message[2] = 8'h3E;
        foreach (message[b])
          payload.push_back(message[b]);
        void'(solo_queue($sformatf("skipped continuation of %0d bytes, split %0s", continuations[i],
                                   held ? "held" : "none"),
                         frame_builder::build_frame(UDP_PORT_BASE + channel, sph + 5, 1, continuations[i], payload,
                                                    no_faults()), 2));
      end
    end
    solo_settle();
    solo_check_counters();
  endtask

  // rec_ready low for 24 cycles in the middle of a failing frame of 24 records
  task automatic case_dropped_range();
    int lengths[$];
    byte_queue frame;
    decoder_frame handle;
    solo_reset();
    for (int i = 0; i < 24; i++)
      lengths.push_back(16);
    frame = solo_bytes(11, 32'h1400, lengths);
    traffic_source::flip_bit(frame, frame.size() - 1, 0);
    handle = solo_queue("frame of 24 records with a bad fcs", frame, 2, 1'b0, 1'b1);
    while (handle.sent < 4 && solo_expected.size() > 0)
      @(negedge clk_core);
    solo_rec_ready = 1'b0;
    repeat (24)
      @(negedge clk_core);
    solo_rec_ready = 1'b1;
    void'(solo_queue("good frame after it", solo_bytes(11, 32'h1400 + 24, '{16}), 4));
    solo_settle();
    if (handle.sent == 24)
      miss($sformatf("%s: no record was dropped while rec_ready was low", solo_case));
    solo_check_counters();
  endtask

  task automatic case_empty_first();
    int no_lengths[$];
    solo_reset();
    void'(solo_queue("frame of one record", solo_bytes(7, 32'h1000, '{16}), 2));
    void'(solo_queue("frame of the sph alone", solo_bytes(7, 32'h2000, no_lengths), 4));
    void'(solo_queue("frame of the sph alone, back to back", solo_bytes(7, 32'h2100, no_lengths)));
    solo_settle();
    solo_check_counters();
  endtask

  // the last word of a cut frame carries the uncut header's bytes past lane_bytes
  task automatic case_stale_tail();
    solo_reset();
    for (int length = 33; length < 40; length++) begin
      byte_queue full;
      byte_queue cut;
      full = solo_bytes(13, 32'h7000 + length, '{16});
      for (int b = 0; b < length; b++)
        cut.push_back(full[b]);
      void'(solo_send($sformatf("frame cut to %0d bytes", length), cut, full, 2, 1'b0, 1'b0));
      void'(solo_queue($sformatf("good frame after the %0d-byte one", length),
                       solo_bytes(13, 32'h7100 + length, '{16}), 3));
    end
    solo_settle();
    solo_check_counters();
  endtask

  task automatic case_port_below_base();
    byte_queue payload;
    byte_queue message;
    solo_reset();
    solo_write(DEC_PORT_BASE, 32'hFFE0);
    solo_model.port_base = 32'hFFE0;
    message = frame_builder::make_message(16, 37, 32'h8000, 0);
    foreach (message[b])
      payload.push_back(message[b]);
    void'(solo_queue("frame to udp port 0x0005",
                     frame_builder::build_frame(16'h0005, 32'h8000, 1, 0, payload, no_faults()), 2));
    void'(solo_queue("frame to udp port 0xFFE3",
                     frame_builder::build_frame(16'hFFE3, 32'h8001, 1, 0, payload, no_faults()), 4));
    solo_settle();
    solo_check_counters();
  endtask

  // each block case starts from a core reset, so that a failure does not carry into the next
  // A frame ending in a split message, then the frame that completes it a few idle words behind, so that the
  // second frame's context read falls inside the first frame's write-back of all four context words.
  task automatic case_split_forwarding();
    int unsigned number;
    int received[3] = '{12, 24, 36};
    solo_reset();
    number = 32'h6000;
    foreach (received[r])
      for (int gap = 0; gap < 4; gap++) begin
        byte_queue first;
        byte_queue second;
        byte_queue split;
        byte_queue message;
        split = frame_builder::make_message(40, 17, number + 1, 0);
        first = frame_builder::make_message(16, 17, number, 0);
        for (int b = 0; b < received[r]; b++)
          first.push_back(split[b]);
        for (int b = received[r]; b < 40; b++)
          second.push_back(split[b]);
        message = frame_builder::make_message(16, 17, number + 2, 0);
        foreach (message[b])
          second.push_back(message[b]);
        first = frame_builder::build_frame(UDP_PORT_BASE + 17, number, 2, 0, first, no_faults());
        second = frame_builder::build_frame(UDP_PORT_BASE + 17, number + 2, 1, 40 - received[r], second,
                                            no_faults());
        void'(solo_queue($sformatf("frame splitting after %0d bytes", received[r]), first, 4));
        void'(solo_queue($sformatf("continuation %0d idle words behind", gap), second, gap));
        number += 3;
        solo_settle(600);
      end
    solo_check_counters();
  endtask

  task automatic block_reset();
    sink_credits(0, 32, 1'b0);
    sink_credits(1, 32, 1'b0);
    core_reset();
    wait_ready();
    wait_core_ready();
    wait_cycles(20);
  endtask

  // Idle rx cycles ahead of lane 0's next frame, queued in this cycle, so that its first word is sent within
  // window of the windows that divide the clk_core period. The rx clock never stops, and clk_core runs on from
  // the edge taken here.
  task automatic idle_for_phase(input int window, input int windows, output int idle);
    longint core_ps;
    longint core_period;
    longint rx_first;
    longint rx_index;
    longint phase;
    @(posedge clk_core);
    core_ps = longint'($realtime * 1000.0);
    core_period = core_high_ps + core_low_ps;
    rx_first = 1 + rx_phase_ps[0];
    rx_index = (core_ps - launch_delay_ps - rx_first) / rx_period_ps;
    while (rx_first + rx_index * rx_period_ps + launch_delay_ps <= core_ps)
      rx_index++;
    for (idle = 0; idle < 4 * core_period; idle++) begin
      phase = (rx_first + (rx_index + idle) * rx_period_ps + launch_delay_ps - core_ps) % core_period;
      if (phase * windows >= window * core_period && phase * windows < (window + 1) * core_period)
        return;
    end
    miss($sformatf("%s: no start found in phase window %0d", solo_case, window));
    idle = 0;
  endtask

  // Line B disabled: a frame of 1 to 8 bytes right behind a good frame on lane 0, then a failing frame. In the
  // first eight passes clk_core stands still while the good frame's last word and the short frame arrive, so
  // that the decoder reads them in consecutive cycles. The other passes take every length in each of eight
  // phase windows of the lane crossing.
  task automatic case_runt_behind();
    int channel;
    channel = 36;
    sync_channel(0, channel);
    u_ahb.write32(arbiter_base(0) + ARB_LINE_CTRL, 32'h1);
    for (int pass = 0; pass < 72; pass++) begin
      int mark;
      int unsigned e;
      int length;
      int window;
      int idle;
      bit bunched;
      string name;
      longint start_words;
      byte_queue good;
      byte_queue runt;
      byte_queue bad;
      record_expect_t expected[$];
      bunched = pass < 8;
      length = 1 + pass % 8;
      window = pass / 8 - 1;
      name = $sformatf("%s, %0d-byte frame behind a good one, phase window %0d of 8", solo_case, length, window);
      if (bunched)
        name = $sformatf("%s, %0d-byte frame behind a good one, read back to back", solo_case, length);
      e = traffic.next_number[0][channel];
      good = traffic.uniform_frame(0, channel, 3);
      for (int b = 0; b < length; b++)
        runt.push_back(good[b]);
      bad = traffic.uniform_frame(0, channel, 2);
      traffic.flip_bit(bad, bad.size() - 1, 0);
      idle = 0;
      if (!bunched)
        idle_for_phase(window, 8, idle);
      mark = scoreboard[0].log.size();
      start_words = words_sent[0];
      void'(traffic.queue_frame(0, good, idle));
      void'(traffic.queue_frame(0, runt));
      void'(traffic.queue_frame(0, bad));
      if (bunched) begin
        while (words_sent[0] < start_words + traffic.word_count(good) - 1)
          @(posedge clk_core);
        core_clock_hold = 1'b1;
        while (words_sent[0] < start_words + traffic.word_count(good) + 1)
          #100ps;
        core_clock_hold = 1'b0;
      end
      wait_port_idle(0, 150);
      for (int i = 0; i < 5; i++)
        expected.push_back(expect_record(1, e + i, 0, 0, 0));
      expected.push_back(expect_record(4, e + 3, 2, 0));
      scoreboard[0].check_list(name, channel, mark, expected);

      // a failure leaves the decoder out of step, so the later passes would only repeat it
      if (error_count > case_errors) begin
        $display("%s: the sweep stops at pass %0d", solo_case, pass);
        break;
      end
    end
    u_ahb.write32(arbiter_base(0) + ARB_LINE_CTRL, 32'h3);
    scoreboard[0].check_complete(solo_case);
  endtask

  // line B disabled: a failing frame of 300 records on lane 0
  task automatic case_long_withdraw();
    int channel;
    int mark;
    int unsigned e;
    byte_queue frame;
    record_expect_t expected[$];
    channel = 37;
    sync_channel(0, channel);
    u_ahb.write32(arbiter_base(0) + ARB_LINE_CTRL, 32'h1);
    mark = scoreboard[0].log.size();
    e = traffic.next_number[0][channel];
    frame = traffic.uniform_frame(0, channel, 300);
    traffic.flip_bit(frame, frame.size() - 1, 0);
    void'(traffic.queue_frame(0, frame));
    wait_port_idle(0, 300);
    for (int i = 0; i < 300; i++)
      expected.push_back(expect_record(1, e + i, 0, 0, 0));
    expected.push_back(expect_record(4, e, 300, 0));
    scoreboard[0].check_list(solo_case, channel, mark, expected);
    u_ahb.write32(arbiter_base(0) + ARB_LINE_CTRL, 32'h3);
    scoreboard[0].check_complete(solo_case);
  endtask

  // Line B disabled. A failing frame commits with the last credit, so its report waits for one and the arbiter
  // stalls. A failing frame of 24 records on the same lane meets the full output queue of decoder 0, and the
  // credits return while it is still arriving. Every record that it sent must be withdrawn.
  task automatic case_dropped_withdraw();
    int spare;
    int mark;
    byte_queue frame;
    byte_queue cause;
    byte_queue big;
    phy_frame handle;
    longint start_words;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    for (int c = 38; c < 41; c++)
      sync_channel(0, c);
    u_ahb.write32(arbiter_base(0) + ARB_LINE_CTRL, 32'h1);

    // spend the credits in hand down to one
    sink_credits(0, 1, 1'b0);
    wait_cycles(100);
    spare = credits_in_hand(0) - 1;
    if (spare > 0) begin
      frame = traffic.uniform_frame(0, 40, spare);
      void'(traffic.queue_frame(0, frame));
      wait_port_idle(0);
    end
    sink_credits(0, 1, 1'b1);
    if (credits_in_hand(0) != 1)
      miss($sformatf("%s: %0d credits in hand, expected 1", solo_case, credits_in_hand(0)));

    read_register(decoder_base(0) + DEC_DROPS, drops_before);
    mark = scoreboard[0].log.size();
    cause = traffic.uniform_frame(0, 38, 1);
    traffic.flip_bit(cause, 50 + 10, 3);
    handle = traffic.queue_frame(0, cause);
    wait_frame_sent(handle);
    wait_cycles(100);
    big = traffic.uniform_frame(0, 39, 24);
    traffic.flip_bit(big, big.size() - 1, 0);
    start_words = words_sent[0];
    void'(traffic.queue_frame(0, big));
    while (words_sent[0] < start_words + 36)
      @(posedge clk_core);
    sink_credits(0, 32, 1'b0);
    wait_port_idle(0, 300);
    read_register(decoder_base(0) + DEC_DROPS, drops_after);
    if (drops_after == drops_before)
      miss($sformatf("%s: decoder 0 dropped no record during the stall", solo_case));
    if (scoreboard[0].count_kind(39, mark, 4) == 0)
      miss($sformatf("%s: no withdraw record on channel 39", solo_case));
    u_ahb.write32(arbiter_base(0) + ARB_LINE_CTRL, 32'h3);
    scoreboard[0].check_complete(solo_case);
  endtask

  // frames of channels 50 and 51 on both lines of both ports, some lost on one line, some failing on one
  task automatic stall_traffic(int frames, int offset);
    for (int i = 0; i < frames; i++)
      for (int p = 0; p < 2; p++) begin
        int channel;
        int choice;
        byte_queue frame;
        byte_queue bad;
        channel = (i % 3 == 2) ? 51 : 50;
        frame = traffic.uniform_frame(p, channel, channel == 50 ? 3 : 1);
        choice = (i + 7 * p + offset) % 11;
        if (choice == 3) begin
          void'(traffic.queue_frame(2 * p + 1, frame, 0, -1, LOOSE));
        end else if (choice == 6 || choice == 9) begin
          bad = frame;
          traffic.flip_bit(bad, bad.size() - 1, 0);
          void'(traffic.queue_frame(2 * p + (choice == 6 ? 0 : 1), bad, 0, -1, LOOSE));
          void'(traffic.queue_frame(2 * p + (choice == 6 ? 1 : 0), frame, 0, -1, LOOSE));
        end else begin
          void'(traffic.queue_frame(2 * p, frame, 0, -1, LOOSE));
          void'(traffic.queue_frame(2 * p + 1, frame, 0, -1, LOOSE));
        end
      end
  endtask

  // No credit while channel 50's overload count fills to 255 and frames keep arriving, so that both lines'
  // rec_ready stay low; then scarce credits with losses and failing frames, then plenty. Every failing
  // frame's records must be withdrawn, every number must leave or lie in a gap, and nothing may stay stuck.
  task automatic case_credit_stall();
    for (int p = 0; p < 2; p++)
      for (int c = 50; c < 53; c++)
        sync_channel(p, c);

    // spend every credit in hand
    sink_credits(0, 0, 1'b1);
    sink_credits(1, 0, 1'b1);
    wait_cycles(50);
    for (int p = 0; p < 2; p++)
      if (credits_in_hand(p) > 0) begin
        byte_queue frame;
        frame = traffic.uniform_frame(p, 52, credits_in_hand(p));
        void'(traffic.queue_frame(2 * p, frame));
        void'(traffic.queue_frame(2 * p + 1, frame));
      end
    wait_lanes_idle(200);
    for (int p = 0; p < 2; p++) begin
      if (credits_in_hand(p) != 0)
        miss($sformatf("%s: %0d credits in hand on link %0d, expected none", solo_case, credits_in_hand(p), p));
      scoreboard[p].overload_allowed = 1'b1;
    end

    stall_traffic(160, 0);
    wait_lanes_idle(2000);
    sink_credits(0, 2, 1'b0);
    sink_credits(1, 2, 1'b0);
    stall_traffic(60, 5);
    wait_lanes_idle(400);
    sink_credits(0, 32, 1'b0);
    sink_credits(1, 32, 1'b0);
    wait_cycles(300);

    // a good frame of every channel on both lines
    for (int p = 0; p < 2; p++)
      for (int c = 50; c < 52; c++) begin
        byte_queue frame;
        frame = traffic.uniform_frame(p, c, 1);
        void'(traffic.queue_frame(2 * p, frame));
        void'(traffic.queue_frame(2 * p + 1, frame));
      end
    wait_lanes_idle(400);
    for (int p = 0; p < 2; p++) begin
      scoreboard[p].overload_allowed = 1'b0;
      scoreboard[p].check_complete(solo_case);
      for (int c = 50; c < 52; c++)
        if (!scoreboard[p].synced[c] || scoreboard[p].next[c] != traffic.next_number[p][c])
          miss($sformatf("%s: port %0d channel %0d reached number %0d on the link, the lines sent up to %0d",
                         solo_case, p, c, scoreboard[p].next[c], traffic.next_number[p][c]));
    end
  endtask

  // The trigger engine pulses recN_credit in every cycle until it sees recN_ready high after a core reset.
  // Only the credit of the cycle in which recN_ready was high at the pins counts.
  task automatic case_ready_credits();
    int marks[2];
    int unsigned firsts[2];
    u_sink0.withhold = 1'b1;
    u_sink1.withhold = 1'b1;
    u_sink0.pulse_in_reset = 1'b1;
    u_sink1.pulse_in_reset = 1'b1;
    core_reset();
    wait_ready();
    u_sink0.pulse_in_reset = 1'b0;
    u_sink1.pulse_in_reset = 1'b0;
    wait_core_ready();
    wait_cycles(50);
    for (int p = 0; p < 2; p++) begin
      byte_queue frame;
      if (credits_in_hand(p) != 1)
        miss($sformatf("%s: the trigger engine counts %0d credits on link %0d, expected 1", solo_case,
                       credits_in_hand(p), p));
      scoreboard[p].overload_allowed = 1'b1;
      marks[p] = scoreboard[p].log.size();
      firsts[p] = traffic.next_number[p][6];
      frame = traffic.uniform_frame(p, 6, 3);
      void'(traffic.queue_frame(2 * p, frame));
      void'(traffic.queue_frame(2 * p + 1, frame));
    end
    wait_lanes_idle(300);
    for (int p = 0; p < 2; p++)
      if (scoreboard[p].log.size() - marks[p] != 1)
        miss($sformatf("%s: %0d records left link %0d on the one credit granted while rec%0d_ready was high",
                       solo_case, scoreboard[p].log.size() - marks[p], p, p));
    u_sink0.withhold = 1'b0;
    u_sink1.withhold = 1'b0;
    wait_cycles(200);
    for (int p = 0; p < 2; p++) begin
      record_expect_t expected[$];
      expected.push_back(expect_record(1, firsts[p], 0));
      expected.push_back(expect_record(2, firsts[p] + 1, 2));
      scoreboard[p].check_list(solo_case, 6, marks[p], expected);
      if (scoreboard[p].log.size() > marks[p] + 1 && scoreboard[p].log[marks[p] + 1].data[249] !== 1'b1)
        miss($sformatf("%s: the gap record on link %0d is not marked overload", solo_case, p));
      scoreboard[p].overload_allowed = 1'b0;
      scoreboard[p].check_complete(solo_case);
    end
  endtask

  // after a core reset the trigger engine grants port 0 the given credits and then none
  task automatic reset_with_credits(int credits, logic [31:0] line_control);
    longint granted;
    sink_credits(0, credits, 1'b0);
    core_reset();
    granted = u_sink0.granted;
    wait_ready();
    while (u_sink0.granted - granted < credits)
      @(posedge clk_core);
    u_sink0.withhold = 1'b1;
    wait_core_ready();
    u_ahb.write32(arbiter_base(0) + ARB_LINE_CTRL, line_control);
    if (u_sink0.granted - granted != credits)
      miss($sformatf("%s: %0d credits granted after the core reset, expected %0d", solo_case,
                     u_sink0.granted - granted, credits));
  endtask

  // Line B disabled. Line A's failing frame of three records spends three credits, so its report waits for a
  // credit and the decision repeats.
  task automatic stall_on_failed_report(input int channel, output int mark, output int unsigned first,
                                        output longint start);
    byte_queue frame;
    reset_with_credits(3, 32'h1);
    mark = scoreboard[0].log.size();
    start = cycle;
    first = traffic.next_number[0][channel];
    frame = traffic.uniform_frame(0, channel, 3);
    traffic.flip_bit(frame, frame.size() - 1, 0);
    void'(traffic.queue_frame(0, frame));
  endtask

  // credits return about 1,000 cycles into the stall, once the frames behind it are in
  task automatic end_report_stall(phy_frame last, int mark, longint start, int sent);
    wait_frame_sent(last);
    if (cycle > start + 1000)
      miss($sformatf("%s: the frames of the stall took %0d cycles", solo_case, cycle - start));
    while (cycle < start + 1000)
      @(posedge clk_core);
    if (scoreboard[0].log.size() - mark != sent)
      miss($sformatf("%s: %0d records left during the stall, expected %0d", solo_case,
                     scoreboard[0].log.size() - mark, sent));
    sink_credits(0, 32, 1'b0);
  endtask

  // A second failing frame waits in the queues of line A behind the stalled report, and frames of the SPH
  // alone report a count of 0 each while the decision repeats.
  task automatic case_stall_empty_reports();
    int channel;
    int mark;
    int unsigned first;
    longint start;
    int no_lengths[$];
    byte_queue frame;
    phy_frame handle;
    record_expect_t expected[$];
    channel = 21;
    stall_on_failed_report(channel, mark, first, start);
    frame = traffic.uniform_frame(0, channel, 3);
    traffic.flip_bit(frame, frame.size() - 1, 0);
    void'(traffic.queue_frame(0, frame, 4));
    for (int i = 0; i < 6; i++)
      handle = traffic.queue_frame(0, traffic.make_frame(0, channel, no_lengths), 4);
    end_report_stall(handle, mark, start, 3);
    void'(traffic.queue_frame(0, traffic.uniform_frame(0, channel, 2)));
    wait_port_idle(0, 300);

    for (int i = 0; i < 3; i++)
      expected.push_back(expect_record(1, first + i, 0, 0, 0));
    expected.push_back(expect_record(4, first, 3, 0));
    for (int i = 3; i < 6; i++)
      expected.push_back(expect_record(1, first + i, 0, 0, 0));
    expected.push_back(expect_record(4, first + 3, 3, 0));
    for (int i = 6; i < 8; i++)
      expected.push_back(expect_record(1, first + i, 0, 0, 0));
    scoreboard[0].check_list(solo_case, channel, mark, expected);
    if (scoreboard[0].log.size() - mark != expected.size())
      miss($sformatf("%s: %0d records on link 0, expected %0d", solo_case, scoreboard[0].log.size() - mark,
                     expected.size()));
    check_decoder_counters(0, solo_case);
    u_ahb.write32(arbiter_base(0) + ARB_LINE_CTRL, 32'h3);
    scoreboard[0].check_complete(solo_case);
  endtask

  // Good frames of one record each arrive behind the stalled report. The first four fill the arbiter's live
  // queue, each with a report of its own, and the last two wait in the decoder, whose output queue and report
  // entries still have room, so nothing may be dropped.
  task automatic case_stall_record_reports();
    int channel;
    int mark;
    int unsigned first;
    longint start;
    phy_frame handle;
    record_expect_t expected[$];
    channel = 22;
    stall_on_failed_report(channel, mark, first, start);
    for (int i = 0; i < 6; i++)
      handle = traffic.queue_frame(0, traffic.uniform_frame(0, channel, 1), 4);
    end_report_stall(handle, mark, start, 3);
    wait_port_idle(0, 300);

    for (int i = 0; i < 3; i++)
      expected.push_back(expect_record(1, first + i, 0, 0, 0));
    expected.push_back(expect_record(4, first, 3, 0));
    for (int i = 3; i < 9; i++)
      expected.push_back(expect_record(1, first + i, 0, 0, 0));
    scoreboard[0].check_list(solo_case, channel, mark, expected);
    if (scoreboard[0].log.size() - mark != expected.size())
      miss($sformatf("%s: %0d records on link 0, expected %0d", solo_case, scoreboard[0].log.size() - mark,
                     expected.size()));
    check_decoder_counters(0, solo_case);
    u_ahb.write32(arbiter_base(0) + ARB_LINE_CTRL, 32'h3);
    scoreboard[0].check_complete(solo_case);
  endtask

  // A frame of eight records arrives behind the stalled report. Its first four fill line A's live queue and take
  // every pending entry, and the other four wait in the decoder's output queue, so nothing may be dropped.
  task automatic case_stall_record_burst();
    int channel;
    int mark;
    int unsigned first;
    longint start;
    phy_frame handle;
    record_expect_t expected[$];
    channel = 23;
    stall_on_failed_report(channel, mark, first, start);
    handle = traffic.queue_frame(0, traffic.uniform_frame(0, channel, 8), 4);
    end_report_stall(handle, mark, start, 3);
    wait_port_idle(0, 300);

    for (int i = 0; i < 3; i++)
      expected.push_back(expect_record(1, first + i, 0, 0, 0));
    expected.push_back(expect_record(4, first, 3, 0));
    for (int i = 3; i < 11; i++)
      expected.push_back(expect_record(1, first + i, 0, 0, 0));
    scoreboard[0].check_list(solo_case, channel, mark, expected);
    if (scoreboard[0].log.size() - mark != expected.size())
      miss($sformatf("%s: %0d records on link 0, expected %0d", solo_case, scoreboard[0].log.size() - mark,
                     expected.size()));
    check_decoder_counters(0, solo_case);
    u_ahb.write32(arbiter_base(0) + ARB_LINE_CTRL, 32'h3);
    scoreboard[0].check_complete(solo_case);
  endtask

  // Both lines enabled, four credits after the core reset. Line A's first frame carries one record and 1,000
  // bytes of padding, so its report comes long after the record has committed. Line B's failing frame of
  // three records spends the other credits in between, and its report repeats its decision while line A's
  // report waits with no record ahead of it. Four frames of one record each then fill line A's live queue and
  // bring a report each, and two more wait in the decoder.
  task automatic case_padded_report_stall();
    int channel_a;
    int channel_b;
    int mark;
    int unsigned first_a;
    int unsigned first_b;
    longint start;
    byte_queue frame;
    phy_frame handle;
    record_expect_t expected[$];
    channel_a = 24;
    channel_b = 25;
    reset_with_credits(4, 32'h3);
    mark = scoreboard[0].log.size();
    start = cycle;
    first_a = traffic.next_number[0][channel_a];
    first_b = traffic.next_number[0][channel_b];
    void'(traffic.queue_frame(0, traffic.make_frame(0, channel_a, '{16}, 0, 0, no_faults(), 0, 1000)));
    frame = traffic.uniform_frame(0, channel_b, 3);
    traffic.flip_bit(frame, frame.size() - 1, 0);
    void'(traffic.queue_frame(1, frame, 40));
    for (int i = 0; i < 6; i++)
      handle = traffic.queue_frame(0, traffic.uniform_frame(0, channel_a, 1), 4);
    end_report_stall(handle, mark, start, 4);
    wait_port_idle(0, 300);

    for (int i = 0; i < 3; i++)
      expected.push_back(expect_record(1, first_b + i, 0, 1, 0));
    expected.push_back(expect_record(4, first_b, 3, 1));
    scoreboard[0].check_list({solo_case, ", line B"}, channel_b, mark, expected);
    expected = {};
    for (int i = 0; i < 7; i++)
      expected.push_back(expect_record(1, first_a + i, 0, 0, 0));
    scoreboard[0].check_list({solo_case, ", line A"}, channel_a, mark, expected);
    if (scoreboard[0].log.size() - mark != 11)
      miss($sformatf("%s: %0d records on link 0, expected 11", solo_case, scoreboard[0].log.size() - mark));
    check_decoder_counters(0, solo_case);
    check_decoder_counters(1, solo_case);
    scoreboard[0].check_complete(solo_case);
  endtask

  // clk_core stands still while three words reach the lane fifo and then runs for six cycles, so that the decoder
  // takes the lane's words in runs of four back to back until target words are sent. The hold is kept that short
  // because the write side sees reads up to three clk_rx cycles late and keeps the last of the eight entries for
  // an error end word, so a hold of five words already cuts frames in both lane fifos of the port.
  task automatic feed_back_to_back(int lane, longint target);
    while (words_sent[lane] < target) begin
      longint start;
      start = words_sent[lane];
      core_clock_hold = 1'b1;
      while (words_sent[lane] < start + 3 && words_sent[lane] < target)
        #100ps;
      core_clock_hold = 1'b0;
      repeat (6)
        @(posedge clk_core);
    end
  endtask

  // Each decoder in turn takes its lane's words back to back and leads the other line of its port, so that its
  // own records commit and are compared. A frame ending in a split message is followed by the one that completes
  // it, so that the second frame's context read falls inside the first one's write-back and takes its words from
  // it. Short split frames of another channel and runs of short frames then leave the context port few free
  // cycles. No write-back of this feed waits beside a busy one, since the lane fifo cannot hold the words for it.
  task automatic case_line_bursts();
    int channel_split;
    int channel_short;
    int channel_run;
    channel_split = 40;
    channel_short = 41;
    channel_run = 42;
    for (int d = 0; d < 4; d++) begin
      int p;
      longint target;
      logic [31:0] counted[3];
      int unsigned model_counted[3];
      logic [31:0] after;
      byte_queue frames[$];
      int none[$];
      p = d / 2;
      sync_channel(p, channel_split);
      sync_channel(p, channel_short);
      for (int c = channel_run; c < channel_run + 3; c++)
        sync_channel(p, c);
      read_register(decoder_base(d) + DEC_FRAMES, counted[0]);
      read_register(decoder_base(d) + DEC_RECORDS, counted[1]);
      read_register(decoder_base(d) + DEC_SPLIT_LOST, counted[2]);
      model_counted = '{model[d].frames, model[d].records, model[d].split_lost};

      // split and completion
      for (int received = 12; received <= 36; received += 4) begin
        frames.push_back(traffic.make_frame(p, channel_split, '{16}, 40, received));
        frames.push_back(traffic.make_frame(p, channel_split, '{16}));
      end

      // two full write-backs
      for (int received = 3; received <= 10; received++) begin
        frames.push_back(traffic.make_frame(p, channel_split, '{16}, 40, 24));
        frames.push_back(traffic.make_frame(p, channel_short, none, 40, received));
        frames.push_back(traffic.make_frame(p, channel_short, '{16}));
        frames.push_back(traffic.make_frame(p, channel_split, '{16}));
      end

      // short frames, each ending with its last message or holding two bytes of one
      for (int i = 0; i < 6; i++)
        frames.push_back(traffic.make_frame(p, channel_run, '{16}));
      for (int i = 0; i < 6; i++) begin
        frames.push_back(traffic.make_frame(p, channel_run + 1 + i % 2, none, 40, 2, no_faults(), 0, 0));
        traffic.split_rest[p][channel_run + 1 + i % 2].delete();
      end
      for (int i = 0; i < 6; i++)
        frames.push_back(traffic.make_frame(p, channel_run, '{16}));

      target = words_sent[d];
      foreach (frames[i]) begin
        void'(traffic.queue_frame(d, frames[i]));
        void'(traffic.queue_frame(d ^ 1, frames[i], i == 0 ? 24 : 0));
        target += traffic.word_count(frames[i]);
      end
      feed_back_to_back(d, target);
      wait_port_idle(p, 300);
      u_ahb.read_check(TOP_LANE_DROPS + 4 * d, 0, '1, $sformatf("%s: LANE_DROPS of lane %0d", solo_case, d));
      u_ahb.read_check(TOP_LANE_DROPS + 4 * (d ^ 1), 0, '1, $sformatf("%s: LANE_DROPS of lane %0d", solo_case, d ^ 1));
      read_register(decoder_base(d) + DEC_FRAMES, after);
      if (after - counted[0] != model[d].frames - model_counted[0])
        miss($sformatf("%s: decoder %0d counted %0d frames, expected %0d", solo_case, d, after - counted[0],
                       model[d].frames - model_counted[0]));
      read_register(decoder_base(d) + DEC_RECORDS, after);
      if (after - counted[1] != model[d].records - model_counted[1])
        miss($sformatf("%s: decoder %0d counted %0d records, expected %0d", solo_case, d, after - counted[1],
                       model[d].records - model_counted[1]));
      read_register(decoder_base(d) + DEC_SPLIT_LOST, after);
      if (after - counted[2] != model[d].split_lost - model_counted[2])
        miss($sformatf("%s: decoder %0d counted %0d lost splits, expected %0d", solo_case, d, after - counted[2],
                       model[d].split_lost - model_counted[2]));
      scoreboard[p].check_complete($sformatf("%s, decoder %0d", solo_case, d));
    end
  endtask

  task automatic run_decoder();
    string summary;
    void'($value$plusargs("case=%s", only_case));
    error_limit = 1000;
    phase_limit = 30;
    solo_model = new(0);

    // at the ports of the bench's own decoder
    if (case_on("report_entries")) begin
      case_start("report_entries");
      case_report_entries();
      case_end();
    end
    if (case_on("close_ends")) begin
      case_start("close_ends");
      case_close_ends();
      case_end();
    end
    if (case_on("header_error_pair")) begin
      case_start("header_error_pair");
      case_header_error_pair();
      case_end();
    end
    if (case_on("empty_frames")) begin
      case_start("empty_frames");
      case_empty_frames();
      case_end();
    end
    if (case_on("long_frame")) begin
      case_start("long_frame");
      case_long_frame();
      case_end();
    end
    if (case_on("continuation_templates")) begin
      case_start("continuation_templates");
      case_continuation_templates();
      case_end();
    end
    if (case_on("dropped_range")) begin
      case_start("dropped_range");
      case_dropped_range();
      case_end();
    end
    if (case_on("empty_first")) begin
      case_start("empty_first");
      case_empty_first();
      case_end();
    end
    if (case_on("stale_tail")) begin
      case_start("stale_tail");
      case_stale_tail();
      case_end();
    end
    if (case_on("split_forwarding")) begin
      case_start("split_forwarding");
      case_split_forwarding();
      case_end();
    end
    if (case_on("port_below_base")) begin
      case_start("port_below_base");
      case_port_below_base();
      case_end();
    end
    solo_checking = 1'b0;
    @(negedge clk_core);
    solo_clock_on = 1'b0;

    // at the block's ports
    if (case_on("runt_behind")) begin
      case_start("runt_behind");
      block_reset();
      case_runt_behind();
      case_end();
    end
    if (case_on("long_withdraw")) begin
      case_start("long_withdraw");
      block_reset();
      case_long_withdraw();
      case_end();
    end
    if (case_on("dropped_withdraw")) begin
      case_start("dropped_withdraw");
      block_reset();
      case_dropped_withdraw();
      case_end();
    end
    if (case_on("credit_stall")) begin
      case_start("credit_stall");
      block_reset();
      case_credit_stall();
      case_end();
    end
    if (case_on("line_bursts")) begin
      case_start("line_bursts");
      block_reset();
      case_line_bursts();
      case_end();
    end
    if (case_on("ready_credits")) begin
      case_start("ready_credits");
      case_ready_credits();
      case_end();
    end
    if (case_on("stall_empty_reports")) begin
      case_start("stall_empty_reports");
      case_stall_empty_reports();
      case_end();
    end
    if (case_on("stall_record_reports")) begin
      case_start("stall_record_reports");
      case_stall_record_reports();
      case_end();
    end
    if (case_on("padded_report_stall")) begin
      case_start("padded_report_stall");
      case_padded_report_stall();
      case_end();
    end
    if (case_on("stall_record_burst")) begin
      case_start("stall_record_burst");
      case_stall_record_burst();
      case_end();
    end

    summary = "";
    foreach (failed_cases[i])
      summary = {summary, " ", failed_cases[i]};
    if (failed_cases.size() > 0)
      $display("failing cases:%s", summary);
  endtask

  string test_name = "workload";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("port=%d", port));
    void'($value$plusargs("lead=%d", lead));
    trace = $test$plusargs("trace");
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
    wait_ready();
    wait_core_ready();

    case (test_name)
      "workload": run_workload();
      "decode": run_decode();
      "arbitration": run_arbitration();
      "failures": run_failures();
      "credits": run_credits();
      "resets": run_resets();
      "reset_minimum": run_reset_minimum();
      "registers": run_registers();
      "decoder": run_decoder();
      default: miss($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    $display("records port 0: %0d messages, %0d gaps, %0d overload gaps, %0d replacements, %0d withdraws, %0d drained",
             scoreboard[0].messages, scoreboard[0].gaps, scoreboard[0].overload_gaps, scoreboard[0].replacements,
             scoreboard[0].withdraws, scoreboard[0].drained);
    $display("records port 1: %0d messages, %0d gaps, %0d overload gaps, %0d replacements, %0d withdraws, %0d drained",
             scoreboard[1].messages, scoreboard[1].gaps, scoreboard[1].overload_gaps, scoreboard[1].replacements,
             scoreboard[1].withdraws, scoreboard[1].drained);
    if (error_count > 0) begin
      $display("%0d misses", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish(0);
  end

endmodule
