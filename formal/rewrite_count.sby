# The merger's rewrite count: wrap, hold and reset
[tasks]
proof
case

[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
read_slang --top rewrite_count_properties rec_merge.sv rewrite_count_properties.sv
prep -top rewrite_count_properties

[files]
rewrite_count_properties.sv
rec_merge.sv $FORMAL_INPUTS/rec_merge.sv
