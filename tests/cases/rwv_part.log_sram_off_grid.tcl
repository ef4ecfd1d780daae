# Deliberately bad floorplan: the partition's own floorplan, then the log SRAM moved off the manufacturing grid
source [file join [file dirname [info script]] .. .. flow rwv_part floorplan.tcl]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 3}] $y
    $inst setPlacementStatus FIRM
  }
}
