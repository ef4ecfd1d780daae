# Floorplan of rwv_part: log SRAM along the north edge, channel slices over their sample pins,
# and the pins that face the top in the strip left free at the north-west corner.
source [file join [file dirname [info script]] .. scripts scan_swap.tcl]

set block [ord::get_db_block]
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

# Log SRAM in the north-east corner of the core, in R0 so that its pins face the channels below
set sram {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_256x64* [[$inst getMaster] getName]]} {
    lappend sram $inst
  }
}
if {[llength $sram] != 1} {
  error "rwv_part needs exactly one log SRAM, found [llength $sram]"
}
set sram [lindex $sram 0]
set sram_width [expr {double([[$sram getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[$sram getMaster] getHeight]) / $dbu}]
set sram_x [expr {$core_lx + floor(($core_ux - $sram_width - $core_lx) / $site_width) * $site_width}]
set sram_y [expr {$core_uy - $sram_height}]
place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0 -exact
$sram setPlacementStatus FIRM

# Halo on the west edge, the only edge that has neither pins nor the core boundary beside it
set halo 5.0
set halo_box [list [expr {$sram_x - $halo}] $sram_y $sram_x $core_uy]
odb::dbBlockage_create $block {*}[lmap value $halo_box {expr {round($value * $dbu)}}]
set strip_ux [expr {$sram_x - $halo}]

# Eight channel slices below the SRAM, each over its own sample pins and fenced for its channel and the
# known-bit window of its track (the windows of tracks 8p-1 and 8p+8 go with channels 0 and 7). A fence
# also shuts out every other cell, so a band under the SRAM and gaps of 4 um between the slices hold
# rec_log, the shared registers and the repair buffers. The band, with the strip beside the SRAM, takes
# those cells at the partition's own density, so that the fences are no fuller than the rest: at half
# density the band left the fences at 60% and their upper parts could not be routed.
set slice_width [expr {($core_ux - $core_lx) / 8}]
set others 0.0
set cells 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} continue
  set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  set cells [expr {$cells + $area}]
  if {![string match g_chan* $name] && ![string match g_window* $name]} {
    set others [expr {$others + $area}]
  }
}
set beside [expr {($strip_ux - $core_lx) * ($core_uy - $sram_y + $halo)}]
set free [expr {($core_ux - $core_lx) * ($sram_y - $halo - $core_ly) + $beside}]
set density [expr {$cells / $free}]
set gap 4.0
set band [expr {max(3 * 3.78, ($others / $density - $beside) / ($core_ux - $core_lx))}]
set fence_uy [expr {$sram_y - $halo - $band}]
for {set channel 0} {$channel < 8} {incr channel} {
  set region [odb::dbRegion_create $block channel_$channel]
  set slice_lx [expr {$core_lx + $channel * $slice_width}]
  odb::dbBox_create $region [expr {round(($slice_lx + $gap / 2) * $dbu)}] [expr {round($core_ly * $dbu)}] \
    [expr {round(($slice_lx + $slice_width - $gap / 2) * $dbu)}] [expr {round($fence_uy * $dbu)}]
  set group [odb::dbGroup_create $region channel_$channel]
  set windows [list [expr {$channel + 1}]]
  if {$channel == 0} {
    lappend windows 0
  }
  if {$channel == 7} {
    lappend windows 9
  }
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set member [string match "g_chan\\\[$channel\\\].*" $name]
    foreach window $windows {
      set member [expr {$member || [string match "g_window\\\[$window\\\].*" $name]}]
    }
    if {$member} {
      $group addInst $inst
    }
  }
}
puts [format "channel slices: band of %.0f um under the SRAM for %.0f um2 of other cells, density %.1f%%" $band $others [expr {100 * $density}]]

# Pins go in rows on the upright tracks, a Metal2 and a Metal4 pin at each place
proc place_pin_row {ports y start pitch} {
  set index 0
  foreach port $ports {
    set x [expr {$start + ($index / 2) * $pitch}]
    set layer [lindex {Metal2 Metal4} [expr {$index % 2}]]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# South edge: the samples of channel i in the middle of slice i
set pitch 0.96
for {set channel 0} {$channel < 8} {incr channel} {
  set ports {}
  for {set bit 7} {$bit >= 0} {incr bit -1} {
    lappend ports "smp_data\[[expr {8 * $channel + $bit}]\]"
  }
  set middle [expr {$core_lx + ($channel + 0.5) * $slice_width}]
  place_pin_row $ports 0.0 [expr {$middle - [llength $ports] * $pitch / 4}] $pitch
}

# South edge: the valid and position bits that every channel reads, between slices 3 and 4
set shared {smp_valid}
for {set bit 9} {$bit >= 0} {incr bit -1} {
  lappend shared "smp_pos\[$bit\]"
}
set middle [expr {$core_lx + 4 * $slice_width}]
place_pin_row $shared 0.0 [expr {$middle - [llength $shared] * $pitch / 4}] $pitch

# North-west strip: what goes to the west end first, then the known-bit stream and the clock nearest the middle
set names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set north {}
foreach pattern {scan_mode scan_en scan_in* scan_out* rst_n cfg_* reg_req reg_addr* reg_ack reg_rdata*
                 rec_ready rec_valid rec_data* lost* idle trk_acq* trk_unver* flush kb_adv kb_bit* kb_qual* clk} {
  foreach port [lsearch -all -inline -glob $names $pattern] {
    if {$port ni $north} {
      lappend north $port
    }
  }
}

# The strip is spread evenly, at one track pitch or more
set track 0.48
set first [expr {$core_lx + 1.0}]
set room [expr {$strip_ux - 1.0 - $first}]
set places [expr {([llength $north] + 1) / 2}]
set north_pitch [expr {max(1, floor($room / $places / $track)) * $track}]
if {$places * $track > $room} {
  error [format "%d pins need %.1f um of the north-west strip, which has %.1f um" \
    [llength $north] [expr {$places * $track}] $room]
}
place_pin_row $north $die_uy $first $north_pitch

# Every port has its place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the floorplan"
  }
}
