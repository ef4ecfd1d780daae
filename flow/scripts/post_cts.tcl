# After the tree: the constraints are read again, so that the port budgets count from the mean clock
# arrival of the built tree, and timing is repaired on the tree as it stands
source [file join [file dirname [info script]] estimates.tcl]
set ::clock_tree_built 1
source $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] scan_enable.tcl]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_report.tcl]
