# Outlines from the synthesized areas (cell_area.tcl): the partition at 54% utilization at the start, for the
# width that its settings give, and the top at 52%. Run by tclsh. With PART_AREA and PART_FLOORPLAN it writes
# the partition's outline; with TOP_AREA, TOP_FLOORPLAN and SUMMARY also the top's, and the partition width
# that would make the die 2.5:1.
proc read_figures {path} {
  set file [open $path]
  set figures [read $file]
  close $file
  return $figures
}
set part [read_figures $::env(PART_AREA)]
set settings [read_figures [file join [file dirname [info script]] .. rwv_part config.mk]]
if {![regexp -line {^export PARTITION_WIDTH = ([\d.]+)} $settings -> part_width]} {
  error "flow/rwv_part/config.mk gives no PARTITION_WIDTH"
}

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

# Partition outline for a width
proc partition_for {width} {
  global part_margin_x part_margin_y part_free log_footprint row
  set part_core_width [expr {$width - 2 * $part_margin_x}]
  set part_core_height [on_grid [expr {($part_free + $log_footprint) / $part_core_width}] $row]
  list $part_core_height [expr {$part_core_height + 2 * $part_margin_y}]
}

lassign [partition_for $part_width] part_core_height part_height
set part_utilization [expr {[dict get $part area] / (($part_width - 2 * $part_margin_x) * $part_core_height - $log_footprint)}]
set file [open $::env(PART_FLOORPLAN) w]
puts $file [format "# %d cells, %d flops, %.0f um2 after scan, utilization %.1f%%" [dict get $part cells] \
  [dict get $part flops] [dict get $part area] [expr {100 * $part_utilization}]]
puts $file [format "export DIE_AREA = 0 0 %.2f %.2f" $part_width $part_height]
puts $file [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $part_margin_x $part_margin_y \
  [expr {$part_width - $part_margin_x}] [expr {$part_height - $part_margin_y}]]
close $file
if {![info exists ::env(TOP_AREA)]} {
  exit 0
}

# Top, from south to north: the rd_port strip, the partition row with 30 um channels, the horizontal
# channel, then in each column the lower bank in MX, the middle channel and the upper bank in R0.
# The banks have halos on their three edges without pins.
set top [read_figures $::env(TOP_AREA)]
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

# Top outline around four partitions of a width
proc top_for {top width} {
  global between top_free bank_footprint strip channel_least column site row top_margin_x top_margin_y
  lassign [partition_for $width] part_core_height height
  set core_width [on_grid [expr {4 * $width + 3 * $between}] $site]
  set needed [expr {$top_free + 4 * $width * $height + 8 * $bank_footprint}]
  set core_height [on_grid [expr {max($needed / $core_width, $strip + $height + $channel_least + $column)}] $row]
  set taken [expr {4 * $width * $height + 8 * $bank_footprint}]
  dict create core_width $core_width core_height $core_height height $height \
    channel [expr {$core_height - $strip - $height - $column}] \
    utilization [expr {[dict get $top area] / ($core_width * $core_height - $taken)}] \
    aspect [expr {($core_width + 2 * $top_margin_x) / ($core_height + 2 * $top_margin_y)}]
}

# The width that would give the die 2.5:1 with the top on target
set best_width $part_least
set best_score ""
for {set width $part_least} {$width <= 1600.0} {set width [expr {$width + 10 * $site}]} {
  set figures [top_for $top $width]
  set score [expr {abs([dict get $figures aspect] - 2.5)}]
  if {$best_score eq "" || $score < $best_score} {
    set best_width $width
    set best_score $score
  }
}
set figures [top_for $top $part_width]
dict with figures {}
set die_width [expr {$core_width + 2 * $top_margin_x}]
set die_height [expr {$core_height + 2 * $top_margin_y}]
set file [open $::env(TOP_FLOORPLAN) w]
puts $file [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $file [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $top_margin_x $top_margin_y \
  [expr {$die_width - $top_margin_x}] [expr {$die_height - $top_margin_y}]]
close $file

set file [open $::env(SUMMARY) w]
puts $file [format "rwv_part: %d cells, %d flops, %.0f um2 after scan; outline %.2f x %.2f um, utilization %.1f%%" \
  [dict get $part cells] [dict get $part flops] [dict get $part area] $part_width $part_height [expr {100 * $part_utilization}]]
puts $file [format "rwv_top: %d cells, %d flops, %.0f um2 after scan; die %.2f x %.2f um (%.2f:1), utilization %.1f%%" \
  [dict get $top cells] [dict get $top flops] [dict get $top area] $die_width $die_height $aspect [expr {100 * $utilization}]]
puts $file [format "column stack: rd_port strip %.1f, partitions %.1f, horizontal channel %.1f, banks and middle channel %.1f um" \
  $strip $height $channel $column]
puts $file [format "gap beside each bank column: %.1f um" [expr {$part_width - $bank_width - 2 * $halo}]]
puts $file [format "a partition width of %.2f um would give the die 2.5:1" $best_width]
if {$channel < $channel_least} {
  puts $file [format "the horizontal channel is %.1f um, less than the %.0f um its wires need" $channel $channel_least]
}
close $file
