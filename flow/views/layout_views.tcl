# Routed netlist of a level without and with its supply pins, and its LEF abstract where LEF is given.
# The netlist without supplies leaves out the cells without signal pins (fill and decoupling capacitors),
# as sign-off's netlist of the layout does, and keeps the antenna diodes that the parasitics name; the
# one with supplies keeps every cell, for LVS.
read_db $::env(DATABASE)

# Cells without signal pins
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
puts "left out of the netlist without supplies: $physical"

write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(POWER_NETLIST)
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
