# event counters: an overload gap record is not a declared gap, and a gap declared without a credit counts in GAPS
/gap_record(op_channel, current.expected - {24'd0, op_overload}/,/event_count\[4\] = 1'b1;/{/event_count\[4\] = 1'b1;/d}
/next_overload = \(overload_beyond\|overload_near\|op_overload + gap_length\[7:0\]\|op_overload + nearest\);/,/event_count\[5\] = 1'b1;/s/event_count\[5\] = 1'b1;/event_count[4] = 1'b1;/
# frame report count of 12 bits
s/input  logic \[7:0\] report_count \[2\],/input  logic [11:0] report_count [2],/
s/^  logic \[7:0\] op_count;/  logic [11:0] op_count;/
s/{24'd0, op_count}/{20'd0, op_count}/g
# an overload gap withholds a frame's replacement range only when the frame commits again after it
s/^  logic \[1:0\] frame_gapped;$/&\n  logic [1:0] frame_overload;/
s/^  logic scan_gap;$/&\n  logic overload_gap;/
s/^    scan_gap = 1'b0;$/&\n    overload_gap = 1'b0;/
s/^\( *\)record = gap_record(op_channel, current.expected - {24'd0, op_overload}, {24'd0, op_overload}, 1'b1);$/&\n\1overload_gap = 1'b1;/
s/^      frame_gapped <= 2'b00;$/&\n      frame_overload <= 2'b00;/
s/^\( *\)frame_gapped\[x_line\] <= 1'b0;$/&\n\1frame_overload[x_line] <= 1'b0;/
/^        if (!current.sync)$/{n;s/^          frame_synced\[x_line\] <= 1'b1;$/&\n        if (!frame_open \&\& frame_overload[x_line])\n          frame_gapped[x_line] <= 1'b1;/}
/^            if (scan_gap)$/{n;s/^              frame_gapped\[l\] <= 1'b1;$/&\n            if (overload_gap \&\& frame_committed[l])\n              frame_overload[l] <= 1'b1;/}
s/^          frame_gapped\[l\] <= 1'b1;$/          if (frame_committed[l])\n            frame_overload[l] <= 1'b1;/
# clearing a valid saved number sets gapped
s/^            frame_synced\[l\] <= 1'b0;$/&\n            if (frame_saved_valid[l] \&\& !(frame_open \&\& l == int'(x_line)))\n              frame_gapped[l] <= 1'b1;/
s/^          frame_synced\[l\] <= 1'b0;$/&\n          if (frame_saved_valid[l])\n            frame_gapped[l] <= 1'b1;/
