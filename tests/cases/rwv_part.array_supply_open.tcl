# Deliberately bad power grid: the partition's own grid, with the log SRAM's array supply pin cut off again
source [file join [file dirname [info script]] .. .. flow rwv_part pdn.tcl]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm VDDARRAY!] disconnect
  }
}
