# Arrivals at the loads of the clock ports' nets when each port is an ideal source, for the clock report:
# the constraints that it reads leave out the clock ports' driving cell. Reads what load_levels.tcl reads.
source [file join [file dirname [info script]] load_levels.tcl]

foreach port {clk_core clk_ring} {
  set net [get_nets -quiet -of_objects [get_ports $port]]
  if {![llength $net]} {
    give_up "$port drives no net"
  }
  foreach pin [get_pins -of_objects $net] {
    say [format "%s %s %.6f %.6f" $port [get_full_name $pin] [get_property $pin arrival_max_rise] \
      [get_property $pin arrival_min_rise]]
  }
}
finish
