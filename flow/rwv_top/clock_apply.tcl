# Clock ECO of the routed top, one round: the decisions of clock_decide.py (or electrical_decide.tcl) carried out on the routed
# database, the new and changed cells legalized with every other cell locked, the touched nets routed
# again, antennas checked, and the fillers put back. Reads DATABASE, DECISIONS, OUTPUT (database, with
# its DEF, netlist and list of inserted cells beside it), DRC_REPORT, PART_LIBERTY_SLOW and FILL_CELLS.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(PART_LIBERTY_SLOW)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set file [open $::env(DECISIONS)]
set decisions [split [string trim [read $file]] \n]
close $file

remove_fillers
global_route -start_incremental

# The tree was kept from the repairs (dont_touch); that is lifted for the edits and given back, the new
# delay cells included. Every cell that stands is locked while the new ones are legalized.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept [$inst getName]
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets [$net getName]
    $net setDoNotTouch 0
  }
}
set statuses {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM}} {
    dict set statuses [$inst getName] $status
    $inst setPlacementStatus LOCKED
  }
}

set touched {}
set moved {}
set inserted {}
set counts {remove 0 swap 0 insert 0 move 0}
foreach line $decisions {
  if {$line eq ""} continue
  set words [split $line \t]
  set action [lindex $words 0]
  switch -- $action {
    remove {
      set pad [$block findInst [lindex $words 1]]
      if {$pad eq "NULL"} { error "clock ECO: no cell [lindex $words 1]" }
      set input [[$pad findITerm A] getNet]
      set output [[$pad findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      dict unset statuses [$pad getName]
      set kept [lsearch -all -inline -not -exact $kept [$pad getName]]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
      dict set touched [$input getName] 1
    }
    swap {
      set pad [$block findInst [lindex $words 1]]
      if {$pad eq "NULL"} { error "clock ECO: no cell [lindex $words 1]" }
      replace_cell [lindex $words 1] [lindex $words 2]
      $pad setPlacementStatus PLACED
      dict unset statuses [$pad getName]
      lappend moved [$pad getName]
      foreach iterm [$pad getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
    insert {
      set pin [lindex $words 1]
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} { error "clock ECO: no pin $pin" }
      set box [[$iterm getInst] getBBox]
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      foreach cell [lrange $words 2 end] {
        dict set touched [[$iterm getNet] getName] 1
        set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name clock_pad \
          -net_name clock_pad -location $location]
        set inst [$block findInst [get_full_name $pad]]
        $inst setPlacementStatus PLACED
        lappend inserted [$inst getName]
        lappend moved [$inst getName]
        lappend kept [$inst getName]
        dict set touched [[$iterm getNet] getName] 1
        dict set touched [[[$inst findITerm A] getNet] getName] 1
      }
    }
    move {
      set iterm [$block findITerm [lindex $words 1]]
      set leaf [$block findInst [lindex $words 2]]
      if {$iterm eq "NULL" || $leaf eq "NULL"} { error "clock ECO: cannot move [lindex $words 1] to [lindex $words 2]" }
      set output [[$leaf findITerm [expr {[$leaf findITerm X] ne "NULL" ? "X" : "GCLK"}]] getNet]
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
      $iterm connect $output
      dict set touched [$output getName] 1
    }
    default {
      error "clock ECO: unknown decision '$line'"
    }
  }
  dict incr counts $action
}
puts "clock ECO: [dict get $counts remove] delay cells out, [dict get $counts swap] changed, [dict get $counts insert] pins with new ones, [dict get $counts move] sinks moved to another leaf"

detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement
foreach name $kept {
  [$block findInst $name] setDoNotTouch 1
}
if {[info exists kept_nets]} {
  foreach name $kept_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
  }
}

# Wires of the touched nets go, and the router lays them again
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
puts "clock ECO: $count nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 64 -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 64 -verbose 1
}
filler_placement $::env(FILL_CELLS)
check_placement
set file [open [file rootname $::env(OUTPUT)].inserted w]
puts $file [join $inserted \n]
close $file
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v
