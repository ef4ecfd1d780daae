# Deliberately bad constraints: the top's functional mode with a clock-path slew limit of 20 ps, which
# no tree meets. The clock report must measure the tree against it and fail.
source constraints/rwv_top.func.sdc
set_max_transition 0.02 -clock_path [all_clocks]
