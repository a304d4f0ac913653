# fcg_top, scan shift

# Clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan control
# scan_en is 1 for the whole shift, so every flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1 in shift, so the clock gates are transparent and every reset pin follows its reset port.
set_case_analysis 1 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set share [expr {0.4 * 50.0}]

# Core side
set core_inputs [get_ports {rst_n update_sync coef_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$core -max $share $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {coef_valid coef_i[*] coef_q[*] coef_index[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$core -max $share $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Ring side
set ring_inputs [get_ports {ring_rst_n ring_in_data[*] ring_in_frame scan_in[9]}]
set_input_delay {*}$ring -max $share $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame scan_out[9]}]
set_output_delay {*}$ring -max $share $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Clock crossings
# The two shift clocks enter on separate pins with no fixed phase, so paths between their registers are
# bounded as in operation. The bounds start at registers so that rst_n, which is timed against clk here,
# keeps its port budget where it reaches the ring side's copy of the core reset.
set ring_registers [all_registers -clock ring_clk]
set core_registers [all_registers -clock clk]
set_max_delay 7.14 -ignore_clock_latency -from $ring_registers -to [get_clocks clk]
set_false_path -hold -from $ring_registers -to [get_clocks clk]
set_max_delay 7.14 -ignore_clock_latency -from $core_registers -to [get_clocks ring_clk]
set_false_path -hold -from $core_registers -to [get_clocks ring_clk]
