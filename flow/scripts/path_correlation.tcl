# One setup path of the partition, net by net, on the flow's global-route estimates or on sign-off's extraction
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(DATABASE)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source [file join [file dirname [info script]] estimates.tcl]

# Parasitics: sign-off's extraction where SPEF_SLOW is given, else the global-route estimates as the flow
# makes them, written out so that both sides are read from SPEF alike
if {[info exists ::env(SPEF_SLOW)]} {
  set source extraction
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
  set spef $::env(SPEF_SLOW)
} else {
  set source estimate
  estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_SPEF)
  set spef [file rootname $::env(ESTIMATE_SPEF)]_slow.spef
  if {![file exists $spef]} {
    error "path_correlation: the estimates of the slow corner were not written to $spef"
  }
}
set scene [sta::find_scene slow]

# A pin of a cell, or a port
proc terminal {name} {
  set port [get_ports -quiet $name]
  expr {[llength $port] ? $port : [get_pins $name]}
}

# The path: the worst to ENDPOINT, or exactly the pins that the other side's table gives
if {[info exists ::env(OTHER_TABLE)]} {
  set file [open $::env(OTHER_TABLE)]
  set other_rows [lmap line [split [string trim [read $file]] \n] {split $line \t}]
  close $file
  set other_source [lindex $other_rows 0 1]
  set wanted {}
  foreach row [lrange $other_rows 2 end] {
    if {[lindex $row 0] eq "stage"} {
      lappend wanted [lindex $row 4] [lindex $row 5]
    }
  }
  set arguments {}
  foreach pin [lrange $wanted 0 end-1] {
    lappend arguments -through [terminal $pin]
  }
  lappend arguments -to [terminal [lindex $wanted end]]
  set ends [find_timing_paths -path_delay max -scenes slow {*}$arguments]
} else {
  set ends [find_timing_paths -path_delay max -scenes slow -to [terminal $::env(ENDPOINT)]]
}
if {[llength $ends] == 0} {
  error "path_correlation: no setup path found on the $source"
}
set end [lindex $ends 0]
set points [get_property $end points]
set pins [lmap point $points {get_full_name [$point pin]}]
if {[info exists wanted] && $pins ne $wanted} {
  error "path_correlation: the $source's path runs through other pins than the $other_source's"
}
if {[llength $pins] % 2 != 0} {
  error "path_correlation: the path has no load pin after [lindex $pins end]"
}

# Lengths and layers of the global and the detailed routes
set nets {}
for {set i 0} {$i < [llength $points] - 1} {incr i 2} {
  lappend nets [get_full_name [get_nets -of_objects [terminal [lindex $pins $i]]]]
}
set lengths_file [file rootname $::env(OUTPUT)].lengths
report_wire_length -net $nets -global_route -detailed_route -verbose -file $lengths_file
set file [open $lengths_file]
set columns {}
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "tool"} {
    set columns $line
  } elseif {[regexp {^(grt|drt):} [lindex $line 0] -> kind]} {
    set layers {}
    foreach column [lrange $columns 5 end] value [lrange $line 5 end] {
      if {$value > 0} {
        lappend layers [string map {_wl {} Metal M TopMetal TM} $column] [format %.0f $value]
      }
    }
    dict set routes [lindex $line 1] $kind [list [lindex $line 2] $layers]
  }
}
close $file

# Wire capacitance, coupling and resistance of the path's nets in the slow corner's SPEF
proc unescape {name} {
  regsub -all {\\(.)} $name {\1}
}
proc read_spef_nets {spef nets} {
  set capacitance_scale 1.0
  set resistance_scale 1.0
  set names {}
  set result {}
  set current {}
  set part {}
  set section header
  set file [open $spef]
  while {[gets $file line] >= 0} {
    set first [lindex $line 0]
    switch -- $first {
      *C_UNIT {
        set capacitance_scale [expr {[lindex $line 1] * ([string toupper [lindex $line 2]] eq "FF" ? 1e-3 : 1.0)}]
      }
      *R_UNIT {
        set resistance_scale [expr {[lindex $line 1] * ([string toupper [lindex $line 2]] eq "KOHM" ? 1e3 : 1.0)}]
      }
      *NAME_MAP {
        set section names
      }
      *D_NET {
        set section body
        set name [dict get $names [lindex $line 1]]
        if {$name in $nets} {
          set current $name
          dict set result $name [dict create total [expr {[lindex $line 2] * $capacitance_scale}] coupling 0.0 \
            resistance 0.0 edges {}]
        }
      }
      *CAP - *RES - *CONN {
        set part $first
      }
      *END {
        set current {}
      }
      default {
        if {$section eq "names" && [string match {\**} $first] && [llength $line] == 2} {
          dict set names $first [unescape [lindex $line 1]]
        } elseif {$current ne "" && $part eq "*CAP" && [llength $line] == 4} {
          dict set result $current coupling [expr {[dict get $result $current coupling] \
            + [lindex $line 3] * $capacitance_scale}]
        } elseif {$current ne "" && $part eq "*RES"} {
          set ohms [expr {[lindex $line 3] * $resistance_scale}]
          dict set result $current resistance [expr {[dict get $result $current resistance] + $ohms}]
          dict with result $current {
            lappend edges [lindex $line 1] [lindex $line 2] $ohms
          }
        }
      }
    }
  }
  close $file
  return [list $names $result]
}

# A SPEF node of an instance pin, *index:pin, read back as instance/pin
proc node_name {names node} {
  if {[regexp {^(\*[0-9]+):(.+)$} $node -> index pin] && [dict exists $names $index]} {
    return "[dict get $names $index]/$pin"
  }
  if {[dict exists $names $node]} {
    return [dict get $names $node]
  }
  return $node
}

# Resistance from the driver to one load over the net's resistor graph (a tree, but a loop would do)
proc path_resistance {names edges from to} {
  set graph {}
  foreach {a b ohms} $edges {
    set a [node_name $names $a]
    set b [node_name $names $b]
    dict lappend graph $a $b $ohms
    dict lappend graph $b $a $ohms
  }
  if {![dict exists $graph $from] || ![dict exists $graph $to]} {
    return -1
  }
  set distance [dict create $from 0.0]
  set queue [list $from]
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach {next ohms} [dict get $graph $node] {
      set through [expr {[dict get $distance $node] + $ohms}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next] - 1e-9} {
        dict set distance $next $through
        lappend queue $next
      }
    }
  }
  if {![dict exists $distance $to]} {
    return -1
  }
  return [dict get $distance $to]
}

lassign [read_spef_nets $spef $nets] spef_names parasitics
foreach net $nets {
  if {![dict exists $parasitics $net]} {
    error "path_correlation: $spef has no parasitics for net $net"
  }
}

# Bounding box of a net's pins, in microns
proc pin_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::microns)}
}

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}
proc arrival {point} {
  expr {[$point arrival] * 1e9}
}

# The first stage counts from the launching register's clock pin, or from an input port's own arrival
set start [lindex $pins 0]
if {[llength [get_ports -quiet $start]]} {
  set launch_arrival [get_property [get_ports $start] arrival_max_[expr {[[lindex $points 0] edge] eq "^" ? "rise" : "fall"}]]
} else {
  foreach pin [get_pins -of_objects [get_cells -of_objects [get_pins $start]]] {
    if {[get_property $pin is_register_clock]} {
      set launch_arrival [get_property $pin arrival_max_rise]
    }
  }
}
if {![info exists launch_arrival]} {
  error "path_correlation: the path starts at $start, which is neither an input port nor a register output"
}

# Table: source, path, summary, then a row per stage
set rows {}
lappend rows [list source $source $::env(DATABASE)]
lappend rows [list path $source $start [lindex $pins end]]
lappend rows [list slack [ns [$end slack]] arrival [ns [$end data_arrival_time]] required [ns [$end data_required_time]] \
  launch [format %.4f $launch_arrival] capture_clock [ns [$end target_clk_delay]] \
  crpr [ns [$end crpr]] setup [ns [$end margin]]]
set previous_arrival $launch_arrival
for {set i 0} {$i < [llength $points] - 1} {incr i 2} {
  set driver [lindex $pins $i]
  set load [lindex $pins [expr {$i + 1}]]
  set driver_point [lindex $points $i]
  set load_point [lindex $points [expr {$i + 1}]]
  set net_name [lindex $nets [expr {$i / 2}]]
  set sta_net [get_nets $net_name]
  set db_net [$block findNet $net_name]
  set edge [expr {[$load_point edge] eq "^" ? "rise" : "fall"}]
  set cell_delay [expr {[arrival $driver_point] - $previous_arrival}]
  set wire_delay [expr {[arrival $load_point] - [arrival $driver_point]}]
  set previous_arrival [arrival $load_point]
  set net_parasitics [dict get $parasitics $net_name]
  set resistance [path_resistance $spef_names [dict get $net_parasitics edges] $driver $load]
  if {$resistance < 0} {
    error "path_correlation: $spef does not join $driver to $load"
  }
  foreach kind {grt drt} {
    set route($kind) {0 {}}
    if {[dict exists $routes $net_name $kind]} {
      set route($kind) [dict get $routes $net_name $kind]
    }
  }
  lassign $route(grt) global_length global_layers
  lassign $route(drt) routed_length routed_layers
  set cell port
  if {![llength [get_ports -quiet $driver]]} {
    set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects [get_pins $driver]]] name]
  }
  lappend rows [list stage $net_name $cell \
    [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] - 1}] $driver $load \
    [format %.1f [pin_box $db_net]] $global_length $global_layers $routed_length $routed_layers \
    [format %.4f [dict get $net_parasitics total]] [format %.4f [dict get $net_parasitics coupling]] \
    [format %.4f [expr {[$sta_net capacitance $scene max] * 1e12}]] \
    [format %.1f $resistance] [format %.1f [dict get $net_parasitics resistance]] \
    [format %.4f $cell_delay] [format %.4f $wire_delay] [format %.4f [get_property [terminal $load] slew_max_$edge]]]
}
set file [open $::env(OUTPUT) w]
puts $file [join [lmap row $rows {join $row \t}] \n]
close $file
puts "path_correlation: $source, [llength $nets] nets, slack [ns [$end slack]] ns, written to $::env(OUTPUT)"

# Both sides side by side, once the other side's table is there
if {![info exists ::env(REPORT)]} {
  exit
}
if {![info exists other_rows]} {
  error "path_correlation: REPORT needs OTHER_TABLE"
}
set by_source [dict create $source $rows $other_source $other_rows]
if {![dict exists $by_source estimate] || ![dict exists $by_source extraction]} {
  error "path_correlation: REPORT needs one table of each source"
}
set estimate [dict get $by_source estimate]
set extraction [dict get $by_source extraction]

set lines {}
lappend lines "Setup path [lindex $rows 1 2] to [lindex $rows 1 3], slow corner"
lappend lines "Estimate: global routes of [lindex $estimate 0 2]"
lappend lines "Extraction: [lindex $extraction 0 2]"
lappend lines ""
lappend lines [format "%-14s %10s %10s %10s" figure "estimate" "extraction" "change"]
foreach {key value} [lindex $estimate 2] {
  set other [dict get [lindex $extraction 2] $key]
  lappend lines [format "%-14s %10.4f %10.4f %+10.4f" $key $value $other [expr {$other - $value}]]
}
lappend lines ""
lappend lines "Per net: pins' box, routed length (global route, then detailed), layers in um, wire capacitance"
lappend lines "in pF (coupling in it), resistance from driver to the path's load in ohms, stage delay (driver's cell"
lappend lines "and the wire to the load) in ns. Wire capacitance counts coupling as grounded, as sign-off's timing does."
lappend lines ""
set header [format "%-30s %-17s %3s %6s %6s %6s %5s %5s %7s %7s %7s %6s %6s %6s %7s %7s %7s" \
  net driver fan box global routed det_g det_r C_est C_ext coupl R_est R_ext R_x stage_e stage_x change]
lappend lines $header
lappend lines [string repeat - [string length $header]]
set sums {0 0 0 0}
foreach row_e [lrange $estimate 3 end] row_x [lrange $extraction 3 end] {
  lassign $row_e - net cell fanout driver load box global global_layers - - c_est - - r_est - cell_e wire_e slew_e
  lassign $row_x - net_x - - - - - - - routed routed_layers c_ext coupling - r_ext - cell_x wire_x slew_x
  if {$net ne $net_x} {
    error "path_correlation: the two tables differ at net $net"
  }
  set stage_e [expr {$cell_e + $wire_e}]
  set stage_x [expr {$cell_x + $wire_x}]
  lappend lines [format "%-30s %-17s %3d %6.0f %6.0f %6.0f %5.2f %5.2f %7.4f %7.4f %7.4f %6.0f %6.0f %6.2f %7.4f %7.4f %+7.4f" \
    $net $cell $fanout $box $global $routed [expr {$box > 0 ? $global / $box : 0}] [expr {$box > 0 ? $routed / $box : 0}] \
    $c_est $c_ext $coupling $r_est $r_ext [expr {$r_est > 0 ? $r_ext / $r_est : 0}] $stage_e $stage_x [expr {$stage_x - $stage_e}]]
  lappend layer_lines [format "%-30s global %-34s routed %s" $net $global_layers $routed_layers]
  lappend slew_lines [format "%-30s load %-36s slew %.4f -> %.4f ns, cell %.4f -> %.4f, wire %.4f -> %.4f" \
    $net $load $slew_e $slew_x $cell_e $cell_x $wire_e $wire_x]
  lset sums 0 [expr {[lindex $sums 0] + $c_est}]
  lset sums 1 [expr {[lindex $sums 1] + $c_ext}]
  lset sums 2 [expr {[lindex $sums 2] + $stage_e}]
  lset sums 3 [expr {[lindex $sums 3] + $stage_x}]
}
lappend lines [format "%-30s %-17s %3s %6s %6s %6s %5s %5s %7.4f %7.4f %7s %6s %6s %6s %7.4f %7.4f %+7.4f" total {} {} {} {} {} {} {} \
  {*}[lrange $sums 0 1] {} {} {} {} {*}[lrange $sums 2 3] [expr {[lindex $sums 3] - [lindex $sums 2]}]]
lappend lines ""
lappend lines "Layers, um"
lappend lines {*}$layer_lines
lappend lines ""
lappend lines "Slew at the load, cell and wire delay, estimate -> extraction"
lappend lines {*}$slew_lines
set file [open $::env(REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
