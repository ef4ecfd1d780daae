# Ometepe-RWV partition (rwv_part), placed four times in rwv_top.
# Port budgets of the partition are not locked: they follow the top's floorplan.
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # twice the estimate of about 18,000 cells

[limits]
ir_drop_pct = 2.0              # share of the 3% per rail; rwv_top keeps 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Outline at RTL freeze: 988.80 x 967.68 um, 54% utilization at the start
[[goal]]
figure = "die_area_um2"
max = 957000
