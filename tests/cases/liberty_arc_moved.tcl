# A copy of a Liberty view with every value of one pin's arc of one timing type moved by SHIFT ns:
# tclsh liberty_arc_moved.tcl VIEW COPY PIN TIMING_TYPE SHIFT
lassign $argv source copy pin timing_type shift

set file [open $source]
set lines [split [read $file] \n]
close $file

# Brace depth of the pin's group and of the timing group being moved
set depth 0
set pin_depth -1
set group_depth -1
set moving 0
set moved 0
set output {}
foreach line $lines {
  if {$pin_depth < 0 && [regexp "^\\s*pin\\(\"[string map {[ \\[ ] \\]} $pin]\"\\)" $line]} {
    set pin_depth $depth
  }
  if {$pin_depth >= 0 && [regexp {^\s*timing\(\)} $line]} {
    set group_depth $depth
  }
  if {$group_depth >= 0 && [regexp "timing_type : $timing_type;" $line]} {
    set moving 1
  }
  if {$moving && [regexp {values\(|^\s*"} $line]} {
    set line [regsub -all {(-?\d+\.\d+(?:e-?\d+)?)} $line {[format %.5f [expr {\1 + $shift}]]}]
    set line [subst -nobackslashes -novariables $line]
    incr moved
  }
  lappend output $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$group_depth >= 0 && $depth <= $group_depth} {
    set group_depth -1
    set moving 0
  }
  if {$pin_depth >= 0 && $depth <= $pin_depth} {
    set pin_depth -1
  }
}
if {!$moved} {
  puts stderr "liberty_arc_moved: no $timing_type arc of pin $pin in $source"
  exit 1
}

set file [open $copy w]
puts -nonewline $file [join $output \n]
close $file
puts "moved $moved lines of the $timing_type arc of $pin by $shift ns"
