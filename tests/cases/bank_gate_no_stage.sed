s/ || queue_active || bank_active || drain_read\[b\]/ || queue_active || drain_read[b]/
