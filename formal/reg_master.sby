# Miter of the register access given the read data of original and mutant partitions
[tasks]
proof
case

[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
read_slang --top reg_master_miter rwv_pkg.sv reg_master.sv reg_master_miter.sv
prep -top reg_master_miter

[files]
reg_master_miter.sv
rwv_pkg.sv $FORMAL_RTL/rwv_pkg.sv
reg_master.sv $FORMAL_INPUTS/reg_master.sv
