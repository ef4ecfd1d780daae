# The clock trees of the routed top as sign-off's extraction times them, for the clock ECO: one line for
# every load of every tree net, with the arrival of the rising edge (late, slow corner, derates in),
# the cell and where it stands. Reads DATABASE, SPEF, CONSTRAINTS, PART_LIBERTY_SLOW, OUTPUT and
# WHATIF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(PART_LIBERTY_SLOW)
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
source [file join [file dirname [info script]] .. scripts clock_balance.tcl]
source [file join [file dirname [info script]] .. scripts clock_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(OUTPUT) w]
puts $file [join {driver load pin cell arrival output_arrival slew x y} \t]
foreach root {clk_core clk_ring} {
  set nets [list [list $root [[$block findBTerm $root] getNet]]]
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item driver net
    foreach load [clock_loads $net] {
      lassign $load iterm output
      set inst [$iterm getInst]
      set pin [clock_pin_name $iterm]
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      set slew [get_property [get_pins $pin] slew_max_rise]
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$output ne ""} {
        set out_arrival [get_property [get_pins [clock_pin_name $output]] arrival_max_rise]
        lappend nets [list [$inst getName] [$output getNet]]
      } else {
        set out_arrival ""
      }
      if {$arrival eq ""} { set arrival NaN }
      puts $file [join [list $driver [$inst getName] $pin [[$inst getMaster] getName] $arrival $out_arrival $slew $x $y] \t]
    }
  }
}
close $file
puts "clock dump: $::env(OUTPUT)"

# What each buffer and delay cell of the trees would give in another size or length: the cell is
# changed, the arrivals read one stage further on the same extraction (a change of size keeps every
# wire), and the cell put back. A smaller cell's slower edge also slows the cells that it drives, so
# the change is read at their outputs, or at the sinks that it drives, and averaged: read at the
# cell's own output, a branch buffer made single-drive came out 0.19 ns later than timed (run top-25).
# One line for each cell and kind, with the change, nominal.
if {[info exists ::env(WHATIF)]} {
  set kinds {
    sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
  }
  set delay_kinds {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set file [open $::env(WHATIF) w]
  puts $file [join {cell kind change} \t]
  set count 0
  foreach root {clk_core clk_ring} {
    foreach inst [clock_cells [[$block findBTerm $root] getNet]] {
      set cell [[$inst getMaster] getName]
      if {$cell in $kinds} {
        set others $kinds
      } elseif {$cell in $delay_kinds} {
        set others $delay_kinds
      } else {
        continue
      }
      set name [$inst getName]
      set probes {}
      foreach load [clock_loads [[$inst findITerm X] getNet]] {
        lassign $load iterm output
        lappend probes [get_pins [clock_pin_name [expr {$output ne "" ? $output : $iterm}]]]
      }
      if {![llength $probes]} continue
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set before [lmap pin $probes {get_property $pin arrival_max_rise}]
      foreach other $others {
        if {$other eq $cell} continue
        replace_cell $name $other
        set changes [lmap pin $probes old $before {expr {[get_property $pin arrival_max_rise] - $old}}]
        set change [expr {[tcl::mathop::+ {*}$changes] / [llength $changes]}]
        puts $file [format "%s\t%s\t%.5f" $name $other [expr {$change / 1.05}]]
        incr count
      }
      replace_cell $name $cell
      $inst setDoNotTouch $kept
    }
  }
  close $file
  puts "clock what-if: $count changes timed"
}
