# Clock latency and skew at the registers and macros of each clock, and the worst slacks, for the stage's
# log on the parasitics that the stage last estimated
report_clock_latency -digits 3
report_clock_skew -digits 3
report_worst_slack -max
report_worst_slack -min
report_tns
