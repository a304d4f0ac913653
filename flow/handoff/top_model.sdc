# Clocks and operating mode only. Port delays and driving cells would be
# counted into every arc of the timing model.
create_clock -name clk -period 7.14 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
