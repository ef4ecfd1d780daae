# Balancing of a built clock tree to one latency at every sink. The tree builder keeps skew low only
# between registers that share a path, while the specification's window holds every flop and SRAM
# clock pin to one insertion delay. Each branch therefore gets delay cells in front of it, as high up
# the tree as the delay is shared. Sizing the buffers of the tree as well was tried and dropped: each
# size changes the load on the net above it, and 1,200 such changes left some sinks 60 ps past the goal.

# Delay cells from the longest down, with their delays at the slow corner driving one clock buffer.
# A delay cell's slow edge also slows the cell after it, so every cell is measured once it is in.
set ::clock_pads {
  sg13g2_dlygate4sd3_1 0.570
  sg13g2_dlygate4sd2_1 0.270
  sg13g2_dlygate4sd1_1 0.195
  sg13g2_buf_4 0.124
  sg13g2_buf_1 0.090
}

# The cells of a tree pass the clock from their input to their output; every other load is a sink
proc clock_output {inst} {
  set cell [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
    return [$inst findITerm X]
  }
  if {[string match sg13g2_inv_* $cell]} {
    return [$inst findITerm Y]
  }
  if {[string match sg13g2_*lgcp_* $cell]} {
    return [$inst findITerm GCLK]
  }
  return ""
}

# Loads of a net: {iterm output-iterm} for tree cells, {iterm ""} for sinks
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    # antenna diodes hang on some tree nets after global routing; they are no sinks
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    set output [clock_output [$iterm getInst]]
    if {$output ne "" && [[$iterm getMTerm] getName] in {A CLK}} {
      lappend loads [list $iterm $output]
    } else {
      lappend loads [list $iterm ""]
    }
  }
  return $loads
}

proc clock_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Arrival of the clock's rising edge at a sink, with the delay inside it from offsets
proc clock_arrival {name offsets} {
  set time [get_property [get_pins $name] arrival_max_rise]
  if {[dict exists $offsets $name]} {
    set time [expr {$time + [dict get $offsets $name]}]
  }
  return $time
}

# Earliest and latest sink under each load of the tree below net, in ::clock_earliest,
# ::clock_latest and ::clock_latest_sink by the load's pin name. Returns {earliest latest sink}.
proc clock_measure {net offsets} {
  set span {}
  foreach load [clock_loads $net] {
    lassign $load iterm output
    set name [clock_pin_name $iterm]
    if {$output eq ""} {
      set time [clock_arrival $name $offsets]
      set times [list $time $time $name]
    } else {
      set times [clock_measure [$output getNet] $offsets]
    }
    lassign $times ::clock_earliest($name) ::clock_latest($name) ::clock_latest_sink($name)
    if {![llength $span]} {
      set span $times
    }
    if {[lindex $times 1] > [lindex $span 1]} {
      set span [list [lindex $span 0] [lindex $times 1] [lindex $times 2]]
    }
    lset span 0 [expr {min([lindex $span 0], [lindex $times 0])}]
  }
  return $span
}

# A delay cell in front of a pin; returns the cell
proc clock_pad_in {name cell} {
  set iterm [[ord::get_db_block] findITerm $name]
  lassign [clock_place $iterm] x y
  set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name clock_pad -net_name clock_pad \
    -location [list $x $y]]
  return [[ord::get_db_block] findInst [get_full_name $pad]]
}

# Takes a delay cell out again, its load back on the net that feeds it
proc clock_pad_out {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

# The delay cells whose delays add up nearest to need without passing it by more than the tolerance,
# longest first: the longest cell as often as it leaves 1.5 ns, then the best set of up to four. The
# smallest cell alone is 90 ps, so a lag under that stays.
proc clock_pad_choice {need tolerance {excluded {}}} {
  set cells [lmap cell [dict keys $::clock_pads] {expr {$cell in $excluded ? [continue] : $cell}}]
  if {![llength $cells]} {
    return {}
  }
  set longest [lindex $cells 0]
  set first {}
  while {$need > 1.5 + [dict get $::clock_pads $longest]} {
    lappend first $longest
    set need [expr {$need - [dict get $::clock_pads $longest]}]
  }
  set best {}
  set best_gap $need
  set count [llength $cells]
  for {set a 0} {$a < $count} {incr a} {
    for {set b $a} {$b <= $count} {incr b} {
      for {set c $b} {$c <= $count} {incr c} {
        for {set d $c} {$d <= $count} {incr d} {
          set chosen [lmap index [list $a $b $c $d] {expr {$index < $count ? [lindex $cells $index] : [continue]}}]
          set sum [tcl::mathop::+ 0.0 {*}[lmap cell $chosen {dict get $::clock_pads $cell}]]
          set gap [expr {abs($need - $sum)}]
          if {$sum <= $need + $tolerance && $gap < $best_gap} {
            set best $chosen
            set best_gap $gap
          }
        }
      }
    }
  }
  return [concat $first $best]
}

# Top down, delay cells in front of each load whose latest sink lags the goal, each one measured, so
# that what a branch takes is shared by everything below it and the loads below get only the rest
proc clock_pad {net goal offsets tolerance} {
  set ::clock_goal $goal
  set added 0
  foreach load [clock_loads $net] {
    lassign $load iterm output
    set name [clock_pin_name $iterm]
    set sink $::clock_latest_sink($name)

    # A delay cell's slow edge must not reach a register or SRAM clock pin: a sink that needs delay
    # gets a clock buffer in front of it first, and the delay cells go in front of that buffer
    set buffer_delay [dict get $::clock_pads sg13g2_buf_4]
    if {$output eq "" && $::clock_goal - [clock_arrival $sink $offsets] >= $buffer_delay - $tolerance} {
      set buffer [clock_pad_in $name sg13g2_buf_4]
      estimate_parasitics -placement
      lappend ::clock_added [$buffer getName]
      incr added
      set name [$buffer getName]/A
    }

    # The best set is chosen again after each cell, from what is left; a cell that overshoots goes out
    # and its kind is not tried again here
    set excluded {}
    while 1 {
      set choice [clock_pad_choice [expr {$goal - [clock_arrival $sink $offsets]}] $tolerance $excluded]
      if {![llength $choice]} break
      set cell [lindex $choice 0]
      set pad [clock_pad_in $name $cell]
      estimate_parasitics -placement
      if {$goal - [clock_arrival $sink $offsets] < -$tolerance} {
        clock_pad_out $pad
        estimate_parasitics -placement
        lappend excluded $cell
        continue
      }
      lappend ::clock_added [$pad getName]
      incr added
    }
    if {$output ne ""} {
      incr added [clock_pad [$output getNet] $goal $offsets $tolerance]
    }
  }
  return $added
}

# Rounds of padding up to the latest sink, or a later goal; returns {earliest latest}. A second round
# takes what the first left behind once its cells were legalized and the wires estimated anew.
proc clock_balance {net {goal ""} {offsets {}} {rounds 2} {tolerance 0.005}} {
  set ::clock_added {}

  # The tree stays where it stands while the delay cells are legalized among its neighbours: left
  # movable, its buffers made room for them, and the sinks of clk_ring, 7 ps apart, ended 114 ps apart.
  # Legalizing each delay cell as it came in took 13 minutes at the top and gained nothing.
  clock_fix $net
  estimate_parasitics -placement
  lassign [clock_measure $net $offsets] earliest latest
  if {$goal eq ""} {
    set goal $latest
  }
  puts [format "clock balance: sinks from %.3f to %.3f ns, goal %.3f ns" $earliest $latest $goal]
  set smallest [lindex $::clock_pads end]
  for {set round 1} {$round <= $rounds && $goal - $earliest >= $smallest - $tolerance} {incr round} {
    set added [clock_pad $net $goal $offsets $tolerance]
    detailed_placement
    estimate_parasitics -placement
    lassign [clock_measure $net $offsets] earliest latest
    clock_fix $net
    puts [format "clock balance round %d: %d delay cells, sinks from %.3f to %.3f ns" $round $added $earliest $latest]
    if {!$added} break
  }
  return [list $earliest $latest]
}
