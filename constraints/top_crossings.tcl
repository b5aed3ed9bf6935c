# RESET INPUTS
# The three resets are asserted at any time. Each enters a reset synchronizer in every domain that
# it resets, and rst_core_n also clears the mux flops here and in the lanes, so only their release
# is bounded and none is checked for hold.
set reset_ports [get_ports {rst_core_n rst_fe_n rst_dm_n}]
set_max_delay 800 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# CLOCK SELECT PORT
# clk_sel is static between switches and enters the controller's two-flop synchronizer.
set_max_delay 800 -ignore_clock_latency -from [get_ports {clk_sel[*]}]
set_false_path -hold -from [get_ports {clk_sel[*]}]

# LANE CLOCK SELECT
# The select register drives the lane muxes, whose synchronizers sample it on each input clock.
# The lane pins that a mode holds leave only the core clock here, so hold stays checked.
set_max_delay 800 -ignore_clock_latency -to [get_pins {u_lane*/clk_sel[*]}]

# CLOCK ACKNOWLEDGES
# Every mux reports its input on the clocks that it gates, and the controller synchronizes the
# nine acknowledges on the core clock.
set_max_delay 800 -ignore_clock_latency -from [get_pins {u_lane*/clk_ack[*]}]
set_false_path -hold -from [get_pins {u_lane*/clk_ack[*]}]
set top_ack_stage [get_pins {u_clock_ctrl.u_sync_acks.sync_first[16]*/D u_clock_ctrl.u_sync_acks.sync_first[17]*/D}]
set idle_inputs [get_clocks -quiet [lsearch -all -inline -exact -not {clk_a clk_b clk_scan} $core_clock]]
# the top mux's own flags, launched on the inputs that the core clock does not use
set_max_delay 800 -ignore_clock_latency -from $idle_inputs -to $top_ack_stage
set_false_path -hold -from $idle_inputs -to $top_ack_stage
