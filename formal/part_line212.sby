# Miter of the partition and its mutant copy, proof on the mutant and case on a mutant that shows
[tasks]
proof
case

[options]
proof: mode prove
proof: depth 1
case: mode bmc
case: depth 4

[engines]
proof: smtbmc --unroll z3 -- --noincr
case: smtbmc --keep-going --unroll z3 -- --noincr

[script]
read_verilog -sv -lib log_sram_pins.sv
read_slang --top part_line212_miter rwv_pkg.sv sram_1p256x64.sv lms_chan.sv rec_log.sv rwv_part.sv mutant/lms_chan.sv mutant/rec_log.sv mutant/rwv_part.sv part_line212_miter.sv

# The log memory of both copies reads the same free data
cd part_line212_miter
connect -set u_original.u_log.u_log.macro_dout log_read_data
connect -set u_mutant.u_log.u_log.macro_dout log_read_data
cd ..
delete t:RM_IHPSG13_1P_256x64_c2_bm_bist
prep -top part_line212_miter

[files]
log_sram_pins.sv
part_line212_miter.sv
registers.svh $FORMAL_INPUTS/registers.svh
rwv_pkg.sv $FORMAL_RTL/rwv_pkg.sv
sram_1p256x64.sv $FORMAL_RTL/sram_1p256x64.sv
lms_chan.sv $FORMAL_RTL/lms_chan.sv
rec_log.sv $FORMAL_RTL/rec_log.sv
rwv_part.sv $FORMAL_RTL/rwv_part.sv
mutant/lms_chan.sv $FORMAL_INPUTS/lms_chan.sv
mutant/rec_log.sv $FORMAL_INPUTS/rec_log.sv
mutant/rwv_part.sv $FORMAL_INPUTS/rwv_part.sv
