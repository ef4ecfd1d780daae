# A register access that answers without waiting for the partition's acknowledge
s/^  assign answered = waiting & (target_corr ? corr_ack : part_ack\[target_index\]);$/  assign answered = waiting;/
