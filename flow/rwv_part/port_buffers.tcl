# Input buffers at the pins
# Every input but the clock drives one buffer that stands at its pin, so that the partition's Liberty view
# gives the top a pin of one buffer's capacitance. Placed freely, the port buffers went to their loads and
# left up to 0.22 pF of wire on a pin, which the view lumps at the pin: behind the top's buf_1 and buf_2
# repeaters the top's view then read hold at scan_in[22] 58 ps short of its layout. A buffer that lands
# in a channel's fence joins that channel's group.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_cell sg13g2_buf_1
set master [[ord::get_db] findMaster $port_cell]
set cell_width [$master getWidth]
set cell_height [$master getHeight]

proc fence_group {block x y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [$block findGroup [$region getName]]
      }
    }
  }
  return NULL
}

set moved 0
set added 0
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} continue

  # Place beside the pin, inside the core
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $cell_width / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $cell_height / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $cell_width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $cell_height)}]

  # The buffer that port buffering gave, else a new one
  set first [lindex $loads 0]
  set inst [$first getInst]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  } else {
    set buffer [insert_buffer -buffer_cell $port_cell -net [get_nets [$net getName]] -buffer_name port_buffer \
      -net_name port_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    set inst [$block findInst [get_full_name $buffer]]
    incr added
  }
  set group [fence_group $block $x $y]
  if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
}
puts "input buffers at the pins: $moved moved, $added added"
