# CLOCK SELECT
# clk_sel comes from the top's clock controller and is sampled by one two-flop synchronizer per mux
# input, so it is bounded and not checked for hold.
set_max_delay 800 -ignore_clock_latency -from [get_ports {clk_sel[*]}]
set_false_path -hold -from [get_ports {clk_sel[*]}]

# CLOCK ACKNOWLEDGE
# clk_ack shows the enabled input and changes on any of the three clocks. The top synchronizes it.
set_max_delay 800 -ignore_clock_latency -to [get_ports {clk_ack[*]}]
set_false_path -hold -to [get_ports {clk_ack[*]}]

# MUX RESET
# rst_core_n resets the mux flops asynchronously and is released with no relation to the three
# input clocks, so its release is bounded and not checked for hold.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
