# After the power grid: supplies checked, and the floorplan kept as DEF for the utilization and floorplan checks
source [file join [file dirname [info script]] check_supply.tcl]
write_def $::env(RESULTS_DIR)/2_floorplan.def
