# SCAN PORTS IN MISSION MODE
# Outside test the tester holds scan_in static, and the first flop of each chain takes it only
# while scan_en is high, so the input is bounded like an asynchronous port and not checked for hold.
set_max_delay 800 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
