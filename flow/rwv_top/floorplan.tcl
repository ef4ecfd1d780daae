# Floorplan of rwv_top: the rd_port strip along the south edge, the four partitions in a row above it,
# the horizontal channel with the clock gate cluster, and above each partition a column of two history
# banks whose pins face a middle channel, with the packing logic in the gap west of the column.
source [file join [file dirname [info script]] .. scripts scan_swap.tcl]

# The flow sources this file inside a procedure, and the procedures below read these two
global dbu die_uy
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
set site_width 0.48
set row_height 3.78
set strip [expr {4 * $row_height}]
set between 30.0
set middle 40.0
set halo 5.0

# Blocks by master and by the index in their instance name
proc instances_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
proc index_of {inst pattern} {
  if {![regexp $pattern [string map {\\ {}} [$inst getName]] -> index]} {
    error "no index in [$inst getName]"
  }
  return $index
}
proc size_of {inst} {
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}
proc keep_out {block lx ly ux uy} {
  odb::dbBlockage_create $block {*}[lmap value [list $lx $ly $ux $uy] {expr {round($value * $::dbu)}}]
}

# Partitions u_part0 to u_part3, west to east, above the rd_port strip and 30 um apart
set partitions [instances_of $block rwv_part]
if {[llength $partitions] != 4} {
  error "rwv_top needs four partitions, found [llength $partitions]"
}
lassign [size_of [lindex $partitions 0]] part_width part_height
set part_y [expr {$core_ly + $strip}]
foreach inst $partitions {
  set p [index_of $inst {^u_part(\d+)$}]
  set part_x($p) [expr {$core_lx + $p * ($part_width + $between)}]
  place_macro -macro_name [$inst getName] -location [list $part_x($p) $part_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
set channel_ly [expr {$part_y + $part_height}]

# The plain channels between the partitions carry wires and their repeaters only. Soft blockages keep
# the placer's logic out, which had filled them with the register bus and the gate control and left
# their wires no room.
for {set p 1} {$p < 4} {incr p} {
  set blockage [odb::dbBlockage_create $block {*}[lmap value [list [expr {$part_x([expr {$p - 1}]) + $part_width}] $part_y \
    $part_x($p) $channel_ly] {expr {round($value * $dbu)}}]]
  $blockage setSoft
}

# History banks: bank 2p in R0 at the top of column p, bank 2p+1 below it in MX, both against the east
# edge of the partition below, pins facing the middle channel; halos on the three edges without pins
set banks [instances_of $block RM_IHPSG13_2P_512x32*]
if {[llength $banks] != 8} {
  error "rwv_top needs eight history banks, found [llength $banks]"
}
lassign [size_of [lindex $banks 0]] bank_width bank_height
set upper_y [expr {$core_uy - $halo - $bank_height}]
set lower_y [expr {$upper_y - $middle - $bank_height}]
foreach inst $banks {
  set bank [index_of $inst {^u_bank(\d+)\.}]
  set p [expr {$bank / 2}]
  set x [expr {$part_x($p) + $part_width - $halo - $bank_width}]
  if {$bank % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation R0 -exact
    keep_out $block $x [expr {$upper_y + $bank_height}] [expr {$x + $bank_width}] [expr {$upper_y + $bank_height + $halo}]
    set y $upper_y
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation MX -exact
    keep_out $block $x [expr {$lower_y - $halo}] [expr {$x + $bank_width}] $lower_y
    set y $lower_y
  }
  $inst setPlacementStatus FIRM
  keep_out $block [expr {$x - $halo}] [expr {$y - ($bank % 2) * $halo}] $x [expr {$y + $bank_height + (1 - $bank % 2) * $halo}]
  keep_out $block [expr {$x + $bank_width}] [expr {$y - ($bank % 2) * $halo}] [expr {$x + $bank_width + $halo}] \
    [expr {$y + $bank_height + (1 - $bank % 2) * $halo}]
  set gap_lx($p) $part_x($p)
  set gap_ux($p) [expr {$x - $halo}]
}
set channel_uy [expr {$lower_y - $halo}]

# Every wire of a middle channel leaves it at one of its two ends, where the placer had packed the bank
# registers of this and the next column. Soft blockages over the ends keep its logic out there and let
# the repair buffers in: 120 um at the west end, which faces the packing logic, and 60 um at the east end.
for {set p 0} {$p < 4} {incr p} {
  set column_lx [expr {$gap_ux($p) + $halo}]
  set column_ux [expr {$column_lx + $bank_width}]
  foreach {lx ux} [list [expr {$column_lx - $halo}] [expr {$column_lx + 120.0}] [expr {$column_ux - 60.0}] \
                     [expr {$column_ux + $halo}]] {
    set blockage [odb::dbBlockage_create $block {*}[lmap value [list $lx [expr {$lower_y + $bank_height}] $ux $upper_y] \
      {expr {round($value * $dbu)}}]]
    $blockage setSoft
  }
}
if {$channel_uy - $channel_ly < 40.0} {
  error [format "the horizontal channel is only %.1f um high" [expr {$channel_uy - $channel_ly}]]
}

# Clock gate cluster at the middle of the horizontal channel, on rows
set gates [lsort -dictionary [lmap inst [instances_of $block sg13g2_slgcp_*] {$inst getName}]]
set gate_row [expr {$core_ly + floor(($channel_ly + $channel_uy) / 2 / $row_height - $core_ly / $row_height) * $row_height}]
set gate_x [expr {$core_lx + (floor((($core_lx + $core_ux) / 2 - $core_lx) / $site_width) - 40) * $site_width}]
set gate_orient R0
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == round($gate_row * $dbu)} {
    set gate_orient [$row getOrient]
  }
}
foreach name $gates {
  set inst [$block findInst $name]
  $inst setOrient $gate_orient
  $inst setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_row * $dbu)}]
  $inst setPlacementStatus FIRM
  set gate_x [expr {$gate_x + 20 * $site_width}]
}

# Pins: a row on the tracks of two layers that take turns
proc place_pin_row {ports edge start pitch layers} {
  set index 0
  foreach port $ports {
    set along [expr {$start + $index * $pitch}]
    set layer [lindex $layers [expr {$index % 2}]]
    switch $edge {
      south { set location [list $along 0.0] }
      north { set location [list $along $::die_uy] }
      west { set location [list 0.0 $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  return [expr {$start + $index * $pitch}]
}
proc bits {name high low} {
  set found {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend found "$name\[$bit\]"
  }
  return $found
}

# South: each sample bit straight below the partition pin that takes it
set part_master [$db findMaster rwv_part]
for {set track 0} {$track < 32} {incr track} {
  set p [expr {$track / 8}]
  set channel [expr {$track % 8}]
  for {set bit 0} {$bit < 8} {incr bit} {
    set mterm [$part_master findMTerm "smp_data\[[expr {8 * $channel + $bit}]\]"]
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x [expr {$part_x($p) + double([$shape xMin] + [$shape xMax]) / 2 / $dbu}]
    place_pin -pin_name "rd_sample\[[expr {8 * $track + $bit}]\]" -layer [[$shape getTechLayer] getName] \
      -location [list $x 0.0] -force_to_die_boundary
  }
}
place_pin -pin_name rd_valid -layer Metal2 -location [list [expr {$part_x(1) + $part_width + $between / 2}] 0.0] \
  -force_to_die_boundary

# West: the write formatter and the grading stream, spread over the height of the horizontal channel
# and the gap of column 0. Packed at 0.84 um around the middle of the column, they all came in at the
# level of the middle channel, which the SRAMs' read data already fill.
set west [concat [bits wr_bit 31 0] wr_valid wr_gate grade_ready grade_valid [bits grade_data 63 0]]
set west_low [expr {$channel_ly + 10.0}]
set west_pitch [expr {floor(($core_uy - 10.0 - $west_low) / [llength $west] / 0.42) * 0.42}]
place_pin_row $west west $west_low $west_pitch {Metal3 Metal5}

# North, west half: the register ring and its clock and reset above ring_node in the north-west corner,
# then the core reset, the test controls and the top's own scan chains
set north [concat clk_ring rst_ring_n [bits ring_in_data 15 0] ring_in_valid ring_in_first \
  [bits ring_out_data 15 0] ring_out_valid ring_out_first rst_core_n scan_mode scan_en \
  [bits scan_in 48 32] [bits scan_out 48 32]]
place_pin_row $north north [expr {$core_lx + 20.0}] 0.96 {Metal2 Metal4}

# North: each partition's scan chains above the gap of its column, clk_core at the middle of the edge
for {set p 0} {$p < 4} {incr p} {
  set ports [concat [bits scan_in [expr {8 * $p + 7}] [expr {8 * $p}]] [bits scan_out [expr {8 * $p + 7}] [expr {8 * $p}]]]
  if {$p == 0} {
    set start [expr {$core_lx + 150.0}]
  } else {
    set start [expr {($gap_lx($p) + $gap_ux($p)) / 2 - 8.0}]
  }
  place_pin_row $ports north $start 0.96 {Metal2 Metal4}
}
place_pin -pin_name clk_core -layer Metal4 -location [list [expr {($core_lx + $core_ux) / 2}] $die_uy] -force_to_die_boundary

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the floorplan"
  }
}
