# Surviving mutant of the partition's draw: chan_made[7] stuck at 1 in the take's choice
s/^  assign full_next = chan_made | (chan_full & ~chan_take);$/  assign full_next = {1'b1, chan_made[PART_TRACKS-2:0]} | (chan_full \& ~chan_take);/
