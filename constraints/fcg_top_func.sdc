# fcg_top, functional mode

# Clocks
create_clock -name clk -period 7.14 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan control
# A flow whose repair should also see the shift paths sets SCAN_FREE in its environment and leaves both pins free.
if {![info exists ::env(SCAN_FREE)]} {
    # scan_en is 0 in operation, so the scan inputs of the flip-flops are left to the shift mode.
    set_case_analysis 0 [get_ports scan_en]
    # test_mode is 0 in operation, so the clock gates follow their enables and the resets come from their synchronizers.
    set_case_analysis 0 [get_ports test_mode]
}

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Update request
set_input_delay {*}$core -max 2.9 [get_ports update_sync]
set_input_delay {*}$core -min 0.0 [get_ports update_sync]

# Coefficient bus
set coefficient_bus [get_ports {coef_valid coef_i[*] coef_q[*] coef_index[*]}]
set_output_delay {*}$core -max 3.2 $coefficient_bus
set_output_delay {*}$core -min 0.0 $coefficient_bus
set_input_delay {*}$core -max 3.6 [get_ports coef_ready]
set_input_delay {*}$core -min 0.0 [get_ports coef_ready]

# Register ring
# The board launches ring data from its own ring_clk edge, so these delays count from the clock pin and
# not from the mean arrival at our registers.
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay -clock ring_clk -max 16.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay -clock ring_clk -max 18.0 $ring_outputs
set_output_delay -clock ring_clk -min 0.0 $ring_outputs

# Scan ports
# Chains 0 to 8 run on clk and chain 9 on ring_clk.
set core_share [expr {0.4 * 7.14}]
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$core -max $core_share $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$core -max $core_share $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs

set ring_share [expr {0.4 * 40.0}]
set_input_delay {*}$ring -max $ring_share [get_ports {scan_in[9]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring -max $ring_share [get_ports {scan_out[9]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[9]}]

# Resets
# Both resets are asserted asynchronously and released through a synchronizer in each domain that uses them,
# so their paths get a bound and no hold check.
set_max_delay 7.14 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock crossings
# clk and ring_clk have no fixed phase. Every path between them ends on a synchronizer or on a held word that a
# synchronized handshake qualifies, so it is bounded to one core period and has no hold check.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
