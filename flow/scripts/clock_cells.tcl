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

# An H-tree of levels branchings over the box centred on (x, y), w by h um wide and high, fed by
# input_net at its centre; each branching halves the longer side. Returns {net x y} of each leaf.
proc clock_htree {block name master x y w h levels input_net} {
  if {$levels == 0} {
    return [list [list $input_net $x $y]]
  }
  set leaves {}
  foreach side {0 1} {
    set sign [expr {$side ? 1 : -1}]
    if {$w >= $h} {
      set cx [expr {$x + $sign * $w / 4.0}]
      set cy $y
      set cw [expr {$w / 2.0}]
      set ch $h
    } else {
      set cx $x
      set cy [expr {$y + $sign * $h / 4.0}]
      set cw $w
      set ch [expr {$h / 2.0}]
    }
    set net [clock_buffer $block ${name}_${side} $master $cx $cy $input_net]
    lappend leaves {*}[clock_htree $block ${name}_${side} $master $cx $cy $cw $ch [expr {$levels - 1}] $net]
  }
  return $leaves
}

# Middle of the instance of a pin, in um
proc clock_place {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[[$iterm getInst] getBlock] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Every cell and net of the tree below net stays as built, and where it stands, through the timing repairs
proc clock_keep {net} {
  set cells {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach pin {X GCLK} {
        set output [$inst findITerm $pin]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend cells [$inst getName]
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {[llength $cells]} {
    set_dont_touch [get_cells $cells]
  }

  # Fixed in place too, so that later legalizing moves the repairs' cells and not the tree's
  set block [ord::get_db_block]
  foreach name $cells {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
  puts "clock tree kept: [llength $cells] cells"
}

# Moves each sink to the leaf net nearest to it
proc clock_to_leaves {sinks leaves} {
  set counts {}
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    set dbu [[[$sink getInst] getBlock] getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set best ""
    foreach leaf $leaves {
      lassign $leaf net lx ly
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $sink disconnect
    $sink connect $best
    dict incr counts [$best getName]
  }
  return $counts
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
