# A mutant that shows at the ports: chan_made[6] stuck at 1 in the take's choice, which takes
# channel 6 while channel 7 waits
s/^  assign full_next = chan_made | (chan_full & ~chan_take);$/  assign full_next = {chan_made[7], 1'b1, chan_made[5:0]} | (chan_full \& ~chan_take);/
