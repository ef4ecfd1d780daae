# Views of the routed partition for the top: its timing model at one CORNER, in a session of its own so
# that no other corner's delays leak in, and at the slow corner the LEF abstract. The constraints are the
# committed ones without set_driving_cell, which names the slow library and which the model would
# count into every arc.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set cells [dict get {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set memory [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/$cells.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$memory.lib
read_db $::env(DATABASE)

set file [open $::env(CONSTRAINTS)]
set constraints [read $file]
close $file
set kept {}
foreach line [split $constraints \n] {
  if {![regexp {^\s*set_driving_cell } $line]} {
    lappend kept $line
  }
}
set copy $::env(OUTPUT)/constraints_$corner.sdc
set file [open $copy w]
puts $file [join $kept \n]
close $file

# The tree is built, so the clock is propagated and its delay inside the partition goes into the model.
# The wires come from the extraction that sign-off makes (extract.tcl, SPEF): with the layout's own
# extraction the model's clock tree path read some 75 ps short of what the flat clock report found
# inside the partitions, and the top's tree was balanced to it.
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_timing_model -library_name rwv_part_$corner $::env(OUTPUT)/rwv_part_$corner.lib
report_clock_latency -digits 3

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)/rwv_part.lef
}
