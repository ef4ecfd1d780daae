# Miter of the gate control fed the idle of original and mutant partitions
[tasks]
proof
case

[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
read_verilog -sv -lib gate_cell_box.sv
read_slang --top gate_ctl_miter clk_gate.sv gate_ctl.sv gate_ctl_miter.sv

# The gate cells' clocks are left free, since the miter compares their enable
delete t:sg13g2_slgcp_1
prep -top gate_ctl_miter

[files]
gate_cell_box.sv
gate_ctl_miter.sv
clk_gate.sv $FORMAL_RTL/clk_gate.sv
gate_ctl.sv $FORMAL_INPUTS/gate_ctl.sv
