# Synthesis of one level, with the words that tools/tools.mk gives

set top ""
set out ""
set sdc ""
set threads 8
set effort medium
set blackboxes {}
set block_libs {}
set kept {}
set files {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -top { set top [lindex $argv [incr i]] }
    -out { set out [lindex $argv [incr i]] }
    -sdc { set sdc [lindex $argv [incr i]] }
    -threads { set threads [lindex $argv [incr i]] }
    -effort { set effort [lindex $argv [incr i]] }
    -blackbox { lappend blackboxes [lindex $argv [incr i]] }
    -lib { lappend block_libs [lindex $argv [incr i]] }
    -keep { lappend kept [lindex $argv [incr i]] }
    default { lappend files $word }
  }
}
if {$top eq "" || $out eq "" || $sdc eq "" || ![llength $files]} {
  error "synth.tcl needs -top, -out, -sdc and the source files"
}
file mkdir $out

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Slow corner, standard cells first because they set the units, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories {
  read_liberty $sram/lib/${memory}_slow_1p08V_125C.lib
}
foreach lib $block_libs {
  read_liberty $lib
}

# Wires from the technology LEF rather than the library's wire load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories {
  read_lef $sram/lef/$memory.lef
}

# Cells left to layout, and flip-flops that have no scan twin
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}

set_thread_count $threads

# Registers pair by name with the RTL, and a register that is constant or equal to another one stays
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $top]
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$files

# Kept modules give every cell of theirs a name under the module's instance, which the floorplan goes by
foreach module $kept {
  set_keep_hierarchy $module
}
read_sdc -read_dir /opt/signoff $sdc

# The stages guide the equivalence check
synthesize -effort $effort -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist -flat -paths $out/synth.v
