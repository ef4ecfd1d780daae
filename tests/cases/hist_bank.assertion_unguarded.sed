# The history bank's assertion without its reset guard: in four states it fires at time 0
s/assert (rst_n !== 1'b1 || /assert (/
