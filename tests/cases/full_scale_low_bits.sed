s/ts_sum\[16 \* tower +: 16\] == 16'hFFFF/ts_sum[16 * tower + 1 +: 15] == 15'h7FFF/
