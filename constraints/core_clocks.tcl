# CORE CLOCKS
# Periods are rounded down to 1 fs and setup uncertainty (3% of the period) up to 0.01 ps.
create_clock -name clk_a -period 904.224 [get_ports clk_a]
create_clock -name clk_b -period 1017.252 [get_ports clk_b]
set_clock_uncertainty -setup 27.13 [get_clocks clk_a]
set_clock_uncertainty -setup 30.52 [get_clocks clk_b]
set_clock_uncertainty -hold 8 [get_clocks {clk_a clk_b}]
