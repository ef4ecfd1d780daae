# The partition's RTL against an earlier commit's, at the ports of rwv_part, cycle for cycle.
# Run as yosys -c with REFERENCE and REVISED (folders holding the RTL files) and OUTPUT (a folder).
set files {rwv_pkg.sv sram_1p256x64.sv lms_chan.sv rec_log.sv rwv_part.sv}

# Each level flattened, with the log SRAM cut out: its pins become ports of the level, so that both
# see the same read data and must drive the same address, data and enables
foreach {name folder} [list reference $::env(REFERENCE) revised $::env(REVISED)] {
  yosys read_slang --top rwv_part [file join [file dirname [info script]] log_sram_pins.sv] \
    {*}[lmap file $files {file join $folder $file}]
  yosys hierarchy -top rwv_part
  yosys proc
  yosys flatten
  yosys expose -evert t:RM_IHPSG13_1P_256x64_c2_bm_bist
  yosys rename rwv_part $name
  yosys design -stash $name
}
yosys design -copy-from reference -as reference reference
yosys design -copy-from revised -as revised revised

# Miter: one output that is 1 whenever any output differs. Registers start at 0, the state that the
# asynchronous reset gives, and the reset stays an input that the proof may assert at any cycle.
yosys miter -equiv -flatten -ignore_gold_x reference revised miter
yosys hierarchy -top miter
yosys async2sync
yosys techmap
yosys dffunmap
yosys setundef -undriven -zero
yosys setundef -init -zero
yosys aigmap
yosys write_aiger -zinit -map $::env(OUTPUT)/miter.map $::env(OUTPUT)/miter.aig
yosys stat
