s/range_seen <= row_range != 4'd0 || (range_seen && !(status_write && written_bits\[3\]));/range_seen <= (row_range != 4'd0 || range_seen) \&\& !(status_write \&\& written_bits[3]);/
