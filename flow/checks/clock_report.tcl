# Clock report of the routed top through the hierarchy, for one mode and corner: insertion delay and skew
# of each regional clock and the gated share (func at the slow corner), the timing of the gate enables, and
# the slew at every pin of the tree wherever the constraints limit it.
if {[catch {
set checks_folder [file dirname [info script]]
source [file join $checks_folder load_levels.tcl]

# Limits of the specification
set window {4.4 5.0}
set skew_limit {clk_core 0.6 clk_ring 0.8}
set gated_share 0.90
set gate_cells {sg13g2_slgcp_* sg13g2_lgcp_*}

proc is_gate {cell} {
  foreach pattern $::gate_cells {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

# Source of a clock pin through buffers, inverters and clock gates, across the hierarchy: the clock port,
# the gate on the way (if any) and the driver pins from the port on. Drivers are remembered, and every
# leaf pin on their nets is kept as a pin of the tree.
array set traced {}
array set tree_pins {}
proc pin_named {instance name} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}
proc trace {pin} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return [list "no net at [get_full_name $pin]" "" {}]
  }
  set drivers [sta::net_driver_pins $net]
  if {[llength $drivers] != 1} {
    return [list "[llength $drivers] drivers on the net of [get_full_name $pin]" "" {}]
  }
  set driver [lindex $drivers 0]
  set name [get_full_name $driver]
  if {[info exists ::traced($name)]} {
    return $::traced($name)
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set connected [$pins next]
    if {[$connected is_leaf] || [$connected is_top_level_port]} {
      set ::tree_pins([get_full_name $connected]) $connected
    }
  }
  $pins finish

  if {[$driver is_top_level_port]} {
    set result [list $name "" {}]
  } else {
    set instance [$driver instance]
    set cell [get_property $instance ref_name]
    set inputs [get_pins -quiet -of_objects $instance -filter "direction==input"]
    if {[is_gate $cell]} {
      lassign [trace [pin_named $instance CLK]] root gate chain
      if {$gate ne ""} {
        set root "two gates in series ($gate, [get_full_name $instance])"
      }
      set result [list $root [get_full_name $instance] [concat $chain [list $driver]]]
    } elseif {[llength $inputs] == 1} {
      lassign [trace [lindex $inputs 0]] root gate chain
      set result [list $root $gate [concat $chain [list $driver]]]
    } else {
      set result [list "a $cell at $name" "" {}]
    }
  }
  set ::traced($name) $result
  return $result
}

# Region of a sink from its gate: G0 to G3 feed the partitions, GH the history memory
proc region_of {root gate} {
  if {$root eq "clk_ring"} {
    return [expr {$gate eq "" ? "clk_ring" : "gated clk_ring"}]
  }
  if {$root ne "clk_core"} {
    return ""
  }
  if {$gate eq ""} {
    return ungated
  }
  if {[regexp {u_gate_part(\d+)} $gate -> index]} {
    return G$index
  }
  if {[regexp {u_gate_hist} $gate]} {
    return GH
  }
  return "gate $gate"
}

# Sinks: every register clock pin and every clock pin of a memory that a clock reaches
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![is_gate [get_property [$pin instance] ref_name]]} {
    lappend sinks $pin
  }
}
set memory_pins {}
foreach instance [get_cells -hierarchical -quiet -filter "ref_name=~RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $instance -filter "direction==input"] {
    if {[get_property $pin is_clock] && [llength [get_property $pin clocks]]} {
      lappend memory_pins $pin
    }
  }
}
foreach pin $memory_pins {
  if {$pin ni $sinks} {
    lappend sinks $pin
  }
}
say "sinks [llength $sinks], of them memory clock pins [llength $memory_pins]"
if {![llength $sinks]} {
  give_up "no clock sinks found"
}

set sinks_of {}
set flops_of {}
foreach pin $sinks {
  lassign [trace $pin] root gate chain
  set region [region_of $root $gate]
  set name [get_full_name $pin]
  set memory [string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]
  if {$region eq ""} {
    fault "$name: clock from $root"
    continue
  }
  dict lappend sinks_of $region [list $pin $chain $memory]

  # Each partition hangs on its own gate, and each memory behind a gate
  regexp {^(u_part\d+)/} $name -> partition
  if {[regexp {^(u_part(\d+))/} $name -> partition index] && $region ne "G$index"} {
    fault "$name in $partition is clocked from $region"
  } elseif {[regexp {^G(\d+)$} $region -> index] && ![string match u_part$index/* $name]} {
    fault "$name outside u_part$index is clocked from $region"
  }
  if {$memory && $gate eq ""} {
    fault "memory clock pin $name is behind no gate"
  }
}
foreach region [dict keys $sinks_of] {
  if {$region ni {G0 G1 G2 G3 GH ungated clk_ring}} {
    fault "unexpected clock region '$region' with [llength [dict get $sinks_of $region]] sinks"
  }
}

# Gate enables: setup and hold against the propagated clock at each gate, with no exception on any path
set gates [get_cells -hierarchical -quiet -filter "ref_name=~sg13g2_*lgcp_*"]
if {[llength $gates] != 5} {
  fault "[llength $gates] clock gates, not 5"
}
set period [get_property [get_clocks clk_core] period]
foreach instance $gates {
  set enable [pin_named $instance GATE]
  set name [get_full_name $enable]
  foreach {check path_delay edge_gap} [list setup max $period hold min 0.0] {
    set text [output_of report_checks -to $enable -path_delay $path_delay \
      -format full_clock_expanded -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint \
      -digits 3]
    set worst ""
    set paths 0
    set problems {}
    foreach block [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
      incr paths
      set edges [regexp -all -inline -line {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock (\S+) \((?:rise|fall) edge\)} $block]
      if {[llength $edges] != 6} {
        dict set problems "no launch and capture clock on a path" 1
        continue
      }
      lassign $edges - launch launch_clock - capture capture_clock
      if {$launch_clock ne "clk_core" || $capture_clock ne "clk_core"} {
        dict set problems "a path from $launch_clock to $capture_clock" 1
      }
      if {abs(($capture - $launch) - $edge_gap) > 0.002} {
        dict set problems "capture edge [format %.3f [expr {$capture - $launch}]] ns after launch, a multicycle exception" 1
      }
      if {[regexp -line {^\s*-?[\d.]+\s+-?[\d.]+\s+(max_delay|min_delay)} $block -> exception]} {
        dict set problems "$exception exception" 1
      }
      if {[string match *(ideal)* $block]} {
        dict set problems "ideal clock" 1
      }
      if {[regexp -line {^\s*(-?[\d.]+)\s+slack} $block -> slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    foreach problem [dict keys $problems] {
      fault "$name $check: $problem"
    }
    if {!$paths || $worst eq ""} {
      fault "$name $check: not timed"
      continue
    }
    set unconstrained [output_of report_checks -to $enable -path_delay $path_delay -unconstrained \
      -group_path_count 20 -format end]
    if {[string match -nocase *unconstrained* $unconstrained]} {
      fault "$name $check: an unconstrained path ends here"
    }
    say [format "gate enable %-40s %-5s %2d paths  worst slack %7.3f ns" $name $check $paths $worst]
    if {$worst < 0} {
      fault "$name $check slack $worst ns"
    }
  }
}

# Insertion delay and skew, at the slow corner in the functional mode
proc credit {entries} {
  set common [lindex $entries 0 1]
  foreach entry $entries {
    set chain [lindex $entry 1]
    set length 0
    while {$length < [llength $common] && $length < [llength $chain]
           && [lindex $common $length] eq [lindex $chain $length]} {
      incr length
    }
    set common [lrange $common 0 [expr {$length - 1}]]
  }
  if {![llength $common]} {
    return {0.0 "the port"}
  }
  set pin [lindex $common end]
  list [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}] [get_full_name $pin]
}

proc spread {entries} {
  set late {}
  set early {}
  foreach entry $entries {
    set pin [lindex $entry 0]
    lappend late [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    lappend early [list [get_property $pin arrival_min_rise] [get_full_name $pin]]
  }
  set late [lindex [lsort -real -index 0 -decreasing $late] 0]
  set early [lindex [lsort -real -index 0 $early] 0]
  lassign [credit $entries] shared at
  list $late $early $shared $at
}

# The clock ports' own arrival: the delay of the driving cell that the constraints give each clock port
# for its input slew. This session carries it at the loads of the port's net and not at the port, so a
# child session times the same layout with the port as an ideal source, and the difference at each load
# is the port's own arrival. The window counts from the port, with the port's net inside the block.
proc port_arrivals {} {
  set sdc [file rootname $::env(REPORT)].ports.sdc
  set input [open $::env(SDC)]
  set output [open $sdc w]
  foreach line [split [read $input] \n] {
    if {![regexp {^\s*set_driving_cell .*(clk_core|clk_ring)} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
  set child [file rootname $::env(REPORT)].ports.txt
  set parent_sdc $::env(SDC)
  set parent_report $::env(REPORT)
  set ::env(SDC) $sdc
  set ::env(REPORT) $child
  set failed [catch {exec [info nameofexecutable] -exit -no_splash \
    [file join $::checks_folder port_wire.tcl] >& [file rootname $child].log}]
  set ::env(SDC) $parent_sdc
  set ::env(REPORT) $parent_report
  if {$failed || ![file isfile $child]} {
    give_up "the session that times the clock ports as ideal sources failed ([file rootname $child].log)"
  }
  set file [open $child]
  set lines [split [read $file] \n]
  close $file
  if {[lindex [lsearch -all -inline -not $lines {}] end] ne "PASS"} {
    give_up "the session that times the clock ports as ideal sources did not pass ($child)"
  }
  set arrivals {}
  foreach port {clk_core clk_ring} {
    set late {}
    set early {}
    foreach line $lines {
      if {[lindex $line 0] ne $port} {
        continue
      }
      lassign $line - name ideal_late ideal_early
      set pin [get_pins -quiet [list $name]]
      if {![llength $pin]} {
        give_up "$name of the ideal-source session is no pin of this layout"
      }
      lappend late [expr {[get_property $pin arrival_max_rise] - $ideal_late}]
      lappend early [expr {[get_property $pin arrival_min_rise] - $ideal_early}]
    }
    if {![llength $late]} {
      give_up "the ideal-source session gives no load of $port"
    }
    # The least late and the most early figure, so that neither end of the window gains by the choice
    dict set arrivals $port [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$early]]
  }
  return $arrivals
}

if {$mode eq "func" && $corner eq "slow"} {
  # Sinks' arrivals count from the clock edge and carry the port's own arrival, which the window leaves
  # out. The skew needs no such step, since the port is common to every sink.
  set from_port [port_arrivals]
  foreach port {clk_core clk_ring} {
    say [format "%s port arrival late %.3f ns, early %.3f ns" $port {*}[dict get $from_port $port]]
  }
  say "insertion delay from the clock port, skew from the clock edge"
  say [format "%-9s %6s %5s %9s %9s %9s %7s" region sinks srams "early min" "late max" "skew" "credit"]
  set domain {clk_core {} clk_ring {}}
  foreach region {G0 G1 G2 G3 GH ungated clk_ring} {
    if {![dict exists $sinks_of $region]} {
      fault "region $region has no sinks"
      continue
    }
    set entries [dict get $sinks_of $region]
    set memories 0
    foreach entry $entries {
      incr memories [lindex $entry 2]
    }
    dict lappend domain [expr {$region eq "clk_ring" ? "clk_ring" : "clk_core"}] {*}$entries
    lassign [spread $entries] late early shared at
    set skew [expr {[lindex $late 0] - [lindex $early 0] - $shared}]
    lassign [dict get $from_port [expr {$region eq "clk_ring" ? "clk_ring" : "clk_core"}]] port_late port_early
    set insertion_early [expr {[lindex $early 0] - $port_early}]
    set insertion_late [expr {[lindex $late 0] - $port_late}]
    say [format "%-9s %6d %5d %9.3f %9.3f %9.3f %7.3f" $region [llength $entries] $memories \
      $insertion_early $insertion_late $skew $shared]
    if {$insertion_early < [lindex $window 0]} {
      fault "$region: early insertion delay [format %.3f $insertion_early] ns from the port at [lindex $early 1], under [lindex $window 0] ns"
    }
    if {$insertion_late > [lindex $window 1]} {
      fault "$region: late insertion delay [format %.3f $insertion_late] ns from the port at [lindex $late 1], over [lindex $window 1] ns"
    }
  }

  # The late and early arrivals must differ by the 5% derates, or the window is judged without OCV
  set deepest [lindex [lsort -real -index 0 -decreasing [lmap entry $sinks {
    list [get_property $entry arrival_max_rise] $entry}]] 0 1]
  set ratio [expr {[get_property $deepest arrival_max_rise] / [get_property $deepest arrival_min_rise]}]
  say [format "late over early at %s: %.4f, 1.05 / 0.95 = %.4f" [get_full_name $deepest] $ratio [expr {1.05 / 0.95}]]
  if {abs($ratio - 1.05 / 0.95) > 0.005} {
    fault "arrivals do not carry the 5% derates"
  }

  # Skew across each whole domain, with credit only for the trunk that all its sinks share
  dict for {clock entries} $domain {
    if {![llength $entries]} {
      continue
    }
    lassign [spread $entries] late early shared at
    set skew [expr {[lindex $late 0] - [lindex $early 0] - $shared}]
    set limit [dict get $skew_limit $clock]
    say [format "%s skew %.3f ns (late %.3f at %s, early %.3f at %s, shared trunk to %s credits %.3f), limit %.1f" \
      $clock $skew [lindex $late 0] [lindex $late 1] [lindex $early 0] [lindex $early 1] $at $shared $limit]
    if {$skew > $limit} {
      fault "$clock skew [format %.3f $skew] ns over $limit ns"
    }
  }

  # Gated share of the clk_core flops, memories aside
  set flops 0
  set gated 0
  foreach region {G0 G1 G2 G3 GH ungated} {
    if {[dict exists $sinks_of $region]} {
      foreach entry [dict get $sinks_of $region] {
        if {![lindex $entry 2]} {
          incr flops
          incr gated [expr {$region ne "ungated"}]
        }
      }
    }
  }
  if {!$flops} {
    fault "no clk_core flops"
  } else {
    set share [expr {double($gated) / $flops}]
    say [format "gated clk_core flops %d of %d (%.1f%%), limit %.0f%%" $gated $flops [expr {100 * $share}] \
      [expr {100 * $gated_share}]]
    if {$share < $gated_share} {
      fault [format "gated share %.1f%% under %.0f%%" [expr {100 * $share}] [expr {100 * $gated_share}]]
    }
  }
  say "memory clock pins behind a gate: [llength $memory_pins] expected 20"
  if {[llength $memory_pins] != 20} {
    fault "[llength $memory_pins] memory clock pins carry a clock, not the 20 of 8 history and 4 log memories"
  }
}

# Slew at every pin of the tree, where the constraints limit the clock path
if {![llength $clock_slew_limits]} {
  say "no set_max_transition -clock_path in $::env(SDC)"
} else {
  set limit_of {}
  foreach entry $clock_slew_limits {
    lassign $entry value objects
    foreach clock [get_clocks $objects] {
      set name [get_full_name $clock]
      if {![dict exists $limit_of $name] || $value < [dict get $limit_of $name]} {
        dict set limit_of $name $value
      }
    }
  }
  set over 0
  set checked 0
  set worst {}
  foreach name [array names tree_pins] {
    set pin $tree_pins($name)
    set limit ""
    foreach clock [get_property $pin clocks] {
      set clock [get_full_name $clock]
      if {[dict exists $limit_of $clock] && ($limit eq "" || [dict get $limit_of $clock] < $limit)} {
        set limit [dict get $limit_of $clock]
      }
    }
    if {$limit eq ""} {
      continue
    }
    incr checked
    set slew [get_property $pin slew_max]
    lappend worst [list [expr {$slew - $limit}] $slew $limit $name]
    if {$slew > $limit} {
      incr over
    }
  }
  set worst [lsort -real -index 0 -decreasing $worst]
  say "clock slew limits: $limit_of; $checked tree pins checked, $over over"
  foreach entry [lrange $worst 0 4] {
    lassign $entry - slew limit name
    say [format "  %-60s slew %.3f ns limit %.3f ns" $name $slew $limit]
  }
  if {!$checked} {
    fault "a clock slew limit is set, but no tree pin carries it"
  }
  if {$over} {
    fault "$over clock tree pins over their slew limit"
  }
}
finish
} error]} {
  if {$error ne ""} {
    catch {give_up "the check stopped: $error"}
    puts "the check stopped: $error"
    exit 1
  }
}
