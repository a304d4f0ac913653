# fcg_partition, scan shift

# Shift clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan control
# scan_en is 1 for the whole shift, so every flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1 in shift, so every clock gate is transparent.
set_case_analysis 1 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Boundary budget
# The split of the functional mode is kept, so the top side takes 60% of the shift period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set boundary [expr {0.6 * 50.0}]

set_input_delay {*}$core -max $boundary [all_inputs -no_clocks]
set_input_delay {*}$core -min 0.0 [all_inputs -no_clocks]

set_output_delay {*}$core -max $boundary [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
