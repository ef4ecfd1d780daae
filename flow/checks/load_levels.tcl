# Both levels as one design at one corner: the top's netlist linked with the partition's, each copy of the
# partition annotated with the partition's parasitics, and one mode's constraints with propagated clocks.
# Reads CORNER (slow or fast), MODE, SDC, TOP_NETLIST, TOP_SPEF, PART_NETLIST, PART_SPEF and REPORT.
set report_lines {}
set faults {}
proc say {text} {
  lappend ::report_lines $text
}
proc fault {text} {
  lappend ::faults $text
  lappend ::report_lines "fault: $text"
}

# The report ends in PASS or FAIL, and so does the session
proc finish {} {
  set verdict [expr {[llength $::faults] ? "FAIL" : "PASS"}]
  set file [open $::env(REPORT) w]
  puts $file [join [concat $::report_lines [list $verdict]] \n]
  close $file
  puts [join [concat $::report_lines [list $verdict]] \n]
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# What a report command prints
proc output_of {args} {
  with_output_to_variable text $args
  return $text
}

# A check that cannot run fails
proc give_up {text} {
  fault $text
  finish
}

set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {slow fast}} {
  give_up "unknown corner '$corner'"
}
foreach name {SDC TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    give_up "$name is missing: '[expr {[info exists ::env($name)] ? $::env($name) : {}}]'"
  }
}
say "mode $mode, corner $corner"
say "top: $::env(TOP_NETLIST) with $::env(TOP_SPEF)"
say "partition: $::env(PART_NETLIST) with $::env(PART_SPEF)"

# Views of the cells and memories at this corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set cells [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories {
  read_lef $sram/lef/$memory.lef
}
read_liberty $platform/lib/$cells.lib
foreach memory $memories {
  read_liberty $sram/lib/${memory}_$memory_corner.lib
}

# The top links the partition's own netlist in place of its abstract, and keeps the hierarchy so that
# each copy takes the partition's parasitics under its own instance
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier rwv_top
set partitions {}
set file [open $::env(TOP_NETLIST)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*rwv_part\s+(\S+)\s*\(} $line -> instance]} {
    lappend partitions [string map {\\ {}} $instance]
  }
}
close $file
if {[llength $partitions] != 4} {
  give_up "the top holds [llength $partitions] partitions, not 4"
}

# Parasitics, each partition copy under its instance
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PART_SPEF)
}

# Every driver with a load must be annotated, or the parasitics belong to another layout. Tie cells
# are left out, since their nets hold a constant that no path times.
set unannotated {}
foreach line [split [output_of report_parasitic_annotation -report_unannotated] \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet [list $name]]
    if {[llength $pin] && [string match sg13g2_tie* [get_property [$pin instance] ref_name]]} {
      continue
    }
    if {![llength $pin]} {
      set pin [get_ports -quiet [list $name]]
    }
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend unannotated $name
    }
  }
}
if {[llength $unannotated]} {
  give_up "[llength $unannotated] loaded drivers have no parasitics, such as [lrange $unannotated 0 4]"
}

# The mode's constraints as the routed tree sees them. Limits on clock-path slew are kept, so that
# the clock checks can measure every pin of the tree against them.
set clock_slew_limits {}
rename set_max_transition constraint_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -glob $args -*]
    lappend ::clock_slew_limits [list [lindex $words 0] [lindex $words 1]]
  }
  uplevel 1 [list constraint_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
rename set_max_transition {}
rename constraint_set_max_transition set_max_transition
