s/full_scale_seen <= full_scale || (full_scale_seen && !(status_write && written_bits\[4\]));/full_scale_seen <= full_scale || full_scale_seen;/
