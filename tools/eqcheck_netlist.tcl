# Placed netlist of rwv_part for eqcheck, without the scan outputs that the stitching added
read_db $::env(DATABASE)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(OUTPUT)
