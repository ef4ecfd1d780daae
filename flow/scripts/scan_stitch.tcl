# Scan chains stitched by location after global placement. SCAN_CHAINS lists, for each clock port,
# how many chains its flops make and the index of the first one's scan_in and scan_out.
source [file join [file dirname [info script]] scan_cells.tcl]
set block [ord::get_db_block]
set most_flops 500

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Where the chain starts: the scan_in port's net, or the net behind its port buffer
proc chain_input {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  return $net
}

# Where the chain ends: the scan_out port's buffer moves from the tie cell that holds it low. A port
# that the tie drove without a buffer gets one, so that it never meets the logic of the last flop.
proc chain_output {block chain net} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set reader ""
  set old [$port getNet]
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set reader [[$iterm getInst] findITerm A]
      set old [$reader getNet]
    }
  }
  if {$reader eq ""} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
    set box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $port disconnect
    set output [odb::dbNet_create $block "scan_out_net_$chain"]
    $port connect $output
    [$buffer findITerm X] connect $output
    set reader [$buffer findITerm A]
  }
  $reader connect $net

  # The tie cell goes once nothing else reads it
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  if {[llength [$old getBTerms]]} {
    return
  }
  if {[info exists driver] && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $old
}

# Flops by clock
set flops_of {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict lappend flops_of [clock_of $inst] $inst
  }
}
foreach clock [dict keys $flops_of] {
  if {$clock ni [dict keys $::env(SCAN_CHAINS)]} {
    error "scan: [llength [dict get $flops_of $clock]] flops on clock '$clock', which has no chains"
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {clock plan} $::env(SCAN_CHAINS) {
  lassign $plan count first_chain
  set flops [dict get $flops_of $clock]

  # Vertical stripes with equal numbers of flops, west to east
  set flops [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[center $flop]}]]
  set size [expr {int(ceil(double([llength $flops]) / $count))}]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set members [lrange $flops [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]
    set half [expr {[llength $members] / 2}]

    # Down the west half of the stripe and back up the east half, so both ends lie near the pins
    set chain [concat [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]] \
                      [lsort -integer -index 2 [lrange $members $half end]]]
    set chain [lmap entry $chain {lindex $entry 0}]

    # A synchronizer's first stage never ends a chain
    set last [expr {[llength $chain] - 1}]
    while {$last >= 0 && [first_stage [lindex $chain $last]]} {
      incr last -1
    }
    if {$last < 0} {
      error "scan: chain [expr {$first_chain + $stripe}] holds only first stages of synchronizers"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    # SCD of each flop from the Q of the one before
    set index [expr {$first_chain + $stripe}]
    set net [chain_input $block $index]
    foreach flop $chain {
      [$flop findITerm SCD] connect $net
      set q [$flop findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_[$flop getId]"]
        $q connect $net
      }
    }
    chain_output $block $index $net

    puts $report [format "chain %d clock %s flops %d first %s last %s" $index $clock [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    if {[llength $chain] > $most_flops} {
      puts "Warning: scan chain $index holds [llength $chain] flops, more than $most_flops"
    }
  }
}
close $report
