# After the tree step: every sink of both clocks brought to one insertion delay on the placement's
# estimates, then the constraints read again on the built trees and timing repaired
source [file join [file dirname [info script]] .. scripts estimates.tcl]

# The placement's estimates read the routed trees early, by how much depends on the region: the
# history and ungated trees spread over the whole die and route through its crowded channels, the
# branches to the partitions are short runs of large buffers. Each region's sinks therefore carry the
# gap between these estimates and sign-off's extraction of the routed top, found by running the flow
# with the gaps of the run before until they settled (runs top-22 to top-24: the history tree's gap
# went from 0.63 to 0.22 and 0.26 ns as the delay cells in it came and went). Balancing on the global
# routes' parasitics instead (top-22) left the history and ungated trees 0.34 and 0.40 ns early.

# The balancing aims the sum at 4.53 ns, 0.15 ns under the aim of the ECO, which then adds the delay
# high up in each tree, measured on sign-off's extraction. From trees that came out 0.4 ns early
# (top-23) the ECO closed in five rounds; from centred ones whose regions reached both edges of the
# window (top-24) its rounds padded hundreds of single sinks and did not converge.
set ::clock_gaps {GH 0.26 ungated 0.47 ring 0.09 part0 0.22 part1 0.13 part2 0.17 part3 0.19}
set ::clock_aim 4.53
source [file join [file dirname [info script]] clock_regions.tcl]

# Then the constraints again on the built trees, and the timing repair
source [file join [file dirname [info script]] .. scripts post_cts.tcl]
