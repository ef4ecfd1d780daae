# After the tree step: every sink of both clocks brought to one insertion delay on the placement's
# estimates, then the constraints read again on the built trees and timing repaired
source [file join [file dirname [info script]] .. scripts estimates.tcl]

# The global routes later read the trees up to 0.32 ns later than the placement's estimates (run
# top-19), so the trees are balanced here to 0.35 ns under the final aim, and brought up to it on the
# parasitics of the global routes (post_global_route.tcl). Delay can be added there but not taken out.
set ::clock_aim [expr {4.68 - 0.35}]
set ::clock_estimate -placement
source [file join [file dirname [info script]] clock_regions.tcl]

# Then the constraints again on the built trees, and the timing repair
source [file join [file dirname [info script]] .. scripts post_cts.tcl]
