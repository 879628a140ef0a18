module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] TOP_STATUS = 32'h0004;
  localparam logic [31:0] TOP_PHY_CTRL = 32'h0008;
  localparam logic [31:0] TOP_IRQ_ENABLE = 32'h0010;
  localparam logic [31:0] DECODER0_FRAMES = 32'h1010;
  localparam logic [31:0] ARBITER1_COMMITS = 32'h9010;
  localparam int PHASE_CYCLES = 700;

  // clocks
  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;

  initial begin
    #0.3;
    forever begin
      clk_core = 1'b1;
      #0.470;
      clk_core = 1'b0;
      #0.471;
    end
  end

  initial begin
    #0.2;
    forever begin
      clk_ahb = 1'b1;
      #1.0;
      clk_ahb = 1'b0;
      #1.0;
    end
  end

  // block ports
  logic rst_core_n = 1'b1;
  logic rst_ahb_n = 1'b1;
  logic rst_phy_n = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic ahb_irq;
  logic rec0_valid;
  logic rec1_valid;
  logic [255:0] rec0_data;
  logic [255:0] rec1_data;
  logic rec0_ready;
  logic rec1_ready;
  logic rec0_credit = 1'b0;
  logic rec1_credit = 1'b0;
  logic [19:0] scan_out;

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
    .ahb_hburst(3'd0),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .rec0_valid(rec0_valid),
    .rec1_valid(rec1_valid),
    .rec0_data(rec0_data),
    .rec1_data(rec1_data),
    .rec0_ready(rec0_ready),
    .rec1_ready(rec1_ready),
    .rec0_credit(rec0_credit),
    .rec1_credit(rec1_credit),
    .phy_rx_p(4'b0000),
    .phy_rx_n(4'b1111),
    .phy_refclk_p(1'b0),
    .phy_refclk_n(1'b1),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // control outputs, judged at every edge of their clock once the first reset is done
  logic armed = 1'b0;

  xprop_monitor #(.NAME("ahb_hreadyout")) u_hreadyout (.clk(clk_ahb), .armed(armed), .value(ahb_hreadyout));
  xprop_monitor #(.NAME("ahb_hresp")) u_hresp (.clk(clk_ahb), .armed(armed), .value(ahb_hresp));
  xprop_monitor #(.NAME("ahb_irq")) u_irq (.clk(clk_ahb), .armed(armed), .value(ahb_irq));
  xprop_monitor #(.NAME("rec0_valid")) u_rec0_valid (.clk(clk_core), .armed(armed), .value(rec0_valid));
  xprop_monitor #(.NAME("rec1_valid")) u_rec1_valid (.clk(clk_core), .armed(armed), .value(rec1_valid));
  xprop_monitor #(.NAME("rec0_ready")) u_rec0_ready (.clk(clk_core), .armed(armed), .value(rec0_ready));
  xprop_monitor #(.NAME("rec1_ready")) u_rec1_ready (.clk(clk_core), .armed(armed), .value(rec1_ready));
  xprop_monitor #(.NAME("u_phy.lane_en"), .WIDTH(4)) u_lane_en (.clk(clk_ahb), .armed(armed), .value(dut.u_phy.lane_en));

  // record data is reported, not judged
  integer data_unknown[2] = '{0, 0};

  always @(posedge clk_core) begin
    if (armed && rec0_valid === 1'b1 && $isunknown(rec0_data))
      data_unknown[0] = data_unknown[0] + 1;
    if (armed && rec1_valid === 1'b1 && $isunknown(rec1_data))
      data_unknown[1] = data_unknown[1] + 1;
  end

  // credits: one every other cycle while the link is ready
  always @(posedge clk_core) begin
    rec0_credit <= rec0_ready === 1'b1 && !rec0_credit;
    rec1_credit <= rec1_ready === 1'b1 && !rec1_credit;
  end

  // ahb transfers
  integer misses = 0;
  integer errors = 0;
  logic [31:0] read_data;

  task automatic transfer(input logic write, input logic [31:0] address, input logic [31:0] data);
    integer waits;
    @(posedge clk_ahb);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    waits = 0;
    @(posedge clk_ahb);
    while (ahb_hreadyout !== 1'b1 && waits < 1000) begin
      waits = waits + 1;
      @(posedge clk_ahb);
    end
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    @(posedge clk_ahb);
    while (ahb_hreadyout !== 1'b1 && waits < 1000) begin
      waits = waits + 1;
      @(posedge clk_ahb);
    end
    if (waits >= 1000) begin
      misses = misses + 1;
      $display("XPROP MISS transfer at %h never ended", address);
    end
    read_data = ahb_hrdata;
    if (ahb_hresp === 1'b1)
      errors = errors + 1;
  endtask

  task automatic traffic_phase(input string phase);
    transfer(1'b0, TOP_STATUS, 32'd0);
    transfer(1'b1, TOP_IRQ_ENABLE, 32'hFFFF_FFFF);
    transfer(1'b1, TOP_PHY_CTRL, 32'hF);
    repeat (PHASE_CYCLES / 4) @(posedge clk_core);
    transfer(1'b0, DECODER0_FRAMES, 32'd0);
    transfer(1'b0, ARBITER1_COMMITS, 32'd0);
    repeat (PHASE_CYCLES / 2) @(posedge clk_core);
    transfer(1'b0, TOP_STATUS, 32'd0);
    transfer(1'b0, DECODER0_FRAMES, 32'd0);
    repeat (PHASE_CYCLES / 4) @(posedge clk_core);
    report(phase);
  endtask

  task automatic report(input string phase);
    u_hreadyout.report(phase);
    u_hresp.report(phase);
    u_irq.report(phase);
    u_rec0_valid.report(phase);
    u_rec1_valid.report(phase);
    u_rec0_ready.report(phase);
    u_rec1_ready.report(phase);
    u_lane_en.report(phase);
    $display("XPROP data phase %0s rec0_data_unknown %0d rec1_data_unknown %0d ahb_errors %0d", phase,
             data_unknown[0], data_unknown[1], errors);
    data_unknown[0] = 0;
    data_unknown[1] = 0;
    errors = 0;
  endtask

  // minimum lengths: rst_core_n and rst_phy_n 14 ns, rst_ahb_n six clk_ahb cycles in step with clk_ahb
  initial begin
    $display("XPROP MONITORS 8");
    repeat (20) @(posedge clk_core);

    @(posedge clk_ahb);
    #0.1;
    rst_core_n = 1'b0;
    rst_phy_n = 1'b0;
    rst_ahb_n = 1'b0;
    fork
      #14 rst_core_n = 1'b1;
      #14 rst_phy_n = 1'b1;
      begin
        repeat (6) @(posedge clk_ahb);
        #0.1;
        rst_ahb_n = 1'b1;
      end
    join
    armed = 1'b1;
    traffic_phase("all_resets");

    #0.17;
    rst_core_n = 1'b0;
    #14 rst_core_n = 1'b1;
    traffic_phase("rst_core_n");

    #0.23;
    rst_phy_n = 1'b0;
    #14 rst_phy_n = 1'b1;
    traffic_phase("rst_phy_n");

    @(posedge clk_ahb);
    #0.1;
    rst_ahb_n = 1'b0;
    repeat (6) @(posedge clk_ahb);
    #0.1;
    rst_ahb_n = 1'b1;
    traffic_phase("rst_ahb_n");

    $display("XPROP END misses %0d", misses);
    $finish;
  end

endmodule
