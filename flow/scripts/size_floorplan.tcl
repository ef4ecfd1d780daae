# Utilization that the synthesized areas (cell_area.tcl) give in the fixed outlines of both levels. Run by
# tclsh with PART_AREA, TOP_AREA and SUMMARY; it fails where a level's cells no longer fit its outline.
proc read_figures {path} {
  set file [open $path]
  set figures [read $file]
  close $file
  return $figures
}
proc outline {level} {
  set settings [read_figures [file join [file dirname [info script]] .. $level config.mk]]
  if {![regexp -line {^export DIE_AREA = 0 0 ([\d.]+) ([\d.]+)$} $settings -> width height]
      || ![regexp -line {^export CORE_AREA = ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$} $settings -> x0 y0 x1 y1]} {
    error "flow/$level/config.mk gives no DIE_AREA and CORE_AREA"
  }
  list $width $height [expr {$x1 - $x0}] [expr {$y1 - $y0}]
}
set part [read_figures $::env(PART_AREA)]
set top [read_figures $::env(TOP_AREA)]
set halo 5.0

# Partition: the log SRAM with its halo on the west edge
lassign [dict get $part sizes RM_IHPSG13_1P_256x64_c2_bm_bist] log_width log_height
lassign [outline rwv_part] part_width part_height part_core_width part_core_height
set log_footprint [expr {($log_width + $halo) * $log_height}]
set part_free [expr {$part_core_width * $part_core_height - $log_footprint}]
set part_utilization [expr {100.0 * [dict get $part area] / $part_free}]

# Top: four partitions and eight history SRAMs with halos on their three edges without pins
lassign [dict get $top sizes RM_IHPSG13_2P_512x32_c2_bm_bist] bank_width bank_height
lassign [outline rwv_top] die_width die_height core_width core_height
set bank_footprint [expr {($bank_width + 2 * $halo) * ($bank_height + $halo)}]
set top_free [expr {$core_width * $core_height - 4 * $part_width * $part_height - 8 * $bank_footprint}]
set top_utilization [expr {100.0 * [dict get $top area] / $top_free}]

set file [open $::env(SUMMARY) w]
puts $file [format "rwv_part: %d cells, %d flops, %.0f um2 after scan; fixed outline %.2f x %.2f um, utilization %.1f%%" \
  [dict get $part cells] [dict get $part flops] [dict get $part area] $part_width $part_height $part_utilization]
puts $file [format "rwv_top: %d cells, %d flops, %.0f um2 after scan; fixed die %.2f x %.2f um (%.2f:1), utilization %.1f%%" \
  [dict get $top cells] [dict get $top flops] [dict get $top area] $die_width $die_height \
  [expr {$die_width / $die_height}] $top_utilization]
close $file

# The specification's targets of 54% and 52% are upper bounds. This figure counts every synthesized
# buffer, which the floorplan partly takes out, so it reads a little over the floorplan check's.
set faults {}
if {$part_utilization > 54.0} {
  lappend faults [format "rwv_part: %.1f%% in its fixed outline, over 54%%" $part_utilization]
}
if {$top_utilization > 52.0} {
  lappend faults [format "rwv_top: %.1f%% in its fixed die, over 52%%" $top_utilization]
}
if {[llength $faults]} {
  error [join $faults \n]
}
