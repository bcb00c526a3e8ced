s/^    \.ts_sum         (ts_sum)$/    .ts_sum         (ts_valid ? ts_sum : 128'd0)/
