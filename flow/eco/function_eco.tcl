# Functional ECO on the routed top: the cones of function_patch.py copied into the database, the dead
# gates of the old cones swept, the new flops clocked by leaf buffers of their own and stitched into
# the nearest top chain, the new cells placed with every start cell locked, and the touched nets routed
# again. Reads DATABASE with its SPEF, CONSTRAINTS, PART_LIBERTY_SLOW, PATCH, REFERENCE (a start flop
# of the new flops' unit and reset), CHAINS, CHAINS_OUT, OUTPUT, LISTS (folder for the lists of added,
# removed and rerouted cells and nets), DRC_REPORT and FILL_CELLS.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${sram}_slow_1p08V_125C.lib
read_liberty $::env(PART_LIBERTY_SLOW)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock arrivals of the start, on its extraction, to choose where the new leaves hang
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
proc arrival {pin} {
  get_property [get_pins $pin] arrival_max
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "function ECO: no cell $name in the database"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "function ECO: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

set file [open $::env(PATCH)]
set lines [split [string trim [read $file]] \n]
close $file

remove_fillers
global_route -start_incremental

# Start cells, all locked while the new ones are placed
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}
set touched {}
set added {}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# New registers as scan flops, and the cone cells under names of their own
set new_cells {}
set registers {}
set changed {}
foreach line $lines {
  set words [split $line \t]
  switch -- [lindex $words 0] {
    register {
      lassign $words - name master
      # Named as the database names the start's registers, brackets escaped, so that netlists,
      # parasitics and the simulations all find them
      set master [string map {sg13g2_dfrbpq sg13g2_sdfrbpq} $master]
      set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
      dict set new_cells $name $inst
      lappend registers $inst
    }
    changed {
      lappend changed [find_inst [lindex $words 1]]
    }
    cell {
      lassign $words - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] "eco_cell[string trim $name _]"]
      if {$inst eq "NULL"} { error "function ECO: cannot create $name ($master)" }
      dict set new_cells $name $inst
    }
  }
}

# Nets of the cones, and the start nets that the cones read. A start signal is read from the copy of it,
# behind the start's own buffers, whose driver lies nearest to the changed registers, so that the long
# nets that carry it keep their loads and their routes.
set nets {}
set anchor_x 0
set anchor_y 0
foreach inst $changed {
  lassign [center $inst] px py
  incr anchor_x $px
  incr anchor_y $py
}
if {[llength $changed]} {
  set anchor_x [expr {$anchor_x / [llength $changed]}]
  set anchor_y [expr {$anchor_y / [llength $changed]}]
}
proc nearest_copy {net} {
  set best $net
  set best_distance ""
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
    if {$driver eq ""} continue
    lassign [center $driver] px py
    set distance [expr {abs($px - $::anchor_x) + abs($py - $::anchor_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $current
      set best_distance $distance
    }
  }
  return $best
}
proc source_net {words} {
  switch -- [lindex $words 0] {
    net {
      set name [lindex $words 1]
      if {![dict exists $::nets $name]} {
        dict set ::nets $name [odb::dbNet_create $::block "eco_net_[dict size $::nets]"]
      }
      return [dict get $::nets $name]
    }
    new {
      return [output_net [dict get $::new_cells [lindex $words 1]] [lindex $words 2]]
    }
    register -
    macro {
      set net [nearest_copy [output_net [find_inst [lindex $words 1]] [lindex $words 2]]]
      touch $net
      return $net
    }
    port {
      # Behind the port's own buffer where it has one, so that the port keeps its single load
      set net [[$::block findBTerm [lindex $words 1]] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
        set net [[[lindex $loads 0] findITerm X] getNet]
      }
      touch $net
      return $net
    }
  }
  error "function ECO: unknown source '$words'"
}

set old_data {}
foreach line $lines {
  set words [split $line \t]
  switch -- [lindex $words 0] {
    pin {
      set inst [dict get $new_cells [lindex $words 1]]
      [$inst findITerm [lindex $words 2]] connect [source_net [lrange $words 3 end]]
    }
    data {
      set name [lindex $words 1]
      set net [source_net [lrange $words 3 end]]
      if {[dict exists $new_cells $name]} {
        [[dict get $new_cells $name] findITerm D] connect $net
      } else {
        set iterm [[find_inst $name] findITerm D]
        lappend old_data [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
}

# Dead gates of the old cones: every cell whose outputs no longer reach a load, back from the old data nets
set removed {}
set removed_at {}
set queue [lmap net $old_data {$net getName}]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set live 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set live 1
    }
  }
  if {$live} continue
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  if {![string match CORE* [[$driver getMaster] getType]] || [regexp {df|lgcp|dll} [[$driver getMaster] getName]]} {
    continue
  }
  set other 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set other 1
    }
  }
  if {$other} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [$driver getName]
  foreach input $inputs {
    dict lappend removed_at $input [center $driver]
  }
  dict unset start_cells [$driver getName]
  dict unset touched [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set touched $input 1
    lappend queue $input
  }
}
puts "function ECO: [dict size $new_cells] cells added, [llength $changed] registers take new data, [llength $removed] dead gates removed"

# Reset and scan enable of the new flops from the reference flop's nets
set reference [find_inst $::env(REFERENCE)]
foreach pin {RESET_B SCE} {
  set net [[$reference findITerm $pin] getNet]
  foreach inst $registers {
    [$inst findITerm $pin] connect $net
  }
  touch $net
}

# Places: the new flops in a block beside the reference flop, then each other new cell at the mean of
# the new cells and registers that it connects, over a few rounds. The cones gather at their registers,
# and only the nets from the start logic into them run long, where the repair buffers them. Drawn to
# every pin, the flops ended up to 1.3 mm from their unit, and the decode chain stretched over the
# read data's long nets (-1.7 ns).
set anchor [center $reference]
dict for {name inst} $new_cells {
  $inst setLocation {*}$anchor
}
set pitch [expr {8 * $dbu}]
set index 0
foreach inst $registers {
  $inst setLocation [expr {[lindex $anchor 0] + ($index % 4 - 2) * $pitch * 2}] \
    [expr {[lindex $anchor 1] + ($index / 4 - 2) * $pitch}]
  incr index
}

# A new cell that reads a start net takes the place of the removed cells that read it, so that the
# net keeps nearly its old route. Placed anew, such nets ran past the clock gates and made their
# outputs up to 28 ps later by coupling (run eco-6).
set inherited {}
dict for {name inst} $new_cells {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [dict exists $removed_at [$net getName]]} {
      lappend points {*}[dict get $removed_at [$net getName]]
    }
  }
  if {[llength $points] && $inst ni $registers} {
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    dict set inherited $name 1
  }
}
puts "function ECO: [dict size $inherited] new cells take the places of removed ones"
for {set round 0} {$round < 20} {incr round} {
  dict for {name inst} $new_cells {
    if {$inst in $registers || [dict exists $inherited $name]} continue
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getName] in {RESET_B SCE SCD CLK}} continue
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        if {![dict exists $new_cells [[$other getInst] getName]] && [$other getInst] ni $changed} continue
        lassign [center [$other getInst]] px py
        incr x $px
        incr y $py
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
  }
}

# Clock: leaf buffers of their own for the new flops, on a branch net of the reference's tree
set leaf [[[$reference findITerm CLK] getNet] getName]
set leaf_driver ""
foreach iterm [[$block findNet $leaf] getITerms] {
  if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The branch for the new leaves: a net of the same tree within 250 um of the new flops that drives
# only buffers and has room for them, whose arrival matches that at the input of the reference's own
# leaf buffer, with 0.5 ps a micron for the wire to the new flops. A branch further away was chosen
# first, and its wire of 846 um put the new flops 0.9 ns late.
set tree [lindex [split $leaf _] end-1]_[lindex [split $leaf _] end]
set wanted [arrival [$leaf_driver getName]/A]
lassign [center [lindex $registers 0]] cx cy
set branch ""
foreach net [$block getNets] {
  if {![string match *$tree [$net getName]] || [llength [$net getITerms]] + ([llength $registers] + 7) / 8 > 9} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![is_buffer $driver]} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} { incr sinks }
  }
  if {$sinks} continue
  lassign [center $driver] px py
  set distance [expr {(abs($px - $cx) + abs($py - $cy)) / double($dbu)}]
  if {$distance > 150} continue
  set score [expr {abs([arrival [$driver getName]/X] + 0.001 * $distance - $wanted)}]
  if {$branch eq "" || $score < $best} {
    set branch $net
    set best $score
    set best_distance $distance
  }
}
if {$branch eq ""} {
  error "function ECO: no branch net of $tree has room for the new leaves"
}
puts [format "function ECO: branch %s, %.0f um from the new flops, %.3f ns from the reference leaf's input arrival" \
  [$branch getName] $best_distance $best]
# At most 8 flops a leaf, the kit's fanout limit, in groups from west to east
set registers [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $registers]
set groups [expr {([llength $registers] + 7) / 8}]
set size [expr {int(ceil(double([llength $registers]) / $groups))}]
set leaves {}
for {set index 0} {$index < $groups} {incr index} {
  set group [lrange $registers [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "eco_clock_leaf_$index"]
  set net [odb::dbNet_create $block "eco_clock_leaf_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm X] connect $net
  set x 0
  set y 0
  foreach inst $group {
    [$inst findITerm CLK] connect $net
    lassign [center $inst] px py
    incr x $px
    incr y $py
  }
  $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  dict set new_cells [$buffer getName] $buffer
  lappend leaves $buffer
}
touch $branch
puts "function ECO: leaf buffers [join [lmap buffer $leaves {$buffer getName}]] on [$branch getName], as [[$leaf_driver getMaster] getName]"

# Scan: the top's chains traced from their scan inputs, and the new flops put after the nearest flop
set chain_lines {}
set file [open $::env(CHAINS)]
foreach line [split [string trim [read $file]] \n] {
  if {[regexp {^chain (\d+) clock (\S+) flops (\d+)} $line - index clock count]} {
    dict set chain_lines $index [list $clock $count]
  }
}
close $file

proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    } elseif {[is_buffer $inst]} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
    } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      # the repair shares a flop's inverter with the chain where the logic reads Q inverted
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set member {}
dict for {index entry} $chain_lines {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set count 0
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] != 1} break
    set flop [[lindex $next 0] getInst]
    dict set member [$flop getName] [list $index [lindex $next 0]]
    incr count
    set net [[$flop findITerm Q] getNet]
  }
  if {$count != [lindex $entry 1]} {
    error "function ECO: chain $index traced to $count flops, listed with [lindex $entry 1]"
  }
}
lassign [center [lindex $registers 0]] cx cy
set best ""
set best_distance 0
dict for {name entry} $member {
  lassign $entry index iterm
  if {[lindex [dict get $chain_lines $index] 0] ne "clk_core"} continue
  set inst [$iterm getInst]
  set next [scan_loads [[$inst findITerm Q] getNet]]
  if {[llength $next] != 1} continue
  lassign [center $inst] px py
  set distance [expr {abs($px - $cx) + abs($py - $cy)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $inst
    set best_distance $distance
  }
}
set chain [lindex [dict get $member [$best getName]] 0]
set successor [lindex [scan_loads [[$best findITerm Q] getNet]] 0]
set net [$successor getNet]
$successor disconnect
touch $net
foreach inst $registers {
  [$inst findITerm SCD] connect $net
  set net [output_net $inst Q]
}
$successor connect $net
dict set chain_lines $chain [list clk_core [expr {[lindex [dict get $chain_lines $chain] 1] + [llength $registers]}]]
puts "function ECO: new flops in chain $chain after [$best getName], now [lindex [dict get $chain_lines $chain] 1] flops"
set file [open $::env(CHAINS_OUT) w]
dict for {index entry} $chain_lines {
  puts $file "chain $index clock [lindex $entry 0] flops [lindex $entry 1]"
}
close $file

# The placer spreads the new cells into the free rows near those places, start cells locked
dict for {name inst} $new_cells {
  $inst setPlacementStatus PLACED
}
global_placement -skip_initial_place -incremental

# Legal places for the new cells, start cells locked

dict for {name inst} $new_cells {
  $inst setPlacementStatus PLACED
  dict set added [$inst getName] 1
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [dict get $start_cells $name]
  }
}
check_placement

# From here on no start cell is sized, moved or taken out, and no clock net is buffered. The repair
# on placement estimates below touches only the new and changed nets.
set kept 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  } elseif {[dict exists $start_nets [$net getName]] && ![dict exists $touched [$net getName]]
            && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "function ECO: $kept start cells dont_touch"


# The new cones on placement estimates, before their first route: unbuffered, they came to -23 ns, and
# the repair on the routed layout set such far ends apart instead of mending them
source [file join [file dirname [info script]] .. scripts estimates.tcl]
source $platform/setRC.tcl
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -sequence {size buffer swap}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [dict get $start_cells $name]
  } else {
    dict set added $name 1
  }
}
check_placement
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]] || [dict exists $touched [$net getName]]} {
    dict set touched [$net getName] 1
  }
}
puts [format "function ECO: on placement estimates, setup %.3f ns, %d cells added in all" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [dict size $added]]

# The repair on the routed layout may buffer start signal nets too: the new wires slow some start paths
# by their coupling (by 0.45 ns on one, run eco-4), and a buffer on such a net is a new cell that leaves
# every start cell in its place
foreach net $held {
  $net setDoNotTouch 0
}

# Wires of the touched nets go, and the router lays them and the new nets
set count 0
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr count
}
puts "function ECO: $count nets to route, [dict size $nets] of them new in the cones"
global_route -end_incremental
detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 64 -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 64 -verbose 1
}
filler_placement $::env(FILL_CELLS)
check_placement

file mkdir $::env(LISTS)
set file [open $::env(LISTS)/added.txt w]
puts $file [join [lsort [dict keys $added]] \n]
close $file
set file [open $::env(LISTS)/removed.txt w]
puts $file [join [lsort $removed] \n]
close $file
set file [open $::env(LISTS)/rerouted.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v
