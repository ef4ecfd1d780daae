# Deliberately bad constraints: the top's functional mode with the clock gate enables cut by a false path.
# The clock report must find the enables untimed.
source constraints/rwv_top.func.sdc
set_false_path -to [get_pins u_gate_ctl.u_gate_*.u_cell/GATE]
