# Before the floorplan the constraints are checked as written, then scan_en is left free for the layout
source [file join [file dirname [info script]] check_constraints.tcl]
source [file join [file dirname [info script]] scan_enable.tcl]
