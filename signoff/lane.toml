include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

# MODES
[[mode]]
name = "func_a"
sdc = ["constraints/lane_func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/lane_func_b.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/lane_scan_shift.sdc"]

# PORT BUDGETS
# The lane's share of the paths to and from the top, as derived with the lane's port constraints.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rd_*"
input_ns = [0.0, 0.605]

[[timing.port]]
name = "rep_*"
input_ns = [0.0, 0.605]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "hyp_*"
output_ns = [0.0, 0.31]

[[timing.port]]
name = "pwr_arm"
output_ns = [0.0, 0.31]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS OF THE BENCH
# The lane is tested where it stands in the top's testbench, which holds the SRAMs.
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# FURTHER BENCH
# The design's bench holds twelve runs. A not-allowed symbol start whose live word comes before a
# hypothesis's first correlator word, which only a switch delays, shows a lane input that takes
# every start as allowed.
[[extra_bench]]
top = "bsd_tb"
files = [
  "rtl/bsd_buffer_ctrl.sv",
  "rtl/bsd_clock_ctrl.sv",
  "rtl/bsd_config.sv",
  "rtl/bsd_decision.sv",
  "rtl/bsd_ingress_fifo.sv",
  "rtl/bsd_regfile_64x64.sv",
  "rtl/bsd_replay_engine.sv",
  "rtl/bsd_replay_fifo.sv",
  "rtl/bsd_replica_ctrl.sv",
  "rtl/bsd_replay_lead.sv",
  "rtl/bsd_reset_sync.sv",
  "rtl/bsd_reset_sync_foreign.sv",
  "rtl/bsd_sram_256x256.sv",
  "rtl/bsd_sram_256x64.sv",
  "rtl/bsd_sync_2ff.sv",
  "rtl/bsd_test_clock_mux.sv",
  "rtl/bsd_top.sv",
  "tb/bsd_tb.sv"
]
plusargs = ["+test=clock_switch_unallowed_pair"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["clk_sel"]
to = ["u_clock_mux.mux_sync_a", "u_clock_mux.mux_sync_b", "u_clock_mux.mux_sync_scan"]
gated_by = ["clk_sel", "u_clock_mux.mux_sync_a_running", "u_clock_mux.mux_sync_b_running", "u_clock_mux.mux_sync_scan_running"]
reason = "the select from the top's controller enters each mux input's enable synchronizer; its two bits are decoded together, which is safe because the controller holds them until every mux acknowledges"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.mux_sync_a_running", "u_clock_mux.mux_sync_b_running", "u_clock_mux.mux_sync_scan_running"]
to = ["u_clock_mux.mux_sync_a", "u_clock_mux.mux_sync_b", "u_clock_mux.mux_sync_scan"]
gated_by = ["clk_sel", "u_clock_mux.mux_sync_a_running", "u_clock_mux.mux_sync_b_running", "u_clock_mux.mux_sync_scan_running"]
reason = "an input's enable request waits until the other inputs' gates are closed, whose flags run on their own clocks"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
reason = "the core reset clears the mux flops, which feed each other's requests and so form no plain chain. At its release the select is clk_a and both other running flags are 0, so request_a is 1 and mux_sync_a[0] takes a 1 at the first clk_a edge, which the release may reach inside its recovery window. That flop is the first stage of a two-flop synchronizer, and every other mux flop keeps its reset value, so a late release only starts clk_a one clk_a cycle later. The top holds the lane in rst_n until the acknowledges of all nine muxes agree, so muxes that open clk_a in different cycles are harmless."
