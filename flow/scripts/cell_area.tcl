# Standard-cell area of a synthesized netlist once its flops are scan flops, and the macros it holds.
# The netlist is read as text, so that blocks without views yet (a partition in the top) count too.
# Reads NETLIST and LEFS and writes OUTPUT as Tcl dict lines.
source [file join [file dirname [info script]] scan_cells.tcl]
foreach lef $::env(LEFS) {
  read_lef $lef
}
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set file [open $::env(NETLIST)]
set text [read $file]
close $file
set area 0.0
set cells 0
set flops 0
set macros {}
foreach {line name} [regexp -all -inline -line {^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[\w$.\[\]]+)\s*\(} $text] {
  if {$name eq "module"} continue
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    dict incr macros $name
    continue
  }
  if {[$master isBlock]} {
    dict incr macros $name
    continue
  }
  incr cells
  if {[dict exists $scan_twin $name]} {
    set master [$db findMaster [dict get $scan_twin $name]]
    incr flops
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
# The flow gives every tied pin a tie cell of its own, so each reader of a tie net counts as one more.
# Readers connect the net alone or inside a concatenation.
foreach {match name net} [regexp -all -inline {(sg13g2_tie(?:lo|hi))\s+\S+\s*\(\s*\.L_(?:LO|HI)\((\S+?)\)} $text] {
  set quoted [regsub -all {\W} $net {\\&}]
  set readers [expr {[regexp -all "\[(\{,\]\\s*$quoted\\s*(?=\[)\},\])" $text] - 1}]
  set master [$db findMaster $name]
  incr cells [expr {$readers - 1}]
  set area [expr {$area + ($readers - 1) * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set sizes {}
foreach name [dict keys $macros] {
  set master [$db findMaster $name]
  if {$master ne "NULL"} {
    dict set sizes $name [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  }
}
set file [open $::env(OUTPUT) w]
puts $file "cells $cells"
puts $file "flops $flops"
puts $file [format "area %.1f" $area]
puts $file "macros {$macros}"
puts $file "sizes {$sizes}"
close $file
