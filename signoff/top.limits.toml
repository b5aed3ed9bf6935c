kind = "block"
kit = "asap7"
cells = 28000                       # twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 1.8                   # 2.5% per rail, shared with the lane's 0.7%

[timing]
max_delay_ns = 0.8                  # Gray pointer buses and other crossings

[[timing.clock]]
name = "clk_a"
modes = ["func_a", "func_b", "scan_shift"]
period_ns = 0.9042245               # 1,105.92 MHz
uncertainty_ns = [0.008, 0.027127]  # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = "clk_b"
modes = ["func_a", "func_b", "scan_shift"]
period_ns = 1.0172526               # 983.04 MHz
uncertainty_ns = [0.008, 0.030518]

[[timing.clock]]
name = "clk_fe"
modes = ["func_a", "func_b", "scan_shift"]
period_ns = 4.0690104               # 245.76 MHz
uncertainty_ns = [0.008, 0.122071]

[[timing.clock]]
name = "clk_dm"
modes = ["func_a", "func_b", "scan_shift"]
period_ns = 1.3563368               # 737.28 MHz
uncertainty_ns = [0.008, 0.040691]

[[timing.clock]]
name = "clk_scan"
modes = ["scan_shift"]
period_ns = 10.0                    # 100 MHz tester clock
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "in_*"                       # ingress stream on clk_fe
modes = ["func_a", "func_b"]
input_ns = [0.0, 1.83]
output_ns = [0.0, 1.83]             # in_ready
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rp_*"                       # replay AXI4-Stream on clk_dm
modes = ["func_a", "func_b"]
input_ns = [0.0, 0.61]              # rp_tready
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"                     # scan_en, scan_in, scan_out on clk_scan
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeregfile_64x64 = 0.8

[[goal]]
figure = "bench_hypothesis_cycles"  # worst hypothesis of the workload, 64-offset window
max = 2300

[[goal]]
figure = "die_area_um2"             # outline at RTL freeze, 228.528 x 570.24 um
max = 130316
