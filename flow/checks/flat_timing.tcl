# Flat timing across the hierarchy for one mode and corner: setup and hold from the routed netlists and
# parasitics of both levels, so that paths into, out of and inside each partition copy count together.
if {[catch {
source [file join [file dirname [info script]] load_levels.tcl]

# Every endpoint that the mode constrains, the partitions' included
set endpoints [sta::endpoint_count]
say "timed endpoints $endpoints"
if {!$endpoints} {
  give_up "no register is timed"
}
set unclocked [output_of check_setup -unconstrained_endpoints -no_clock]
if {[string trim $unclocked] ne ""} {
  say "check_setup:"
  foreach line [lrange [split [string trim $unclocked] \n] 0 9] {
    say "  $line"
  }
  fault "unconstrained endpoints or unclocked registers"
}

foreach {check path_delay} {setup max hold min} {
  set worst [worst_slack -$path_delay]
  set total [sta::total_negative_slack -$path_delay]
  set violating [sta::endpoint_violation_count $path_delay]
  if {$worst > 1e30 || $worst < -1e30} {
    give_up "$check: no path is timed"
  }
  say [format "%-5s worst slack %8.3f ns  total negative %10.3f ns  violating endpoints %d" $check $worst $total $violating]

  # Worst path of each group
  set text [output_of report_checks -path_delay $path_delay -format full -digits 3]
  foreach block [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    regexp {^\s*(\S+)} $block -> startpoint
    regexp -line {^Endpoint:\s*(\S+)} $block -> endpoint
    regexp -line {^Path Group:\s*(\S+)} $block -> group
    regexp -line {^\s*(-?[\d.]+)\s+slack} $block -> slack
    say [format "  %-12s %8.3f ns from %s to %s" $group $slack $startpoint $endpoint]
  }
  if {$worst < 0} {
    fault "$check: worst slack [format %.3f $worst] ns on $violating endpoints"
  }
}
finish
} error]} {
  catch {give_up "the check stopped: $error"}
  puts "the check stopped: $error"
  exit 1
}
