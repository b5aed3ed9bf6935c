set here [file dirname [info script]]
set core_clock clk_a
set fe_clock clk_fe
set dm_clock clk_dm
source $here/core_clocks.tcl
source $here/stream_clocks.tcl

# MISSION MODE
# test_mode and scan_en are static low outside test, which also passes clk_fe and clk_dm.
set_case_analysis 0 [get_ports {test_mode scan_en}]
# The tester clock is stopped outside test, so the mux's clk_scan flops hold their reset state.
set_case_analysis 0 [get_ports clk_scan]

# CLOCK MUX ON CLK_A
# clk_a and clk_b are physically exclusive behind the mux, and this mode passes clk_a. The gated
# clk_b and clk_scan are held low at the OR gate, so clk_b is timed only up to its own enable
# flops and clock gate.
set_case_analysis 0 [get_pins {u_clock_mux.u_clock_or/B u_clock_mux.u_clock_or/C}]
# Every lane's mux passes clk_a as well. The lane views time the lane's ports against each
# input clock, so the other one is held at the lane pins, and the lane's own mux flops are timed
# in the lane's sign-off.
set_case_analysis 0 [get_pins {u_lane*/clk_b}]

source $here/top_ports.tcl
source $here/mission_scan_ports.tcl
source $here/scan_lockups.tcl
source $here/clock_mux.tcl
source $here/top_crossings.tcl
source $here/fifo_crossings.tcl
source $here/derates.tcl
source $here/sram_derates.tcl
