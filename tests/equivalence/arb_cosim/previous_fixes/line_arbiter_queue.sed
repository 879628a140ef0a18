# report order: a record beside a frame report belongs to a later frame and waits until the report is taken
s/assign live_valid = queue_not_empty || live_arrival;/assign live_valid = !report_valid \&\& (queue_not_empty || (live_arrival \&\& !frame_valid));/
s/assign records_ahead = queue_count + {2'd0, live_arrival} - {2'd0, live_take};/assign records_ahead = queue_count - {2'd0, live_take \&\& queue_not_empty};/
# frame report count of 12 bits
s/input  logic \[7:0\] frame_count,/input  logic [11:0] frame_count,/
s/output logic \[7:0\] report_count,/output logic [11:0] report_count,/
s/logic \[47:0\] report_fields \[2\];/logic [49:0] report_fields [2];/
s/report_fields\[report_read\]\[45:40\]/report_fields[report_read][49:44]/
s/report_fields\[report_read\]\[39:8\]/report_fields[report_read][43:12]/
s/report_fields\[report_read\]\[7:0\]/report_fields[report_read][11:0]/
s/{2'b00, frame_channel, frame_first, frame_count}/{frame_channel, frame_first, frame_count}/
# a report of count 0 is complete when it arrives and takes no entry
s/(live_arrival \&\& !frame_valid)/(live_arrival \&\& !(frame_valid \&\& frame_count != 12'd0))/
s/if (frame_valid) begin/if (frame_valid \&\& frame_count != 12'd0) begin/
