# Every flop and the log SRAM of rwv_part brought to the latest of them, once the tree is built
source [file join [file dirname [info script]] .. scripts estimates.tcl]
source [file join [file dirname [info script]] .. scripts clock_cells.tcl]
source [file join [file dirname [info script]] .. scripts clock_balance.tcl]
set block [ord::get_db_block]
clock_balance [[$block findBTerm clk] getNet]
clock_keep [[$block findBTerm clk] getNet]

# Then the constraints again on the built trees, and the timing repair
source [file join [file dirname [info script]] .. scripts post_cts.tcl]
