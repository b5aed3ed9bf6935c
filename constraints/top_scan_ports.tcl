# SCAN PORTS
set scan [at_mean_arrival clk_scan]
set_input_delay {*}$scan -max 4000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$scan -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$scan -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]
