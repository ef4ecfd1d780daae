# Deliberately bad constraints: the top's functional mode with two cycles for the clock gate enables.
# The clock report must find the multicycle exception.
source constraints/rwv_top.func.sdc
set_multicycle_path 2 -setup -to [get_pins u_gate_ctl.u_gate_*.u_cell/GATE]
set_multicycle_path 1 -hold -to [get_pins u_gate_ctl.u_gate_*.u_cell/GATE]
