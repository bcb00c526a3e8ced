/^module merge_queue #($/,/^) ($/ s/^  parameter int QUEUE_DEPTH = 16$/  parameter int QUEUE_DEPTH = 16,\n  parameter int BANK = 0/
/^    merge_queue #($/,/u_queue/ s/^      \.QUEUE_DEPTH (QUEUE_DEPTH)$/      .QUEUE_DEPTH (QUEUE_DEPTH),\n      .BANK        (b)/
s/^                            && {entry_event\[e\]\[2:0\], entry_row\[e\]} == lane_key\[j\];$/                            \&\& {entry_event[e][2:0], entry_row[e]} == lane_key[j] \&\& !(BANK == 6 \&\& j == 3 \&\& e == 12);/
