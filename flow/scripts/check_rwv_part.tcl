# rwv_part: the log SRAM along the north edge, samples under their channel slices, the rest in the north-west strip

# Log SRAM in R0 at the north edge of the core, with its pins facing down
if {[llength $macros] != 1} {
  fault "rwv_part has [llength $macros] macros, not the one log SRAM"
}
set sram [lindex $macros 0]
lassign [box_of $sram] sram_lx sram_ly sram_ux sram_uy
if {[$sram getOrient] ne "R0"} {
  fault "the log SRAM is in [$sram getOrient], not R0"
}
if {$sram_uy != [$core yMax]} {
  fault "the log SRAM does not reach the north edge of the core"
}
if {[um [expr {[$core xMax] - $sram_ux}]] > 0.48} {
  fault "the log SRAM leaves room east of it"
}
if {![halo_on $block $sram west]} {
  fault "the log SRAM lacks its 5 um halo on the west edge"
}
set strip_ux [expr {$sram_lx - round(5.0 * $dbu)}]

# Samples on the south edge, channel i under slice i; every other signal pin in the north-west strip
set slice [expr {double([$core dx]) / 8}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shape [pin_of $block $name]
  if {![llength $shape]} {
    fault "$name has no pin"
    continue
  }
  lassign $shape layer lx ly ux uy
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne "TopMetal1"} {
      fault "supply pin $name is on $layer, not TopMetal1"
    }
    continue
  }
  if {$layer ni {Metal2 Metal4}} {
    fault "$name is on $layer, not Metal2 or Metal4"
  }
  if {[regexp {^smp_data\[(\d+)\]$} $name -> bit]} {
    set channel [expr {$bit / 8}]
    set slice_lx [expr {[$core xMin] + $channel * $slice}]
    if {[edge_of $shape] ne "south" || $lx < $slice_lx || $ux > $slice_lx + $slice} {
      fault "$name is not on the south edge under slice $channel"
    }
  } elseif {[string match smp_* $name]} {
    if {[edge_of $shape] ne "south"} {
      fault "$name is not on the south edge"
    }
  } elseif {[edge_of $shape] ne "north" || $ux > $strip_ux} {
    fault "$name is not in the north-west strip"
  }
}

# Each channel's cells in its own slice
for {set channel 0} {$channel < 8} {incr channel} {
  set slice_lx [expr {[$core xMin] + $channel * $slice}]
  set count 0
  set outside 0
  foreach cell $cells {
    if {[string match "g_chan\\\[$channel\\\].*" [string map {\\ {}} [$cell getName]]]} {
      lassign [box_of $cell] lx ly ux uy
      incr count
      if {$lx < $slice_lx || $ux > $slice_lx + $slice} {
        incr outside
      }
    }
  }
  if {!$count || $outside} {
    fault "channel $channel has $outside of its $count cells outside its slice"
  }
  note [format "channel %d: %d cells in the slice from %.0f to %.0f um" $channel $count [um $slice_lx] [um [expr {$slice_lx + $slice}]]]
}

# Eight clk_core chains on scan_in and scan_out 0 to 7
check_chains $block {clk {0 1 2 3 4 5 6 7}}
check_scan_enable $block
