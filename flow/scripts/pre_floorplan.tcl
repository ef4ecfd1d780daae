# Before the floorplan the constraints are checked as written, then scan_en is left free for the layout
source [file join [file dirname [info script]] check_constraints.tcl]
unset_case_analysis [get_ports scan_en]
