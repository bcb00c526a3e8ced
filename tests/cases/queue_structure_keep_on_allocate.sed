s/entry_sum\[e\] = (entry_merge\[e\] ? entry_value\[e\] : 24'd0)/entry_sum[e] = entry_value[e]/
