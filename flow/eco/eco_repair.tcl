# Repair of the functional ECO, in each MODE: as the top's own last repair (flow/rwv_top/eco_repair.tcl),
# with every dont_touch cell, which is every start cell, locked before the repair begins. Left placed,
# two start cells were pushed one site aside by the repair's own legalizing (run eco-8). Reads
# DATABASE, MODE, CONSTRAINTS, SPEF_SLOW, SPEF_FAST, PART_ABSTRACT, OUTPUT, REPORT, DRC_REPORT and
# FILL_CELLS.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner slow $::env(PART_ABSTRACT)/rwv_part_slow.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_liberty -corner fast $::env(PART_ABSTRACT)/rwv_part_fast.lib
read_db $::env(DATABASE)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source [file join [file dirname [info script]] .. scripts estimates.tcl]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

proc slack_line {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set line [format "%s %s: setup %.3f ns, hold %.3f ns, %d slew, %d load and %d fanout faults" $::env(MODE) $label \
    $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  puts $line
  return $line
}
set before [slack_line before]

# Nothing to repair: the database stays as it is
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && [sta::max_slew_violation_count] == 0
    && [sta::max_capacitance_violation_count] == 0 && [sta::max_fanout_violation_count] == 0} {
  set file [open $::env(REPORT) w]
  puts $file $before
  puts $file "$::env(MODE) clean"
  close $file
  write_db $::env(OUTPUT)
  write_def [file rootname $::env(OUTPUT)].def
  write_verilog [file rootname $::env(OUTPUT)].v
  exit
}

# Repairs on the routed layout. New and resized cells are legalized with every other cell locked, and
# the router lays their nets again.
remove_fillers
global_route -start_incremental
set statuses {}
set masters {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}
# Sizes, buffers and swaps of like pins only, so that the logic stays that of the frozen netlist
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0.03 -sequence {size buffer unbuffer swap}
repair_timing -hold -hold_margin 0.03
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name] && [dict get $statuses $name] in {PLACED FIRM}
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement
global_route -end_incremental
detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 64 -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 64 -verbose 1
}
filler_placement $::env(FILL_CELLS)
check_placement
set after [slack_line "after, on estimates for the new nets"]

set file [open $::env(REPORT) w]
puts $file $before
puts $file $after
close $file
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v
