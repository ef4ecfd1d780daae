# Deliberately bad constraints: the top's functional mode with the on-chip variation derates taken back.
# The clock report must refuse to judge the insertion delay window without them.
source constraints/rwv_top.func.sdc
set_timing_derate -early 1.0
set_timing_derate -late 1.0
