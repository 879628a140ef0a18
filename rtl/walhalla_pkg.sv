package walhalla_pkg;

  /* verilator lint_off UNUSEDPARAM */

  // record kinds
  localparam logic [3:0] KIND_MESSAGE = 4'd1;
  localparam logic [3:0] KIND_GAP = 4'd2;
  localparam logic [3:0] KIND_REPLACEMENT = 4'd3;
  localparam logic [3:0] KIND_WITHDRAW = 4'd4;

  // record fields
  localparam int REC_KIND_HI = 255;
  localparam int REC_KIND_LO = 252;
  localparam int REC_LINE = 251;
  localparam int REC_DRAINED = 250;
  localparam int REC_OVERLOAD = 249;
  localparam int REC_CHANNEL_HI = 245;
  localparam int REC_CHANNEL_LO = 240;
  localparam int REC_SEQ_HI = 239;
  localparam int REC_SEQ_LO = 208;
  localparam int REC_TYPE_HI = 207;
  localparam int REC_TYPE_LO = 200;
  localparam int REC_LENGTH_HI = 199;
  localparam int REC_LENGTH_LO = 192;
  localparam int REC_COUNT_HI = 191;
  localparam int REC_COUNT_LO = 160;

  // window commands
  localparam logic [1:0] WIN_RELEASE = 2'd0;
  localparam logic [1:0] WIN_HOLD = 2'd1;
  localparam logic [1:0] WIN_DRAIN = 2'd2;

  localparam int WINDOW_DEPTH = 4;
  localparam int CHANNELS = 64;
  localparam int DRAIN_LATENCY = 4;

  // register map
  localparam logic [31:0] BLOCK_ID = 32'h5741_5242;

endpackage
