# Every macro is placed, fixed, on the manufacturing grid, inside the core and clear of the others
set block [ord::get_db_block]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$macro getPlacementStatus], not fixed"
  }
  set x [$box xMin]
  set y [$box yMin]
  if {$x % $grid || $y % $grid} {
    lappend faults "$name at ($x, $y) is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name reaches outside the core"
  }
  foreach other $macros {
    if {$other eq $macro} break
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
if {[llength $faults]} {
  error "illegal macro placement: [join $faults {; }]"
}
puts "macros: [llength $macros] placed legally"
