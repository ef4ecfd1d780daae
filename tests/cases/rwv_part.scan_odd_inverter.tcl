# Bad input for the floorplan check's scan tracing: one inverter put in front of the first scan input of
# chain 3 of the placed partition, so that the chain passes an odd number of inverters. Reads DATABASE
# (the placed partition) and writes OUTPUT (a DEF for the check's PLACED).
read_db $::env(DATABASE)
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set target ""
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set target $iterm
  }
}
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] bad_scan_inverter]
$inverter setLocation {*}[[$target getInst] getLocation]
$inverter setPlacementStatus PLACED
[$inverter findITerm A] connect $net
set inverted [odb::dbNet_create $block bad_scan_net]
[$inverter findITerm Y] connect $inverted
$target disconnect
$target connect $inverted
write_def $::env(OUTPUT)
