# Flip-flops become their scan twins, with the scan enable wired now and the chains stitched after placement
source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# The scan twin has the same pins and two more, so each flop is made anew under its own name
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set group [$inst getGroup]
  set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set wiring {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend wiring [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $wiring {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}
puts "scan swap: [llength $flops] flops now scan flops"
