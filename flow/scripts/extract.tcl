# Parasitics of a routed layout as sign-off extracts them: OpenRCX with the kit's own pattern rules, one
# process corner, and the cut resistances of the technology LEF; then, for each corner, the wire
# capacitance of that corner's RC: the slow corner takes the maximum (12% over nominal), the fast one
# the minimum (12% under), and the typical one the nominal, as sign-off's timing reads them. The
# layout's own estimates follow the platform's rules, which read the top's clock trees up to 0.5 ns
# early. Reads LEFS (technology first), DEF, CORNERS (slow, typ, fast; default slow) and PREFIX: the
# file for a corner is PREFIX_CORNER.spef.
set scale {slow 1.12 typ 1 fast 0.88}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $::env(PREFIX)_nominal.spef
write_spef $nominal
set file [open $nominal]
set text [read $file]
close $file
if {![regexp -lineanchor {^\*C_UNIT 1 PF$} $text]} {
  error "extract: $nominal has no line '*C_UNIT 1 PF'"
}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
foreach corner $corners {
  if {![dict exists $scale $corner]} {
    error "extract: unknown corner $corner"
  }
  set file [open $::env(PREFIX)_$corner.spef w]
  puts -nonewline $file [regsub -lineanchor {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $scale $corner] PF"]
  close $file
}
file delete $nominal
