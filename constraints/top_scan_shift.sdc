set here [file dirname [info script]]
set core_clock clk_scan
set fe_clock clk_scan
set dm_clock clk_scan
source $here/core_clocks.tcl
source $here/stream_clocks.tcl
source $here/scan_clock.tcl

# SHIFT MODE
# test_mode is static high in test: the core mux may select clk_scan, and the clk_fe and clk_dm
# domains are handed to clk_scan by their test muxes. scan_en is timed.
set_case_analysis 1 [get_ports test_mode]

# CLOCK MUX ON CLK_SCAN
# The mux passes clk_scan: the gated clk_a and clk_b are held low at the OR gate, so both are timed
# only up to their own enable flops and clock gates.
set_case_analysis 0 [get_pins {u_clock_mux.u_clock_or/A u_clock_mux.u_clock_or/B}]
# Every lane's mux passes clk_scan as well. The lane views time the lane's ports against each
# input clock, so the others are held at the lane pins, and the lane's own mux flops are timed
# in the lane's sign-off.
set_case_analysis 0 [get_pins {u_lane*/clk_a u_lane*/clk_b}]

source $here/top_ports.tcl
source $here/top_scan_ports.tcl
source $here/clock_mux.tcl
source $here/top_crossings.tcl
source $here/derates.tcl
source $here/sram_derates.tcl
