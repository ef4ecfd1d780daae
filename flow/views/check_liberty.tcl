# Liberty views against their routed layouts, port by port, from the timing that port_timing.tcl wrote
# for each side: tclsh check_liberty.tcl REPORT LEVEL VIEW_TIMING LAYOUT_TIMING [LEVEL VIEW_TIMING LAYOUT_TIMING ...]
# An error in a view adds in full to the chip's hold check at that port, where the constraints keep only
# 50 ps of uncertainty, so a view may differ from its layout by at most 30 ps at any port.
set tolerance 0.030

set report_lines {}
set faults {}
proc say {text} {
  lappend ::report_lines $text
}
proc fault {text} {
  lappend ::faults $text
  lappend ::report_lines "fault: $text"
}

# One side's figures as {port check} -> {clock value}
proc read_timing {level side name} {
  if {![file isfile $name]} {
    fault "$level: the $side timing $name is missing"
    return {}
  }
  set file [open $name]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set figures {}
  set done 0
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^(level|side) (\S+)$} $line -> key value]} {
      if {$key eq "level" && $value ne $level || $key eq "side" && $value ne $side} {
        fault "$level: $name holds $key $value"
      }
    } elseif {[regexp {^(\S+)\t(\S+)\t(setup|hold|latest|earliest)\t(-?\d+\.\d+|untimed)$} $line -> port clock check value]} {
      dict set figures [list $port $check] [list $clock $value]
    } elseif {[regexp {^without delay\t(\S+)$} $line -> port]} {
      dict set figures [list $port none] {}
    } elseif {[regexp {^ports (\d+)$} $line]} {
    } elseif {$line eq "done"} {
      set done 1
    } elseif {[regexp {^stopped: (.*)$} $line -> reason]} {
      fault "$level: the $side timing stopped: $reason"
      return {}
    } else {
      fault "$level: $name line $number not understood: '$line'"
      return {}
    }
  }
  if {!$done} {
    fault "$level: $name ends before its last port"
    return {}
  }
  return $figures
}

set report [lindex $argv 0]
set levels [lrange $argv 1 end]
if {![llength $levels] || [llength $levels] % 3} {
  fault "give LEVEL VIEW_TIMING LAYOUT_TIMING for each level"
}
say "Liberty views at the slow corner against their routed layouts, tolerance [expr {round($tolerance * 1000)}] ps"
foreach {level view_timing layout_timing} $levels {
  set view [read_timing $level view $view_timing]
  set layout [read_timing $level layout $layout_timing]
  if {![dict size $view] || ![dict size $layout]} {
    continue
  }

  # Every port and check on both sides, timed on both or on neither
  say "$level: $view_timing against $layout_timing"
  set worst {}
  set untimed {}
  set without {}
  foreach key [lsort -unique [concat [dict keys $view] [dict keys $layout]]] {
    lassign $key port check
    if {![dict exists $view $key] || ![dict exists $layout $key]} {
      fault "$level: $port $check only in the [expr {[dict exists $view $key] ? {view} : {layout}}]"
      continue
    }
    if {$check eq "none"} {
      lappend without $port
      continue
    }
    lassign [dict get $view $key] view_clock view_value
    lassign [dict get $layout $key] layout_clock layout_value
    if {$view_clock ne $layout_clock} {
      fault "$level: $port $check on $view_clock in the view and on $layout_clock in the layout"
    } elseif {$view_value eq "untimed" && $layout_value eq "untimed"} {
      lappend untimed "$port $check"
    } elseif {$view_value eq "untimed" || $layout_value eq "untimed"} {
      fault "$level: $port $check is timed in the [expr {$view_value eq {untimed} ? {layout} : {view}}] only"
    } else {
      set difference [expr {$view_value - $layout_value}]
      if {![dict exists $worst $check] || abs($difference) > abs([lindex [dict get $worst $check] 0])} {
        dict set worst $check [list $difference $port $view_value $layout_value]
      }
      dict incr count $check
      if {abs($difference) > $tolerance} {
        fault [format "%s: %s %s, view %.3f ns, layout %.3f ns, off by %.0f ps" $level $port $check \
          $view_value $layout_value [expr {$difference * 1000}]]
      }
    }
  }

  # Worst difference of each check, the view's figure less the layout's
  foreach check {setup hold latest earliest} {
    if {![dict exists $worst $check]} {
      continue
    }
    lassign [dict get $worst $check] difference port view_value layout_value
    say [format "%s %-8s %3d ports, worst %+5.1f ps at %s (view %.3f ns, layout %.3f ns)" $level $check \
      [dict get $count $check] [expr {$difference * 1000}] $port $view_value $layout_value]
  }
  if {[llength $without]} {
    say "$level without a port delay, not compared: [join $without {, }]"
  }
  if {[llength $untimed]} {
    say "$level timed on neither side: [join $untimed {, }]"
  }
  unset -nocomplain count
}

set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set file [open $report w]
puts $file [join [concat $report_lines [list $verdict]] \n]
close $file
puts [join [concat $report_lines [list $verdict]] \n]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
