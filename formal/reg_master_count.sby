# The register access's answer to REWRITE_COUNT on every data bit
[tasks]
proof
case

[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
read_slang --top reg_master_count_properties rwv_pkg.sv reg_master.sv reg_master_count_properties.sv
prep -top reg_master_count_properties

[files]
reg_master_count_properties.sv
rwv_pkg.sv $FORMAL_RTL/rwv_pkg.sv
reg_master.sv $FORMAL_INPUTS/reg_master.sv
