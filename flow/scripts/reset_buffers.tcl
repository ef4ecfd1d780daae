# The buffers that timing-driven placement strung on the asynchronous reset nets, taken out again so
# that the next repair buffers each net as one tree by fanout and load. Placed with ideal clocks, the
# partition's reset reached its far flops through 18 buffers in series, up to 4.3 ns, where a tree needs
# five levels. The nets start at the ports in RESET_PORTS and at the output of each reset
# synchronizer; a level without RESET_PORTS keeps its buffers (the top, whose placed timing met with
# them and whose routing did not converge without them).
proc reset_tree_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend found [$inst getName]
      lappend nets [$output getNet]
    }
  }
  return $found
}
if {[info exists ::env(RESET_PORTS)]} {
set block [ord::get_db_block]
set roots {}
foreach port $::env(RESET_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend roots [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^u_rst_\w+_sync\.release_second} [$inst getName]]} {
    # the synchronizer's output, through the scan bypass mux
    set q [$inst findITerm Q]
    foreach iterm [[$q getNet] getITerms] {
      set mux [$iterm getInst]
      if {[string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
        lappend roots [[$mux findITerm X] getNet]
      }
    }
  }
}
set names {}
foreach net $roots {
  lappend names {*}[reset_tree_buffers $net]
}
puts "reset nets: [llength $roots], buffers taken out: [llength $names]"
if {[llength $names]} {
  remove_buffers {*}$names
}
}
