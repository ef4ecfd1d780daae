# Deliberately bad constraints: the top's functional mode with a clk_core setup uncertainty longer than
# its period. Flat timing must fail setup.
source constraints/rwv_top.func.sdc
set_clock_uncertainty -setup 9.0 [get_clocks clk_core]
