# rwv_part in scan shift, with clk_core at 25 MHz from the tester
source /opt/signoff/sdc.tcl

# clk_core, 25 MHz in scan shift, through the regional clock gate held open
create_clock -name clk_core -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Scan shift holds scan_mode high at the top, and the partition receives it unchanged.
set_case_analysis 1 [get_ports scan_mode]
# Scan shift holds scan_en high, so the scan flops take their chain input.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# The clock port's driver stands alone, because the partition's timing views for the top are written without it.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival, which the top balances with its own registers.
# The three groups follow the wire lengths of the top floorplan (see the specification, Floorplan).
set core_clock [at_mean_arrival clk_core]

# Samples from the rd_port strip right below the south edge
set south_inputs [get_ports {smp_data[*] smp_valid smp_pos[*]}]
set_input_delay {*}$core_clock -max 1.5 $south_inputs
set_input_delay {*}$core_clock -min 0.0 $south_inputs

# Known-bit stream, track state and flush from the bank column above, down the gap beside it
set stream_inputs [get_ports {kb_bit[*] kb_qual[*] kb_adv trk_acq[*] trk_unver[*] flush}]
set_input_delay {*}$core_clock -max 2.5 $stream_inputs
set_input_delay {*}$core_clock -min 0.0 $stream_inputs

# Configuration from the ring node's shadow registers in the north-west corner. The channels compute their
# energy limits from it in the same cycle, so it keeps 0.5 ns less than the other inputs from the west end.
set configuration [get_ports {cfg_*}]
set_input_delay {*}$core_clock -max 3.5 $configuration
set_input_delay {*}$core_clock -min 0.0 $configuration

# Register bus, record handshake and reset from the west end of the die
set west_inputs [get_ports {reg_req reg_addr[*] rec_ready rst_n}]
set_input_delay {*}$core_clock -max 4.0 $west_inputs
set_input_delay {*}$core_clock -min 0.0 $west_inputs
set west_outputs [get_ports {rec_data[*] rec_valid reg_rdata[*] reg_ack lost[*] idle}]
set_output_delay {*}$core_clock -max 3.5 $west_outputs
set_output_delay {*}$core_clock -min 0.0 $west_outputs

# Scan chains, wired through the top to its scan ports
set_input_delay {*}$core_clock -max 3.5 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 3.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Scan enable, held by case analysis here and left free in the layout flow
set_input_delay {*}$core_clock -max 3.5 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
