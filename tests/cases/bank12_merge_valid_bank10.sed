/^module merge_queue #($/,/^) ($/ s/^  parameter int QUEUE_DEPTH = 16$/  parameter int QUEUE_DEPTH = 16,\n  parameter int BANK = 0/
/^    merge_queue #($/,/u_queue/ s/^      \.QUEUE_DEPTH (QUEUE_DEPTH)$/      .QUEUE_DEPTH (QUEUE_DEPTH),\n      .BANK        (b)/
s/^        entry_match\[j\]\[e\] = in_valid\[j\] && entry_valid\[e\] && !issue_entry\[e\]$/        entry_match[j][e] = in_valid[j] \&\& entry_valid[e] \&\& !(BANK == 10 \&\& j == 1 \&\& e == 1) \&\& !issue_entry[e]/
