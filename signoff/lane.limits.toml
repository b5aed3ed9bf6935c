kind = "block"
kit = "asap7"
cells = 48000                       # twice the lane's estimate of 24,000

[limits]
ir_drop_pct = 0.7                   # 2.5% per rail, shared with the top's 1.8%

[timing]
max_delay_ns = 0.8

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
name = "clk_scan"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[goal]]
figure = "die_area_um2"             # outline at RTL freeze, 51.84 x 129.6 um at 62% utilization
max = 6718.5
