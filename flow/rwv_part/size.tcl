# Outline of rwv_part from its synthesized netlist, for 54% utilization at the start of placement
source [file dirname [info script]]/../scripts/scan_cells.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_verilog $::env(NETLIST)
link_design rwv_part

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard-cell area once the flops are swapped to their scan twins
set cell_area 0.0
set flops 0
set macro_master ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_master $master
    continue
  }
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
    incr flops
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Log SRAM footprint: it takes the north-east corner of the core, so only its west edge needs a halo
set halo 5.0
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set macro_area [expr {($macro_width + $halo) * $macro_height}]

# Fixed width, height for 54% of the free core area
set utilization 0.54
set site_width 0.48
set row_height 3.78
set die_width 857.28
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set core_width [expr {$die_width - 2 * $margin_x}]
set core_area [expr {$cell_area / $utilization + $macro_area}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set measured [expr {$cell_area / ($core_width * $core_height - $macro_area)}]

set report [open $::env(OUTPUT) w]
puts $report "# Made from [file tail $::env(NETLIST)]: [llength [$block getInsts]] cells, $flops flops"
puts $report [format "# standard cells after scan %.0f um2, log SRAM with halo %.0f um2, utilization %.4f" $cell_area $macro_area $measured]
puts $report [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $report [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
close $report
