# After detailed placement: macros checked again, and the placed design kept as DEF and netlist
source [file join [file dirname [info script]] check_macros.tcl]
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
