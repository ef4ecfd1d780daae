# Clock latency and skew at the registers and macros of each clock, at every corner, and the worst
# slacks, for the stage's log on the parasitics that the stage last estimated
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  report_clock_latency -scene $corner -digits 3
  report_clock_skew -scene $corner -digits 3
}
report_worst_slack -max
report_worst_slack -min
report_tns
