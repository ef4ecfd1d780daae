# Timing at one level's ports at the slow corner, from its Liberty view (SIDE view) or its routed layout
# (SIDE layout), for check_liberty.tcl. Each figure counts from the clock port's own edge, as a view's arcs
# do. Reads LEVEL, SIDE, CONSTRAINTS, NETLIST, VIEW or LIBERTY and SPEF (and for the top PART_NETLIST and
# PART_SPEF), and OUTPUT.
set lines {}
proc give_up {text} {
  set file [open $::env(OUTPUT) w]
  puts $file [join [concat $::lines [list "stopped: $text"]] \n]
  close $file
  puts "port_timing: $text"
  exit 1
}
proc read_text {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

if {[catch {
set level $::env(LEVEL)
set side $::env(SIDE)
set needed {CONSTRAINTS NETLIST}
if {$side eq "view"} {
  lappend needed VIEW
} elseif {$side eq "layout"} {
  lappend needed SPEF
  if {$level eq "rwv_top"} {
    lappend needed PART_NETLIST PART_SPEF
  }
} else {
  give_up "unknown side '$side'"
}
foreach name $needed {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    give_up "$name is missing: '[expr {[info exists ::env($name)] ? $::env($name) : {}}]'"
  }
}
lappend lines "level $level" "side $side"

# Ports of the level, from its netlist's declarations
set ports {}
foreach line [split [read_text $::env(NETLIST)] \n] {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*(wire|sg13g2_|RM_|rwv_)} $line]} {
    break
  }
}
if {![llength $ports]} {
  give_up "no ports declared in $::env(NETLIST)"
}

# The view stands alone in a wrapper with the same ports; the layout is the routed netlist, and at the top
# the partition's netlist under each copy
if {$side eq "view"} {
  read_liberty $::env(VIEW)
  set wrapper [file rootname $::env(OUTPUT)].wrapper.v
  set file [open $wrapper w]
  puts $file "module ${level}_view ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $file "  $direction $range $name;"
  }
  puts $file "  $level u_view ([join [lmap port $ports {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${level}_view
} else {
  foreach library $::env(LIBERTY) {
    read_liberty $library
  }
  if {$level eq "rwv_top"} {
    read_verilog $::env(PART_NETLIST)
  }
  read_verilog $::env(NETLIST)
  link_design -hier $level
  read_spef $::env(SPEF)
  set partitions [get_cells -quiet -filter "ref_name == rwv_part"]
  if {$level eq "rwv_top" && [llength $partitions] != 4} {
    give_up "the top holds [llength $partitions] partitions, not 4"
  }
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(PART_SPEF)
  }

  # Every driver with a load must be annotated, or the parasitics belong to another layout
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set unannotated 0
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [list $name]]
    if {![llength $pin]} {
      set pin [get_ports -quiet [list $name]]
    } elseif {[string match sg13g2_tie* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr unannotated
    }
  }
  if {$unannotated} {
    give_up "$unannotated loaded drivers have no parasitics"
  }
}

# The committed constraints without set_driving_cell, as the views were written. Port delays are noted
# with their clock, and count from the clock port's edge, since the views' arcs do.
set kept {}
foreach line [split [read_text $::env(CONSTRAINTS)] \n] {
  if {![regexp {^\s*set_driving_cell } $line]} {
    lappend kept $line
  }
}
set copy [file rootname $::env(OUTPUT)].sdc
set file [open $copy w]
puts $file [join $kept \n]
close $file
set port_clock {}
foreach command {set_input_delay set_output_delay} {
  rename $command constraint_$command
  proc $command {args} [string map [list @ $command] {
    set clock [lindex $args [expr {[lsearch $args -clock] + 1}]]
    foreach port [lindex $args end] {
      dict set ::port_clock [get_full_name $port] [list @ [get_full_name [get_clocks $clock]]]
    }
    uplevel 1 [list constraint_@ {*}$args]
  }]
}
read_sdc $copy
foreach command {set_input_delay set_output_delay} {
  rename $command {}
  rename constraint_$command $command
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

if {![dict size $port_clock]} {
  give_up "the constraints set no port delay"
}

# Each port at zero delay from its clock: an input's setup time is the period less its slack, its hold
# time the negative of its hold slack; an output's delays are its arrivals
proc worst {paths property extreme} {
  set found ""
  foreach path $paths {
    set value [get_property $path $property]
    if {$found eq "" || ($extreme eq "max" ? $value > $found : $value < $found)} {
      set found $value
    }
  }
  return $found
}
proc figure {found value} {
  if {$found eq ""} {
    return untimed
  }
  return [format %.4f [expr $value]]
}
dict for {name entry} $port_clock {
  lassign $entry command clock
  if {$command eq "set_input_delay"} {
    set_input_delay 0.0 -clock $clock [get_ports $name]
  } else {
    set_output_delay 0.0 -clock $clock [get_ports $name]
  }
}
dict for {name entry} $port_clock {
  lassign $entry command clock
  set port [get_ports $name]
  if {$command eq "set_input_delay"} {
    set period [get_property [get_clocks $clock] period]
    set setup [worst [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] slack min]
    set hold [worst [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1] slack min]
    lappend lines [join [list $name $clock setup [figure $setup "$period - ($setup)"]] \t]
    lappend lines [join [list $name $clock hold [figure $hold "-($hold)"]] \t]
  } else {
    set late [worst [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1] arrival max]
    set early [worst [find_timing_paths -to $port -path_delay min -group_path_count 1 -endpoint_path_count 1] arrival min]
    lappend lines [join [list $name $clock latest [figure $late $late]] \t]
    lappend lines [join [list $name $clock earliest [figure $early $early]] \t]
  }
}
foreach port [get_ports *] {
  if {![dict exists $port_clock [get_full_name $port]]} {
    lappend lines "without delay\t[get_full_name $port]"
  }
}
lappend lines "ports [dict size $port_clock]" "done"
set file [open $::env(OUTPUT) w]
puts $file [join $lines \n]
close $file
file delete $copy
} error]} {
  give_up $error
}
