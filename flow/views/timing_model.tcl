# Timing model of a routed level at one CORNER, in a session of its own so that no other corner's delays
# reach it. LIBERTY lists the views of the cells, memories and partitions at that corner.
read_liberty $::env(CELL_LIBERTY)
foreach view $::env(LIBERTY) {
  read_liberty $view
}
read_db $::env(DATABASE)

# Constraints without set_driving_cell, whose cell comes from the slow library and which the model would
# count into every arc
set file [open $::env(CONSTRAINTS)]
set constraints [read $file]
close $file
set kept {}
foreach line [split $constraints \n] {
  if {![regexp {^\s*set_driving_cell } $line]} {
    lappend kept $line
  }
}
set copy [file rootname $::env(OUTPUT)].sdc
set file [open $copy w]
puts $file [join $kept \n]
close $file

# Propagated clocks on the routed tree, and the wires as sign-off extracts them
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
report_parasitic_annotation -report_unannotated
write_timing_model -library_name [file rootname [file tail $::env(OUTPUT)]] $::env(OUTPUT)
report_clock_latency -digits 3
file delete $copy
