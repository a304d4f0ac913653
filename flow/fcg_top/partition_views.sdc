# Clock only. A driving cell or port delay here would be counted into every
# arc of the timing model, and the top already times its own drivers.
create_clock -name clk -period 7.14 [get_ports clk]
