# CHANNELIZER AND DEMODULATOR CLOCKS
create_clock -name clk_fe -period 4069.010 [get_ports clk_fe]
create_clock -name clk_dm -period 1356.336 [get_ports clk_dm]
set_clock_uncertainty -setup 122.08 [get_clocks clk_fe]
set_clock_uncertainty -setup 40.70 [get_clocks clk_dm]
set_clock_uncertainty -hold 8 [get_clocks {clk_fe clk_dm}]
