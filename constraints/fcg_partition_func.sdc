# fcg_partition, functional mode

# Core clock
create_clock -name clk -period 7.14 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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
    # test_mode is 0 in operation, so every clock gate follows its own enable.
    set_case_analysis 0 [get_ports test_mode]
}

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Boundary budget
# The top side of every partition port takes 60% of the period and the partition keeps 40%. The same
# budget serves all four placements. rst_n comes from the top's reset synchronizer, so it is timed like the others.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set boundary [expr {0.6 * 7.14}]

set_input_delay {*}$core -max $boundary [all_inputs -no_clocks]
set_input_delay {*}$core -min 0.0 [all_inputs -no_clocks]

set_output_delay {*}$core -max $boundary [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
