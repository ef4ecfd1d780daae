# Outlines of both levels from their synthesized areas (cell_area.tcl): the partition at 54% and the top at 52%
# utilization at the start, with the partition's width chosen for a die of about 2.5:1. Run by tclsh with
# PART_AREA, TOP_AREA, PART_FLOORPLAN, TOP_FLOORPLAN and SUMMARY.
proc read_figures {path} {
  set file [open $path]
  set figures [read $file]
  close $file
  return $figures
}
set part [read_figures $::env(PART_AREA)]
set top [read_figures $::env(TOP_AREA)]

# Grid of the rows
set site 0.48
set row 3.78
proc on_grid {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# Partition: log SRAM at the north-east corner of the core with a halo on its west edge, and a strip
# west of it for about 200 pins, two to a track
lassign [dict get $part sizes RM_IHPSG13_1P_256x64_c2_bm_bist] log_width log_height
set part_margin_x [expr {10 * $site}]
set part_margin_y $row
set halo 5.0
set log_footprint [expr {($log_width + $halo) * $log_height}]
set part_free [expr {[dict get $part area] / 0.54}]
set strip_least 60.0
set part_least [on_grid [expr {$log_width + $halo + $strip_least + 2 * $part_margin_x}] $site]

# Top, from south to north: the rd_port strip, the partition row with 30 um channels, the horizontal
# channel, then in each column the lower bank in MX, the middle channel and the upper bank in R0.
# The banks have halos on their three edges without pins.
lassign [dict get $top sizes RM_IHPSG13_2P_512x32_c2_bm_bist] bank_width bank_height
set top_margin_x [expr {21 * $site}]
set top_margin_y [expr {3 * $row}]
set strip [expr {4 * $row}]
set between 30.0
set middle 40.0
set channel_least 100.0
set bank_footprint [expr {($bank_width + 2 * $halo) * ($bank_height + $halo)}]
set column [expr {2 * ($bank_height + $halo) + $middle}]
set top_free [expr {[dict get $top area] / 0.52}]

set best {}
for {set width $part_least} {$width <= 1600.0} {set width [expr {$width + 10 * $site}]} {
  set part_core_width [expr {$width - 2 * $part_margin_x}]
  set part_core_height [on_grid [expr {($part_free + $log_footprint) / $part_core_width}] $row]
  set height [expr {$part_core_height + 2 * $part_margin_y}]
  set core_width [on_grid [expr {4 * $width + 3 * $between}] $site]
  set needed [expr {$top_free + 4 * $width * $height + 8 * $bank_footprint}]
  set core_height [on_grid [expr {max($needed / $core_width, $strip + $height + $channel_least + $column)}] $row]
  set channel [expr {$core_height - $strip - $height - $column}]
  set taken [expr {4 * $width * $height + 8 * $bank_footprint}]
  set utilization [expr {[dict get $top area] / ($core_width * $core_height - $taken)}]
  set aspect [expr {($core_width + 2 * $top_margin_x) / ($core_height + 2 * $top_margin_y)}]
  set score [expr {abs($aspect - 2.5) + 10 * abs($utilization - 0.52)}]
  if {![llength $best] || $score < [dict get $best score]} {
    set best [dict create score $score width $width height $height part_core_height $part_core_height \
      core_width $core_width core_height $core_height channel $channel utilization $utilization aspect $aspect]
  }
}
dict with best {}

set part_utilization [expr {[dict get $part area] / (($width - 2 * $part_margin_x) * $part_core_height - $log_footprint)}]
set file [open $::env(PART_FLOORPLAN) w]
puts $file [format "export DIE_AREA = 0 0 %.2f %.2f" $width $height]
puts $file [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $part_margin_x $part_margin_y \
  [expr {$width - $part_margin_x}] [expr {$height - $part_margin_y}]]
close $file

set die_width [expr {$core_width + 2 * $top_margin_x}]
set die_height [expr {$core_height + 2 * $top_margin_y}]
set file [open $::env(TOP_FLOORPLAN) w]
puts $file [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $file [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $top_margin_x $top_margin_y \
  [expr {$die_width - $top_margin_x}] [expr {$die_height - $top_margin_y}]]
puts $file [format "export PARTITION_WIDTH = %.2f" $width]
puts $file [format "export PARTITION_HEIGHT = %.2f" $height]
close $file

set file [open $::env(SUMMARY) w]
puts $file [format "rwv_part: %d cells, %d flops, %.0f um2 after scan; outline %.2f x %.2f um, utilization %.1f%%" \
  [dict get $part cells] [dict get $part flops] [dict get $part area] $width $height [expr {100 * $part_utilization}]]
puts $file [format "rwv_top: %d cells, %d flops, %.0f um2 after scan; die %.2f x %.2f um (%.2f:1), utilization %.1f%%" \
  [dict get $top cells] [dict get $top flops] [dict get $top area] $die_width $die_height $aspect [expr {100 * $utilization}]]
puts $file [format "column stack: rd_port strip %.1f, partitions %.1f, horizontal channel %.1f, banks and middle channel %.1f um" \
  $strip $height $channel $column]
puts $file [format "gap beside each bank column: %.1f um" [expr {$width - $bank_width - 2 * $halo}]]
close $file
