# rwv_top in scan shift, with both clocks at 25 MHz from the tester
source /opt/signoff/sdc.tcl

# clk_core, 25 MHz in scan shift
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_ring, 25 MHz
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.25 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Scan shift holds scan_mode high, so the synchronized resets follow the reset ports.
set_case_analysis 1 [get_ports scan_mode]
# Scan shift holds scan_en high, so the scan flops take their chain input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_ring}]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# Read channel, south edge
set_input_delay {*}$core_clock -max 4.2 [get_ports {rd_sample[*] rd_valid}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {rd_sample[*] rd_valid}]

# Write formatter, west edge
set_input_delay {*}$core_clock -max 3.3 [get_ports {wr_bit[*] wr_valid wr_gate}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {wr_bit[*] wr_valid wr_gate}]

# Grading stream, west edge
set_output_delay {*}$core_clock -max 3.7 [get_ports {grade_data[*] grade_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {grade_data[*] grade_valid}]
set_input_delay {*}$core_clock -max 4.6 [get_ports grade_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports grade_ready]

# Register ring on clk_ring, north edge
set_input_delay {*}$ring_clock -max 18.0 [get_ports {ring_in_data[*] ring_in_valid ring_in_first}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_data[*] ring_in_valid ring_in_first}]
set_output_delay {*}$ring_clock -max 18.0 [get_ports {ring_out_data[*] ring_out_valid ring_out_first}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out_data[*] ring_out_valid ring_out_first}]

# Scan chains, 0 to 47 on clk_core and 48 on clk_ring
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 48} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 2.0 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 2.0 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ring_clock -max 2.0 [get_ports {scan_in[48]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[48]}]
set_output_delay {*}$ring_clock -max 2.0 [get_ports {scan_out[48]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[48]}]

# Scan enable, held by case analysis here and left free in the layout flow
set_input_delay {*}$core_clock -max 2.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]

# Resets, driven by the tester like its other inputs
# scan_mode takes each reset around its synchronizer to every flop of its own domain, so both ports are
# timed on that domain's shift clock, with recovery and removal checked at every flop.
set_input_delay {*}$core_clock -max 2.0 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$ring_clock -max 2.0 [get_ports rst_ring_n]
set_input_delay {*}$ring_clock -min 0.0 [get_ports rst_ring_n]

# Crossings between clk_ring and clk_core
# Every crossing passes sync_2ff or a holding register under a synchronized handshake, bounded to one clk_core period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The same bound for the acknowledge and the read data going back to the ring side.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The synchronizers and the handshake take the place of hold checks from clk_ring to clk_core.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The synchronizers and the handshake take the place of hold checks from clk_core to clk_ring.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
