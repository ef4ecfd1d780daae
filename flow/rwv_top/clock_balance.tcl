# After the tree step: every sink of both clocks brought to one insertion delay on the placement's
# estimates, then the constraints read again on the built trees and timing repaired
source [file join [file dirname [info script]] .. scripts estimates.tcl]

# The placement's estimates read the routed trees early, by how much depends on the region: the
# history and ungated trees spread over the whole die and route through its crowded channels, the
# branches to the partitions are short runs of large buffers. Each region's sinks therefore carry the
# gap between these estimates and sign-off's extraction of the routed top of run top-23 (latest sinks,
# nominal, slow corner), and the balancing aims the sum at 4.68 ns. Balancing on the global routes'
# parasitics instead (top-22) still left the history and ungated trees 0.34 and 0.40 ns early.
set ::clock_gaps {GH 0.22 ungated 0.32 ring 0.18 part0 0.14 part1 0.09 part2 0.07 part3 0.12}
set ::clock_aim 4.68
source [file join [file dirname [info script]] clock_regions.tcl]

# Then the constraints again on the built trees, and the timing repair
source [file join [file dirname [info script]] .. scripts post_cts.tcl]
