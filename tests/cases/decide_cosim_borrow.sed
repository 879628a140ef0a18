s/assign offset_borrow = op_seq\[7:0\] < current\.expected\[7:0\];/assign offset_borrow = op_seq[7:0] <= current.expected[7:0];/
