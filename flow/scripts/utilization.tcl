# Utilization at the start of placement: standard-cell area over the core less the macros, the partitions
# and their halos. Reads LEFS and FLOORPLAN (a DEF after the scan swap and the power grid) when run alone.
if {![info exists block]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(FLOORPLAN)
  set block [ord::get_db_block]
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Footprints: macro outlines and hard placement blockages, clipped to the core
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set boxes [lmap box $boxes {
  lassign $box lx ly ux uy
  list [expr {max($lx, [$core xMin])}] [expr {max($ly, [$core yMin])}] [expr {min($ux, [$core xMax])}] [expr {min($uy, [$core yMax])}]
}]

# Area of their union, over the grid that their edges make
set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
set taken 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set x [lindex $xs $i]
    set y [lindex $ys $j]
    foreach box $boxes {
      lassign $box lx ly ux uy
      if {$lx <= $x && $x < $ux && $ly <= $y && $y < $uy} {
        set taken [expr {$taken + double([lindex $xs [expr {$i + 1}]] - $x) * ([lindex $ys [expr {$j + 1}]] - $y)}]
        break
      }
    }
  }
}

# Standard cells, without fill
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set free_area [expr {$core_area - $taken}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization: %.2f%% (cells %.0f um2 over %.0f um2: core %.0f um2 less %.0f um2 of macros and halos)" \
  $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}] \
  [expr {$core_area / $dbu / $dbu}] [expr {$taken / $dbu / $dbu}]]
