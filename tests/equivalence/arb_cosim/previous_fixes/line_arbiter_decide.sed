# event counters: an overload gap record is not a declared gap, and a gap declared without a credit counts in GAPS
/gap_record(op_channel, current.expected - {24'd0, op_overload}/,/event_count\[4\] = 1'b1;/{/event_count\[4\] = 1'b1;/d}
/next_overload = \(overload_beyond\|overload_near\|op_overload + gap_length\[7:0\]\|op_overload + nearest\);/,/event_count\[5\] = 1'b1;/s/event_count\[5\] = 1'b1;/event_count[4] = 1'b1;/
# frame report count of 12 bits
s/input  logic \[7:0\] report_count \[2\],/input  logic [11:0] report_count [2],/
s/^  logic \[7:0\] op_count;/  logic [11:0] op_count;/
s/{24'd0, op_count}/{20'd0, op_count}/g
