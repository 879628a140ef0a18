s/assign live_tag = queue_not_empty ? queue_head\[[0-9]*:[0-9]*\] : rec_tag;/assign live_tag = rec_tag;/
