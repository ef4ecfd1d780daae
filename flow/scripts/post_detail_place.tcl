# After detailed placement: setup repaired on the placement's wires with ideal clocks where the level
# asks for it (PLACE_REPAIR_TIMING; the partition, whose configuration inputs reached the coefficients
# 0.46 ns late), macros checked again, the placed timing reported, the placed design kept as DEF and
# netlist, and the fences lifted. They guide the placement of the channels; from the clock tree on,
# buffers, repairs and antenna diodes must stand next to the cells they serve, which a fence would
# push out.
source [file join [file dirname [info script]] estimates.tcl]
estimate_parasitics -placement
if {[info exists ::env(PLACE_REPAIR_TIMING)] && $::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
  detailed_placement
  check_placement
  estimate_parasitics -placement
}
source [file join [file dirname [info script]] check_macros.tcl]

# Placed timing at the slow corner, before the clock tree
set file [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
puts $file "placed timing, ideal clocks, slow corner[expr {[info exists ::env(PLACE_REPAIR_TIMING)] && $::env(PLACE_REPAIR_TIMING) ? ", after the placement's setup repair" : ""}]"
with_output_to_variable worst {report_worst_slack -max -digits 3}
with_output_to_variable tns {report_tns -digits 3}
puts $file [string trim $worst]
puts $file [string trim $tns]
with_output_to_variable paths {report_checks -path_delay max -group_path_count 3 -format end}
puts $file $paths
close $file

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
}
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
