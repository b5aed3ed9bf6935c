set here [file dirname [info script]]
set core_clock clk_scan
source $here/core_clocks.tcl
source $here/scan_clock.tcl

# SHIFT MODE
# test_mode is static high in test, which lets the mux select clk_scan. scan_en is timed.
set_case_analysis 1 [get_ports test_mode]

# CLOCK MUX ON CLK_SCAN
# The mux passes clk_scan: the gated clk_a and clk_b are held low at the OR gate, so both are timed
# only up to their own enable flops and clock gates.
set_case_analysis 0 [get_pins {*.u_clock_or/A *.u_clock_or/B}]

source $here/lane_ports.tcl
source $here/lane_scan_ports.tcl
source $here/clock_mux.tcl
source $here/lane_crossings.tcl
source $here/derates.tcl
