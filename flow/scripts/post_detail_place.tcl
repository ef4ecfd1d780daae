# After detailed placement: macros checked again, the placed design kept as DEF and netlist, and the
# fences lifted. They guide the placement of the channels; from the clock tree on, buffers, repairs and
# antenna diodes must stand next to the cells they serve, which a fence would push out.
source [file join [file dirname [info script]] check_macros.tcl]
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
