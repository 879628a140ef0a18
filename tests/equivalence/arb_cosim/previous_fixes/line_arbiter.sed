# frame report count of 12 bits
s/input  logic \[7:0\] a_frame_count,/input  logic [11:0] a_frame_count,/
s/input  logic \[7:0\] b_frame_count,/input  logic [11:0] b_frame_count,/
s/^  logic \[7:0\] frame_count \[2\];/  logic [11:0] frame_count [2];/
s/^  logic \[7:0\] report_count \[2\];/  logic [11:0] report_count [2];/
