# Views of the placed partition for the top: its timing model at one CORNER (a session of its own, so that
# no other corner's delays leak in) and, at the slow corner, the LEF abstract.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set cells [dict get {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set memory [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/$cells.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$memory.lib
read_db $::env(DATABASE)

# The committed constraints, without the clock port's driver, which the model would count into every arc
set file [open $::env(CONSTRAINTS)]
set constraints [read $file]
close $file
set kept {}
foreach line [split $constraints \n] {
  if {![regexp {^\s*set_driving_cell .*\[get_ports clk\]} $line]} {
    lappend kept $line
  }
}
set copy $::env(OUTPUT)/constraints_$corner.sdc
set file [open $copy w]
puts $file [join $kept \n]
close $file
read_sdc $copy

# The placed partition has no clock tree yet: its clock is ideal, with no source latency in the model
source $platform/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rwv_part_$corner $::env(OUTPUT)/rwv_part_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)/rwv_part.lef
}
