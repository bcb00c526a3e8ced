s/ts_sum <= beat_valid ? beat_sum : 128'd0;/ts_sum <= beat_sum;/
