# Every sink of both clocks of rwv_top brought to one insertion delay, the partitions' flops through the
# clock delay that their slow view gives. Sourced after the tree step (clock_balance.tcl).
source [file join [file dirname [info script]] .. scripts clock_cells.tcl]
source [file join [file dirname [info script]] .. scripts clock_balance.tcl]
set block [ord::get_db_block]

# The latest sink of each tree aims at ::clock_aim nominal (clock_balance.tcl; the ECO's aim is
# 4.705 ns, under the 4.76 ns that the specification's window of 4.4 to 5.0 ns allows with 5% OCV). Arrivals are read late, with the derate of 1.05, and each region's
# sinks carry its gap to sign-off's extraction (::clock_gaps).
set derate 1.05
set goal [expr {$::clock_aim * $derate}]

# Clock delay inside the partition, from the slow view: its latest flop at the sharpest edge
proc partition_latency {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{[^\}]*?values\("([\d.]+)} $text -> latency]} {
    error "no max_clock_tree_path in $liberty"
  }
  return $latency
}
set part_latency [partition_latency $::env(PART_LIBERTY_SLOW)]
puts [format "partition clock latency %.3f ns from its view" $part_latency]
set offsets {}
foreach p {0 1 2 3} {
  dict set offsets u_part$p/clk [expr {($part_latency + [dict get $::clock_gaps part$p]) * $derate}]
}

# The sinks below a net of the tree
proc region_sinks {net} {
  set sinks {}
  foreach load [clock_loads $net] {
    lassign $load iterm output
    if {$output eq ""} {
      lappend sinks [clock_pin_name $iterm]
    } else {
      lappend sinks {*}[region_sinks [$output getNet]]
    }
  }
  return $sinks
}
foreach {region name} {GH clock_history ungated clock_ungated ring clk_ring} {
  foreach pin [region_sinks [$block findNet $name]] {
    dict set offsets $pin [expr {[dict get $::clock_gaps $region] * $derate}]
  }
}

set core_net [[$block findBTerm clk_core] getNet]
set ring_net [[$block findBTerm clk_ring] getNet]
lassign [clock_balance $core_net $goal $offsets] earliest latest

# Each branch to a partition's clock pin ends in a chain of single buffers, so the size of its buffers
# moves that partition alone: the four branches, left up to 90 ps apart by the delay cells, take the
# sizes that bring their latest flops nearest 4.72 ns without passing it. That is later than the goal
# of the other trees because the partition's own flops spread over 73 ps below their latest.
set part_goal [expr {($::clock_aim + 0.04) * $derate}]
foreach p {0 1 2 3} {
  set pin u_part$p/clk
  foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match clock_part${p}_* [$inst getName]] ? [$inst getName] : [continue]}}]] {
    set best [[[$block findInst $inst] getMaster] getName]
    set best_gap [expr {abs($part_goal - [clock_arrival $pin $offsets])}]
    foreach size {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
      replace_cell $inst $size
      set arrival [clock_arrival $pin $offsets]
      if {$arrival <= $part_goal + 0.005 && abs($part_goal - $arrival) < $best_gap} {
        set best $size
        set best_gap [expr {abs($part_goal - $arrival)}]
      }
    }
    replace_cell $inst $best
  }
  puts [format "u_part%d clock pin with the partition's delay at %.3f ns nominal" $p [expr {[clock_arrival $pin $offsets] / $derate}]]
}
lassign [clock_measure $core_net $offsets] earliest latest
puts [format "clk_core sinks from %.3f to %.3f ns nominal" [expr {$earliest / $derate}] [expr {$latest / $derate}]]
lassign [clock_balance $ring_net $goal $offsets] earliest latest
puts [format "clk_ring sinks from %.3f to %.3f ns nominal" [expr {$earliest / $derate}] [expr {$latest / $derate}]]

# Each region as the balancing sees it, gaps included, to compare with sign-off's extraction of the
# routed layout
foreach {region name} {GH clock_history ungated clock_ungated} {
  lassign [clock_measure [$block findNet $name] $offsets] earliest latest
  puts [format "region %s: sinks from %.3f to %.3f ns nominal" $region [expr {$earliest / $derate}] [expr {$latest / $derate}]]
}
clock_keep $core_net
clock_keep $ring_net

