# LANE SCAN OUTPUTS IN MISSION MODE
# Nothing reads a lane's scan_out outside test, so the end of each chain is bounded like an
# asynchronous port and not checked for hold. The top gates its own scan_out ports with
# test_mode, which holds them constant in the mission modes, so they have no path there.
set_max_delay 800 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
