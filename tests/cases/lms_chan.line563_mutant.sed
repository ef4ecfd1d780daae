# Surviving mutant of the partition's draw: rec_full stuck at 0 in the busy term of channel 5 only
s/^              | segment_filled | segment_unverified | rec_full;$/              | segment_filled | segment_unverified | (rec_full \& (CHANNEL != 5));/
