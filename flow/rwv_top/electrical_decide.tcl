# Slew and load limits of the routed top, as sign-off's extraction gives its wires: every pin over 95%
# of the limit gets its driver one size larger, as a decision for clock_apply.tcl. Clock nets are left
# to the clock rounds. The flow met these
# limits with 20% in hand on global routes, and a few routed nets still came out over them. Reads
# DATABASE, SPEF, CONSTRAINTS, PART_LIBERTY_SLOW and OUTPUT.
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

# The library's limits at the slow corner (max_capacitance of each output, else the default of 0.3 pF;
# max_transition 2.507 ns), with 5% kept in hand: sign-off read the few nets over the limit up to 11%
# heavier than this extraction
set share 0.95
set file [open $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set text [read $file]
close $file
regexp {default_max_capacitance\s*:\s*([\d.]+)} $text -> default_cap
regexp {default_max_transition\s*:\s*([\d.]+)} $text -> max_slew
set cap_limit {}
set cell ""
foreach {all kind value} [regexp -all -inline {(cell|max_capacitance)\s*[\(:]\s*"?([\w.]+)"?} $text] {
  if {$kind eq "cell"} {
    set cell $value
  } elseif {$cell ne ""} {
    dict set cap_limit $cell $value
  }
}

set block [ord::get_db_block]
set drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads]} continue
  set inst [$driver getInst]
  set cell [[$inst getMaster] getName]
  if {![string match sg13g2_* $cell]} continue
  set limit [expr {[dict exists $cap_limit $cell] ? [dict get $cap_limit $cell] : $default_cap}]
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} continue
  set cap [get_property $sta_net capacitance]
  set slew 0.0
  foreach iterm $loads {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  if {$cap > $share * $limit || $slew > $share * $max_slew} {
    dict set drivers [$inst getName] [format "%s: %.1f fF (limit %.0f), slew %.3f ns" [$net getName] [expr {$cap * 1000}] [expr {$limit * 1000}] $slew]
  }
}

set out [open $::env(OUTPUT) w]
dict for {name why} $drivers {
  set inst [$block findInst $name]
  set cell [[$inst getMaster] getName]
  set larger ""
  if {[regexp {^(sg13g2_.*_)(\d+)$} $cell -> stem size]} {
    foreach next {2 4 8 16} {
      if {$next > $size && [[ord::get_db] findMaster $stem$next] ne "NULL"} {
        set larger $stem$next
        break
      }
    }
  }
  if {$larger eq ""} {
    puts "electrical: $name ($cell) drives $why and has no larger size, left as it is"
    continue
  }
  puts "electrical: $why; $name from $cell to $larger"
  puts $out "swap\t$name\t$larger"
}
close $out
