# rwv_top: partitions in a row above the rd_port strip, bank columns above them, pins on their edges

# Partitions u_part0 to u_part3 west to east on one row near the south edge, 30 um apart
set partitions {}
set banks {}
foreach macro $macros {
  set name [string map {\\ {}} [$macro getName]]
  if {[regexp {^u_part(\d+)$} $name -> p]} {
    dict set partitions $p $macro
  } elseif {[regexp {^u_bank(\d+)\.} $name -> bank]} {
    dict set banks $bank $macro
  } else {
    fault "unexpected macro $name"
  }
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3}} {
  fault "the partitions are [dict keys $partitions], not u_part0 to u_part3"
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  fault "the history banks are [dict keys $banks], not eight"
}
set row_y {}
dict for {p macro} $partitions {
  lassign [box_of $macro] part_lx($p) part_ly($p) part_ux($p) part_uy($p)
  if {[$macro getOrient] ne "R0"} {
    fault "u_part$p is in [$macro getOrient], not R0"
  }
  lappend row_y $part_ly($p)
}
if {[llength [lsort -unique $row_y]] != 1} {
  fault "the partitions are not on one row"
}
if {[um [expr {[lindex $row_y 0] - [$core yMin]}]] > 20.0} {
  fault "the partition row leaves more than the rd_port strip below it"
}
for {set p 1} {$p < 4} {incr p} {
  set channel [um [expr {$part_lx($p) - $part_ux([expr {$p - 1}])}]]
  if {$channel > 30.0 + 1e-6 || $channel < 0} {
    fault [format "the channel between u_part%d and u_part%d is %.2f um, at most 30" [expr {$p - 1}] $p $channel]
  }
}

# Bank 2p in R0 above bank 2p+1 in MX, in column p over partition p, pins facing a middle channel
dict for {bank macro} $banks {
  set p [expr {$bank / 2}]
  lassign [box_of $macro] lx ly ux uy
  set wanted [expr {$bank % 2 ? "MX" : "R0"}]
  if {[$macro getOrient] ne $wanted} {
    fault "bank $bank is in [$macro getOrient], not $wanted"
  }
  if {$lx < $part_lx($p) || $ux > $part_ux($p) || $ly < $part_uy($p)} {
    fault "bank $bank does not stand above u_part$p"
  }
  foreach side [list west east [expr {$bank % 2 ? "south" : "north"}]] {
    if {![halo_on $block $macro $side]} {
      fault "bank $bank lacks its 5 um halo on the $side edge"
    }
  }
}
for {set p 0} {$p < 4} {incr p} {
  if {[dict exists $banks [expr {2 * $p}]] && [dict exists $banks [expr {2 * $p + 1}]]} {
    lassign [box_of [dict get $banks [expr {2 * $p + 1}]]] lx ly ux lower_top
    lassign [box_of [dict get $banks [expr {2 * $p}]]] lx upper_bottom
    set middle [um [expr {$upper_bottom - $lower_top}]]
    if {$middle < 30.0 || $middle > 50.0} {
      fault [format "the middle channel of column %d is %.1f um, not about 40" $p $middle]
    }
  }
}

# Pin sides: read channel south under its partition, formatter and grading west, ring north in the west half,
# clocks, resets and test north, clk_core at the middle
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shape [pin_of $block $name]
  if {![llength $shape]} {
    fault "$name has no pin"
    continue
  }
  lassign $shape layer lx ly ux uy
  set edge [edge_of $shape]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne "TopMetal2"} {
      fault "supply pin $name is on $layer, not TopMetal2"
    }
    continue
  }
  if {$layer ni $routing} {
    fault "$name is on $layer, above Metal5"
  }
  if {[regexp {^rd_sample\[(\d+)\]$} $name -> bit]} {
    set p [expr {$bit / 64}]
    if {$edge ne "south" || $lx < $part_lx($p) || $ux > $part_ux($p)} {
      fault "$name is not on the south edge under u_part$p"
    }
  } elseif {$name eq "rd_valid"} {
    if {$edge ne "south"} {
      fault "rd_valid is not on the south edge"
    }
  } elseif {[string match wr_* $name] || [string match grade_* $name]} {
    if {$edge ne "west"} {
      fault "$name is not on the west edge"
    }
  } elseif {[string match ring_* $name]} {
    if {$edge ne "north" || $ux > $middle_x} {
      fault "$name is not on the west half of the north edge"
    }
  } elseif {$name eq "clk_core"} {
    if {$edge ne "north" || abs(($lx + $ux) / 2 - $middle_x) > round(50.0 * $dbu)} {
      fault "clk_core is not at the middle of the north edge"
    }
  } elseif {$edge ne "north"} {
    fault "$name is not on the north edge"
  }
}

# Sixteen clk_core chains on scan ports 32 to 47 and one clk_ring chain on 48; the partitions hold 0 to 31
check_chains $block {clk_core {32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47} clk_ring {48}}
check_scan_enable $block
