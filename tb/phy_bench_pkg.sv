package phy_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;

  // frame states
  localparam int FRAME_QUEUED = 0;
  localparam int FRAME_SENDING = 1;
  localparam int FRAME_SENT = 2;
  localparam int FRAME_CUT = 3;
  localparam int FRAME_DISCARDED = 4;

  class phy_frame;
    byte unsigned bytes[$];
    int idle_before;
    int error_word = -1;
    int state = FRAME_QUEUED;
    realtime start_time;
    realtime end_time;
    int identifier;
  endclass

  phy_frame lane_queue[LANES][$];

  // controls
  bit lock_down[LANES];
  bit lane_hold[LANES];
  int rx_phase_ps[LANES] = '{100, 100, 800, 800};
  int rx_period_ps = 2482;
  int lock_delay_cycles = 16;
  int launch_delay_ps = 100;

  // progress
  longint words_sent[LANES];
  int frames_sent[LANES];
  int frames_cut[LANES];
  int frames_discarded[LANES];
  bit in_frame[LANES];
  bit lane_locked[LANES];

  function automatic void send_frame(int lane, phy_frame frame);
    frame.state = FRAME_QUEUED;
    lane_queue[lane].push_back(frame);
  endfunction

  function automatic bit lane_idle(int lane);
    return lane_queue[lane].size() == 0 && !in_frame[lane];
  endfunction

endpackage
