# Cell area of the partition by unit and by class, from its synthesized and its routed netlist
source [file join [file dirname [info script]] scan_cells.tcl]
suppress_message ORD 2011

# Routed layout, in a database of its own
set routed_db [odb::dbDatabase_create]
foreach lef $::env(LEFS) {
  odb::read_lef $routed_db $lef
}
set chip [odb::read_def [$routed_db getTech] $::env(ROUTED)]
if {$chip eq "NULL"} {
  error "no routed layout read from $::env(ROUTED)"
}
set routed [$chip getBlock]

# Synthesized netlist, linked on the LEF masters alone
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(SYNTH)
link_design [$routed getName]
set synth [ord::get_db_block]
set dbu [$synth getDbUnitsPerMicron]

set area {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set area [$master getName] [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

proc value {dictionary args} {
  expr {[dict exists $dictionary {*}$args] ? [dict get $dictionary {*}$args] : 0}
}

proc accumulate {name key amount} {
  upvar $name dictionary
  dict set dictionary $key [expr {[value $dictionary $key] + $amount}]
}

# Units by instance name, as the netlists write the hierarchy
proc unit_by_name {name} {
  if {[regexp {^g_chan\\?\[([0-9]+)\\?\]\.u_chan\.} $name -> channel]} {
    return "g_chan\[$channel\]"
  }
  if {[string match u_log.* $name]} {
    return u_log
  }
  if {[regexp {^g_window\\?\[} $name]} {
    return g_window
  }
  return ""
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return ""
  }
  return $net
}

# Instances and ports one step downstream (loads) or upstream (drivers)
proc neighbours {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [signal_net $iterm]
    if {$net eq ""} continue
    if {$direction eq "forward" && [$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend found inst [$load getInst]
        }
      }
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
          lappend found port $port
        }
      }
    } elseif {$direction eq "backward" && [$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend found inst [$driver getInst]
        }
      }
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          lappend found port $port
        }
      }
    }
  }
  return $found
}

# Units reached through instances of no known unit; ports count as the top level
proc reach {inst direction} {
  global known memo
  set key "$direction [$inst getName]"
  if {[info exists memo($key)]} {
    return $memo($key)
  }
  set memo($key) {}
  set units {}
  foreach {kind object} [neighbours $inst $direction] {
    if {$kind eq "port"} {
      lappend units top
    } elseif {[info exists known([$object getName])]} {
      lappend units $known([$object getName])
    } else {
      lappend units {*}[reach $object $direction]
    }
  }
  set memo($key) [lsort -unique $units]
}

# An instance of no unit by name belongs to the one unit that its loads reach, else to the one unit
# that its drivers come from, else to the top level
proc unit_of {inst} {
  global known
  set name [$inst getName]
  if {[info exists known($name)]} {
    return $known($name)
  }
  set units [reach $inst forward]
  if {[llength $units] != 1} {
    set units [reach $inst backward]
  }
  expr {[llength $units] == 1 ? [lindex $units 0] : "top"}
}

proc add {class unit value} {
  global table
  dict set table $class $unit [expr {[value $table $class $unit] + $value}]
}

proc is_buffer {master} {
  regexp {^sg13g2_(buf|inv)_} $master
}

# Synthesized cells, flops at their scan twins
array unset known
array unset memo
foreach inst [$synth getInsts] {
  set unit [unit_by_name [$inst getName]]
  if {$unit ne ""} {
    set known([$inst getName]) $unit
  }
}
set table {}
set synth_unit {}
set synth_master {}
set macros {}
set type_area {}
set type_count {}
foreach inst [$synth getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros $master $name
    continue
  }
  set unit [unit_of $inst]
  dict set synth_unit $name $unit
  dict set synth_master $name $master
  set cell [dict get $area $master]
  if {[string match sg13g2_tie* $master]} {
    # The flow gives every tied pin a tie cell of its own, so each reader counts once
    foreach iterm [$inst getITerms] {
      set net [signal_net $iterm]
      if {$net eq ""} continue
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          add synth:tie [unit_of [$load getInst]] $cell
        }
      }
    }
  } elseif {[dict exists $scan_twin $master]} {
    add synth:flops $unit $cell
    add synth:scan $unit [expr {[dict get $area [dict get $scan_twin $master]] - $cell}]
  } else {
    add synth:logic $unit $cell
    if {[is_buffer $master]} {
      add synth:buffers $unit $cell
    }
    if {[string match g_chan* $unit]} {
      accumulate type_area "synth $master" $cell
      dict incr type_count "synth $master"
    }
  }
}

# Register groups of the channels: each logic cell's area is shared out evenly among the groups whose
# flops its output reaches before the next flop
proc group_of {name} {
  regsub {^.*u_chan\.} $name {} name
  regsub {\$.*$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  return $name
}
proc endpoints {inst} {
  global scan_twin synth_unit cone
  set name [$inst getName]
  if {[info exists cone($name)]} {
    return $cone($name)
  }
  set cone($name) {}
  set unit [dict get $synth_unit $name]
  set found {}
  foreach {kind object} [neighbours $inst forward] {
    set load [expr {$kind eq "port" ? "" : [$object getName]}]
    if {$kind eq "port" || [[$object getMaster] isBlock]} {
      lappend found "(ports and macro)"
    } elseif {[dict get $synth_unit $load] ne $unit} {
      lappend found "(to [dict get $synth_unit $load])"
    } elseif {[dict exists $scan_twin [[$object getMaster] getName]]} {
      lappend found [group_of $load]
    } else {
      lappend found {*}[endpoints $object]
    }
  }
  set cone($name) [lsort -unique $found]
}
set groups {}
set flop_count {}
foreach inst [$synth getInsts] {
  set name [$inst getName]
  if {![dict exists $synth_unit $name] || ![string match g_chan* [dict get $synth_unit $name]]} continue
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twin $master]} {
    dict incr flop_count "[group_of $name] [dict get $synth_unit $name]"
    set group [group_of $name]
    dict set groups $group flops [expr {[value $groups $group flops] + [dict get $area [dict get $scan_twin $master]]}]
  } elseif {![string match sg13g2_tie* $master]} {
    set reached [endpoints $inst]
    foreach group $reached {
      dict set groups $group logic [expr {[value $groups $group logic] + [dict get $area $master] / [llength $reached]}]
    }
  }
}

# Trees from the scan enable and reset ports through buffers and inverters
proc port_tree {block port} {
  set cells {}
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    return $cells
  }
  set nets [list [$term getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer [[$inst getMaster] getName]] || [dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [signal_net $output] ne ""} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}
set scan_tree [port_tree $routed scan_en]
set reset_tree [port_tree $routed rst_n]

# Routed cells: synthesized instances by their synthesized class, with the change of size apart, and
# added instances by the prefix that names them
array unset known
array unset memo
dict for {name unit} $synth_unit {
  set known($name) $unit
}
foreach inst [$routed getInsts] {
  set unit [unit_by_name [$inst getName]]
  if {$unit ne "" && ![info exists known([$inst getName])]} {
    set known([$inst getName]) $unit
  }
}
set prefixes {}
set prefix_count {}
set physical {}
set routed_macros {}
set unclassed 0
foreach inst [$routed getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set cell [dict get $area $master]
  if {[[$inst getMaster] isBlock]} {
    dict lappend routed_macros $master $name
    continue
  }
  if {[[$inst getMaster] isFiller] || [regexp {^(FILLER|TAP|DECAP|PHY)} $name]} {
    regexp {^sg13g2_([a-z]+)} $master -> kind
    dict incr physical "$kind count"
    accumulate physical "$kind area" $cell
    continue
  }
  set unit [unit_of $inst]
  if {[dict exists $synth_master $name]} {
    set before [dict get $synth_master $name]
    set prefix "(synthesized name)"
    if {[dict exists $scan_twin $before]} {
      add routed:flops $unit [dict get $area $before]
      add routed:scan $unit [expr {[dict get $area [dict get $scan_twin $before]] - [dict get $area $before]}]
      add routed:sizing $unit [expr {$cell - [dict get $area [dict get $scan_twin $before]]}]
      set class routed:flops
    } else {
      add routed:logic $unit [dict get $area $before]
      add routed:sizing $unit [expr {$cell - [dict get $area $before]}]
      set class routed:logic
    }
  } else {
    regexp {^[A-Za-z_]*} $name prefix
    if {[string match sg13g2_tie* $master]} {
      set prefix "(name of the tied pin's instance)_N"
      set class routed:tie
    } elseif {[string match *antenna* $master]} {
      set class routed:antenna
    } elseif {[string match hold* $name]} {
      set class routed:hold
    } elseif {[regexp {^(clkbuf|clkload|clock_)} $name] || [string match *lgcp* $master]} {
      set class routed:clock
    } elseif {[string match scan_out_buffer* $name] || [dict exists $scan_tree $name]} {
      set class routed:scan_tree
    } elseif {[string match remap* $name]} {
      set class routed:remap
    } elseif {[regexp {^(rebuffer|fanout|load_slew|max_cap|input|output|split|wire|place|gain)[0-9]} $name]} {
      set class [expr {[dict exists $reset_tree $name] ? "routed:reset_tree" : "routed:buffers"}]
    } else {
      set class routed:other
      incr unclassed
    }
    add $class $unit $cell
  }
  dict incr prefix_count [list $class $prefix]
  accumulate prefixes [list $class $prefix] $cell
  if {[string match g_chan* $unit] && $class in {routed:logic routed:remap routed:buffers routed:reset_tree}} {
    accumulate type_area "routed $master" $cell
    dict incr type_count "routed $master"
  }
}

# Synthesized cells that repair took out
set removed_count {}
dict for {name unit} $synth_unit {
  set master [dict get $synth_master $name]
  if {[$routed findInst $name] eq "NULL" && ![string match sg13g2_tie* $master]} {
    add [expr {[is_buffer $master] ? "removed:buffers" : "removed:logic"}] $unit [dict get $area $master]
    dict incr removed_count [expr {[is_buffer $master] ? "buffers" : "logic"}]
  }
}

# Report
set channels [lsort -dictionary -unique [lsearch -all -inline [dict values $synth_unit] g_chan*]]
set count [llength $channels]
set units [concat $channels {u_log g_window top}]
set synth_classes {
  synth:flops "functional flops (plain flop area)"
  synth:scan "scan muxing (scan twin less plain flop)"
  synth:logic "combinational logic"
  synth:tie "tie cells (one per tied pin)"
}
set routed_classes {
  routed:flops "functional flops (plain flop area)"
  routed:scan "scan muxing (scan twin less plain flop)"
  routed:scan_tree "scan enable tree and chain-end buffers"
  routed:logic "combinational logic from synthesis, kept"
  routed:sizing "sizing by repair (layout less synthesized)"
  routed:buffers "buffers and inverters added by repair"
  routed:reset_tree "reset tree buffers added by repair"
  routed:remap "logic rebuilt by repair"
  routed:hold "hold buffers"
  routed:clock "clock tree"
  routed:tie "tie cells"
  routed:antenna "antenna diodes"
  routed:other "other added cells"
}
proc total {class {units {}}} {
  global table
  set sum 0.0
  if {[dict exists $table $class]} {
    dict for {unit value} [dict get $table $class] {
      if {$units eq {} || $unit in $units} {
        set sum [expr {$sum + $value}]
      }
    }
  }
  return $sum
}
proc unit_label {unit} {
  switch -glob $unit {
    g_chan* { return "$unit.u_chan" }
    u_log { return "u_log (rec_log)" }
    g_window { return "g_window (known-bit windows)" }
    top { return "top level (ports, shared nets)" }
  }
  return $unit
}
set synth_total 0.0
foreach {class label} $synth_classes {
  set synth_total [expr {$synth_total + [total $class]}]
}
set routed_total 0.0
foreach {class label} $routed_classes {
  set routed_total [expr {$routed_total + [total $class]}]
}

set out [open $::env(OUTPUT) w]
puts $out "Cell area of [$routed getName] by class and by unit, in um2"
puts $out "synthesized: $::env(SYNTH)"
puts $out "layout: $::env(ROUTED)"
puts $out ""
puts $out [format "%-46s %12s %7s %12s %7s" class synthesis "%" layout "%"]
foreach {synth_class routed_class} {
  synth:flops routed:flops synth:scan routed:scan - routed:scan_tree synth:logic routed:logic
  - routed:sizing - routed:buffers - routed:reset_tree - routed:remap - routed:hold - routed:clock
  synth:tie routed:tie - routed:antenna - routed:other
} {
  set before [expr {$synth_class eq "-" ? 0.0 : [total $synth_class]}]
  set after [total $routed_class]
  puts $out [format "%-46s %12.1f %7.2f %12.1f %7.2f" [dict get $routed_classes $routed_class] \
    $before [expr {100.0 * $before / $synth_total}] $after [expr {100.0 * $after / $routed_total}]]
}
puts $out [format "%-46s %12.1f %7.2f %12.1f %7.2f" "standard cells" $synth_total 100.0 $routed_total 100.0]
puts $out ""
puts $out [format "Synthesis buffers and inverters, within its logic: %.1f um2" [total synth:buffers]]
puts $out [format "Synthesized cells taken out by repair: %d buffers and inverters (%.1f um2), %d logic cells (%.1f um2)" \
  [value $removed_count buffers] [total removed:buffers] [value $removed_count logic] [total removed:logic]]
dict for {master names} $macros {
  puts $out "Macros, not counted: [llength $names] $master ($names) synthesized, [expr {[dict exists $routed_macros $master] ? [llength [dict get $routed_macros $master]] : 0}] in the layout"
}
foreach kind {fill tap decap} {
  puts $out [format "Physical %-5s cells, not counted: %6d, %10.1f um2" $kind [value $physical "$kind count"] [value $physical "$kind area"]]
}
puts $out "Added cells of no known prefix: $unclassed"

# By unit
proc unit_table {out title classes units channels totals} {
  set count [llength $channels]
  puts $out ""
  puts $out $title
  set line [format "%-31s" unit]
  foreach {class label} $classes {
    append line [format " %10s" [lindex [split $class :] 1]]
  }
  puts $out "$line [format {%10s %6s} total %]"
  foreach row [concat $units [list mean all]] {
    set scope [expr {$row eq "mean" ? $channels : ($row eq "all" ? {} : [list $row])}]
    set divide [expr {$row eq "mean" ? double($count) : 1.0}]
    set label [expr {$row eq "mean" ? "channel mean" : ($row eq "all" ? "partition" : [unit_label $row])}]
    set line [format "%-31s" $label]
    set sum 0.0
    foreach {class name} $classes {
      set value [expr {[total $class $scope] / $divide}]
      set sum [expr {$sum + $value}]
      append line [format " %10.1f" $value]
    }
    puts $out "$line [format {%10.1f %6.2f} $sum [expr {100.0 * $sum / $totals}]]"
  }
}
unit_table $out "At synthesis, flops as scan twins (um2)" $synth_classes $units $channels $synth_total
unit_table $out "Layout (um2)" $routed_classes $units $channels $routed_total

# Added cells by name prefix
puts $out ""
puts $out "Layout cells by name prefix"
puts $out [format "%-24s %-42s %7s %10s" class prefix count um2]
foreach key [lsort [dict keys $prefixes]] {
  lassign $key class prefix
  puts $out [format "%-24s %-42s %7d %10.1f" [lindex [split $class :] 1] $prefix [dict get $prefix_count $key] [dict get $prefixes $key]]
}

# Cell types of a channel's logic
set headings {
  synth "Logic cell types of a channel at synthesis, channel mean"
  routed "Logic cell types of a channel in the layout, channel mean: synthesized logic at its new size, rebuilt logic and repair buffers"
}
foreach stage {synth routed} {
  puts $out ""
  puts $out [dict get $headings $stage]
  set types {}
  dict for {key value} $type_area {
    if {[lindex $key 0] eq $stage} {
      lappend types [list [lindex $key 1] $value]
    }
  }
  set logic 0.0
  foreach type $types {
    set logic [expr {$logic + [lindex $type 1]}]
  }
  puts $out [format "%-22s %8s %10s %6s" cell count um2 "%"]
  foreach type [lrange [lsort -real -decreasing -index 1 $types] 0 9] {
    lassign $type master value
    puts $out [format "%-22s %8.1f %10.1f %6.2f" $master [expr {[dict get $type_count "$stage $master"] / double($count)}] \
      [expr {$value / $count}] [expr {100.0 * $value / $logic}]]
  }
  puts $out [format "%-22s %8s %10.1f" "all logic" "" [expr {$logic / $count}]]
}

# Register groups of a channel
puts $out ""
puts $out "Register groups of a channel at synthesis, channel mean: flops at scan twin area, and the logic"
puts $out "that each group's flops end, shared evenly where a cell reaches several groups"
puts $out [format "%-28s %7s %7s %10s %10s %10s %6s" group flops range "flop um2" "logic um2" "um2" "%"]
set rows {}
set channel_total 0.0
dict for {group figures} $groups {
  set cost [expr {[value $figures flops] + [value $figures logic]}]
  set channel_total [expr {$channel_total + $cost}]
  lappend rows [list $group $cost]
}
foreach row [lsort -real -decreasing -index 1 $rows] {
  lassign $row group cost
  set counts {}
  foreach channel $channels {
    lappend counts [value $flop_count "$group $channel"]
  }
  set counts [lsort -integer $counts]
  puts $out [format "%-28s %7.1f %7s %10.1f %10.1f %10.1f %6.2f" $group [expr {[tcl::mathop::+ {*}$counts] / double($count)}] \
    "[lindex $counts 0]-[lindex $counts end]" [expr {[value $groups $group flops] / $count}] \
    [expr {[value $groups $group logic] / $count}] [expr {$cost / $count}] [expr {100.0 * $cost / $channel_total}]]
}
puts $out [format "%-28s %7s %7s %10s %10s %10.1f" "channel at synthesis" "" "" "" "" [expr {$channel_total / $count}]]
close $out
puts "area classes: standard cells [format %.1f $synth_total] um2 synthesized, [format %.1f $routed_total] um2 in the layout"
