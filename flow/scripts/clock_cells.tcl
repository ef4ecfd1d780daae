# Placed buffers and nets for clock trunks built by hand, shared by both levels' clock scripts

# A buffer at (x, y) um that takes input_net and drives a new net, returned; detailed placement moves it
# to the nearest free site
proc clock_buffer {block name master x y input_net} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Buffers every step um on the straight way from (x0, y0) to (x1, y1), the last one at the end;
# returns the net that the last one drives
proc clock_trunk {block name master x0 y0 x1 y1 step input_net} {
  set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $step)))}]
  set net $input_net
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {$x0 + ($x1 - $x0) * $k / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $k / double($count)}]
    set net [clock_buffer $block ${name}_$k $master $x $y $net]
  }
  return $net
}

# Middle of the instance of a pin, in um
proc clock_place {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[[$iterm getInst] getBlock] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The cells of the tree below net
proc clock_cells {net} {
  set cells {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach pin {X Y GCLK} {
        set output [$inst findITerm $pin]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend cells $inst
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

# The tree's cells fixed where they stand, so that legalizing moves other cells and not these
proc clock_fix {net} {
  foreach inst [clock_cells $net] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Every cell and net of the tree below net stays as built, and where it stands, through the timing repairs
proc clock_keep {net} {
  set cells [clock_cells $net]
  clock_fix $net
  if {[llength $cells]} {
    set_dont_touch [get_cells [lmap inst $cells {$inst getName}]]
  }
  puts "clock tree kept: [llength $cells] cells"
}

# The register and macro clock pins that a net reaches
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
