# Ometepe-RWV top level (rwv_top) with four rwv_part instances and eight history SRAMs.
kind = "block"
kit = "ihp-sg13g2"
# Twice the corrected estimate of about 37,000 top-level cells. The first estimate of 11,000 left out
# the history banks' word buffers and the correlator's lag sums (first synthesis, RTL freeze).
cells = 74000

[limits]
ir_drop_pct = 1.0              # share of the 3% per rail; rwv_part keeps 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Read channel, south edge
[[timing.port]]
name = "rd_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.2]
against = "mean"

# Write formatter, west edge
[[timing.port]]
name = "wr_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.3]
against = "mean"

# Grading stream outputs, west edge
[[timing.port]]
name = "grade_valid"
modes = ["func", "shift"]
output_ns = [0.0, 3.7]
against = "mean"

[[timing.port]]
name = "grade_data*"
modes = ["func", "shift"]
output_ns = [0.0, 3.7]
against = "mean"

# Register ring on clk_ring, north edge
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
against = "mean"

[[goal]]
figure = "bench_samples_per_cycle"
min = 32.0

# Outline at RTL freeze: 4,065.60 x 1,640.52 um, 52% utilization at the start
[[goal]]
figure = "die_area_um2"
max = 6670000
