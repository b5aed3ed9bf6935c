set here [file dirname [info script]]
set core_clock clk_b
source $here/core_clocks.tcl

# MISSION MODE
# test_mode and scan_en are static low outside test.
set_case_analysis 0 [get_ports {test_mode scan_en}]
# The tester clock is stopped outside test, so the mux's clk_scan flops hold their reset state.
set_case_analysis 0 [get_ports clk_scan]

# CLOCK MUX ON CLK_B
# clk_a and clk_b are physically exclusive behind the mux, and this mode passes clk_b. The gated
# clk_a and clk_scan are held low at the OR gate, so clk_a is timed only up to its own enable
# flops and clock gate.
set_case_analysis 0 [get_pins {*.u_clock_or/A *.u_clock_or/C}]

source $here/lane_ports.tcl
source $here/mission_scan_ports.tcl
source $here/lane_mission_scan_out.tcl
source $here/clock_mux.tcl
source $here/lane_crossings.tcl
source $here/derates.tcl
