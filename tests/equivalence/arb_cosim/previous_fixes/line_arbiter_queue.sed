# report order: a record beside a frame report belongs to a later frame and waits until the report is taken
s/assign live_valid = queue_not_empty || live_arrival;/assign live_valid = !report_valid \&\& (queue_not_empty || (live_arrival \&\& !frame_valid));/
s/assign records_ahead = queue_count + {2'd0, live_arrival} - {2'd0, live_take};/assign records_ahead = queue_count - {2'd0, live_take \&\& queue_not_empty};/
