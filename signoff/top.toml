include = "signoff/top.limits.toml"
design = "designs/top.json"

# The routed top is timed with the views of the routed lane, every clock of the
# lane through its tree (make lane-views). The placed top takes the placed
# lane's (-D lane_views=build/lane).
[vars]
lane_views = "build/lane/routed_views"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# MODES
[[mode]]
name = "func_a"
sdc = ["constraints/top_func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/top_func_b.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/top_scan_shift.sdc"]

# PORT DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# STREAMS IN SHIFT
# In shift the ingress and replay registers run on clk_scan, and their ports keep the functional budgets.
[[timing.port]]
name = "in_*"
modes = ["scan_shift"]
input_ns = [0.0, 1.83]
output_ns = [0.0, 1.83]

[[timing.port]]
name = "rp_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.68]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "bsd_lane"
lef = "build/lane/bsd_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "$lane_views/bsd_lane_SS.lib", typical = "$lane_views/bsd_lane_TT.lib", fast = "$lane_views/bsd_lane_FF.lib" }

# FURTHER BENCHES
# The design's bench holds twelve runs. The same testbench runs the lead-in cases, and the cases
# of a configuration sent right after a core reset, clock switches while passes run, beats come
# back to back or rst_fe_n is asserted, fe resets inside the passes, a TIMING beat that starts
# an allowed symbol during a hypothesis and the live reads of a backlog after a switch, as two
# more benches. A third holds the arms whose live word is followed closely by the start of the
# next symbol and a start that is not allowed read during a switch, so that no bench holds more
# than the twelve runs of the design's.
[[extra_bench]]
top = "bsd_tb"
files = ["tb/bsd_tb.sv"]
plusargs = [
  "+test=lead_one",
  "+test=lead_max",
  "+test=lead_wrap",
  "+test=lead_lapped",
  "+test=lead_change",
  "+test=lead_reset_core",
  "+test=lead_reset_fe",
  "+test=lead_ready_in",
  "+test=lead_ready_past",
  "+test=workload_lead",
  "+test=workload_lead_b",
]

[[extra_bench]]
top = "bsd_tb"
files = ["tb/bsd_tb.sv"]
plusargs = [
  "+test=reset_core_ingress",
  "+test=clock_switch_staggered_two",
  "+test=clock_switch_staggered_four",
  "+test=reset_fe_passes_early",
  "+test=reset_fe_passes_late",
  "+test=imaginary_peak",
  "+test=clock_switch_held_beats",
  "+test=clock_switch_first_word_four",
  "+test=clock_switch_first_word_two",
  "+test=clock_switch_reset_fe",
  "+test=timing_realigned_start",
  "+test=live_reads_after_hold",
]

[[extra_bench]]
top = "bsd_tb"
files = ["tb/bsd_tb.sv"]
plusargs = [
  "+test=arm_record_func_b",
  "+test=arm_record_func_a",
  "+test=arm_record_no_round",
  "+test=arm_record_unallowed",
  "+test=clock_switch_unallowed_pair",
]

# SCAN
[[inserted]]
hold = { scan_en = 0, "bsd_lane/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and the scan_out gates are put in after placement, and the chains rewire the lanes' scan inputs, which the RTL ties to 0; with scan_en at 0 a lane reads its scan inputs nowhere, as the lane's own comparison shows"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latches at each change of clock on the scan chains, put in with the chains"

[[allow]]
what = "constant_output"
names = ["rp_tuser[14]", "rp_tuser[15]"]
reason = "reserved bits of the replay tag, which the interface holds at 0"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["clk_sel"]
to = ["u_clock_ctrl.u_sync_select.sync_first"]
reason = "the clock select port is static between switches, and the controller acts on two equal samples"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_ctrl.mux_select"]
to = ["u_clock_mux.mux_sync_a", "u_clock_mux.mux_sync_b"]
gated_by = ["u_clock_ctrl.mux_select", "u_clock_mux.mux_sync_a_running", "u_clock_mux.mux_sync_b_running", "u_clock_mux.mux_sync_scan_running"]
reason = "the controller's select register enters the enable synchronizers of the top mux's clk_a and clk_b inputs (in shift, where the clk_scan input is live, the select register runs on clk_scan itself); its two bits are decoded together, which is safe because the controller holds them until every mux acknowledges"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.mux_sync_a_running", "u_clock_mux.mux_sync_b_running", "u_clock_mux.mux_sync_scan_running"]
to = ["u_clock_mux.mux_sync_a", "u_clock_mux.mux_sync_b", "u_clock_mux.mux_sync_scan", "u_clock_ctrl.u_sync_acks.sync_first"]
gated_by = ["u_clock_ctrl.mux_select", "u_clock_mux.mux_sync_a_running", "u_clock_mux.mux_sync_b_running", "u_clock_mux.mux_sync_scan_running"]
reason = "an input's enable request waits until the other inputs' gates are closed, whose flags run on their own clocks, and the controller reads the top mux's flags as its acknowledge through a synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_gray", "u_ingress_fifo.read_gray", "u_replay_fifo.write_gray", "u_replay_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step"

[[crossing]]
scheme = "reset"
from = ["u_fe_reset.sync_second", "u_core_reset_fe.sync_retime", "u_core_reset.sync_second", "u_dm_reset_core.sync_retime"]
to = ["u_ingress_fifo.u_sync_fe_reset.sync_first", "u_replay_fifo.u_sync_core_reset.sync_first"]
reason = "each FIFO side's reset level is synchronized by the other side, which stays empty until it has seen that side leave reset"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.storage", "u_replay_fifo.tags"]
to = ["u_ingress_fifo.output_entry", "u_replay_fifo.landing_tag"]
reason = "FIFO entries and beat tags are read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["rst_fe_n", "rst_dm_n"]
reason = "asynchronous resets, each taken by a reset synchronizer in every domain that it resets"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.sync_first", "u_core_reset.sync_second", "u_core_reset_fe.u_capture.sync_first", "u_core_reset_fe.u_capture.sync_second", "u_core_reset_dm.u_capture.sync_first", "u_core_reset_dm.u_capture.sync_second"]
reason = "the core reset is taken by a reset synchronizer in every domain that it resets"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_clock_ctrl.mux_select", "u_clock_mux.mux_sync_a", "u_clock_mux.mux_sync_a_running", "u_clock_mux.mux_sync_b", "u_clock_mux.mux_sync_b_running", "u_clock_mux.mux_sync_scan", "u_clock_mux.mux_sync_scan_running", "u_lane*.rst_core_n"]
reason = "the core reset clears the clock select register and every mux's flops directly, so that no mux waits for a stopped clock. At its release the select is clk_a and both other running flags are 0, so request_a is 1 and mux_sync_a[0] takes a 1 at the first clk_a edge, which the release may reach inside its recovery window. That flop is the first stage of a two-flop synchronizer, and every other mux flop keeps its reset value, so a late release only starts clk_a one clk_a cycle later, and the nine muxes may open clk_a in different cycles. The lanes stay in rst_n until all nine acknowledges agree, and the select register does not load before the core clock runs and rst_n is released."

# BUMP FEED POINTS
# Written by scripts/bump_sources.py. Each rail has bumps on a 50 um grid, in rows that
# both rails share, with VSS 25 um west of VDD. Each 16 um pad feeds the M9 straps of its
# rail that pass under it.
[power]
sources.VDD = [["M9", 20.00, 18.00], ["M9", 20.00, 25.00], ["M9", 20.00, 32.00], ["M9", 25.00, 18.00], ["M9", 25.00, 25.00], ["M9", 25.00, 32.00], ["M9", 30.00, 18.00], ["M9", 30.00, 25.00], ["M9", 30.00, 32.00], ["M9", 70.00, 18.00], ["M9", 70.00, 25.00], ["M9", 70.00, 32.00], ["M9", 75.00, 18.00], ["M9", 75.00, 25.00], ["M9", 75.00, 32.00], ["M9", 80.00, 18.00], ["M9", 80.00, 25.00], ["M9", 80.00, 32.00], ["M9", 120.00, 18.00], ["M9", 120.00, 25.00], ["M9", 120.00, 32.00], ["M9", 125.00, 18.00], ["M9", 125.00, 25.00], ["M9", 125.00, 32.00], ["M9", 130.00, 18.00], ["M9", 130.00, 25.00], ["M9", 130.00, 32.00], ["M9", 170.00, 18.00], ["M9", 170.00, 25.00], ["M9", 170.00, 32.00], ["M9", 175.00, 18.00], ["M9", 175.00, 25.00], ["M9", 175.00, 32.00], ["M9", 180.00, 18.00], ["M9", 180.00, 25.00], ["M9", 180.00, 32.00], ["M9", 220.00, 18.00], ["M9", 220.00, 25.00], ["M9", 220.00, 32.00], ["M9", 225.00, 18.00], ["M9", 225.00, 25.00], ["M9", 225.00, 32.00], ["M9", 20.00, 68.00], ["M9", 20.00, 75.00], ["M9", 20.00, 82.00], ["M9", 25.00, 68.00], ["M9", 25.00, 75.00], ["M9", 25.00, 82.00], ["M9", 30.00, 68.00], ["M9", 30.00, 75.00], ["M9", 30.00, 82.00], ["M9", 70.00, 68.00], ["M9", 70.00, 75.00], ["M9", 70.00, 82.00], ["M9", 75.00, 68.00], ["M9", 75.00, 75.00], ["M9", 75.00, 82.00], ["M9", 80.00, 68.00], ["M9", 80.00, 75.00], ["M9", 80.00, 82.00], ["M9", 120.00, 68.00], ["M9", 120.00, 75.00], ["M9", 120.00, 82.00], ["M9", 125.00, 68.00], ["M9", 125.00, 75.00], ["M9", 125.00, 82.00], ["M9", 130.00, 68.00], ["M9", 130.00, 75.00], ["M9", 130.00, 82.00], ["M9", 170.00, 68.00], ["M9", 170.00, 75.00], ["M9", 170.00, 82.00], ["M9", 175.00, 68.00], ["M9", 175.00, 75.00], ["M9", 175.00, 82.00], ["M9", 180.00, 68.00], ["M9", 180.00, 75.00], ["M9", 180.00, 82.00], ["M9", 220.00, 68.00], ["M9", 220.00, 75.00], ["M9", 220.00, 82.00], ["M9", 225.00, 68.00], ["M9", 225.00, 75.00], ["M9", 225.00, 82.00], ["M9", 20.00, 118.00], ["M9", 20.00, 125.00], ["M9", 20.00, 132.00], ["M9", 25.00, 118.00], ["M9", 25.00, 125.00], ["M9", 25.00, 132.00], ["M9", 30.00, 118.00], ["M9", 30.00, 125.00], ["M9", 30.00, 132.00], ["M9", 70.00, 118.00], ["M9", 70.00, 125.00], ["M9", 70.00, 132.00], ["M9", 75.00, 118.00], ["M9", 75.00, 125.00], ["M9", 75.00, 132.00], ["M9", 80.00, 118.00], ["M9", 80.00, 125.00], ["M9", 80.00, 132.00], ["M9", 120.00, 118.00], ["M9", 120.00, 125.00], ["M9", 120.00, 132.00], ["M9", 125.00, 118.00], ["M9", 125.00, 125.00], ["M9", 125.00, 132.00], ["M9", 130.00, 118.00], ["M9", 130.00, 125.00], ["M9", 130.00, 132.00], ["M9", 170.00, 118.00], ["M9", 170.00, 125.00], ["M9", 170.00, 132.00], ["M9", 175.00, 118.00], ["M9", 175.00, 125.00], ["M9", 175.00, 132.00], ["M9", 180.00, 118.00], ["M9", 180.00, 125.00], ["M9", 180.00, 132.00], ["M9", 220.00, 118.00], ["M9", 220.00, 125.00], ["M9", 220.00, 132.00], ["M9", 225.00, 118.00], ["M9", 225.00, 125.00], ["M9", 225.00, 132.00], ["M9", 20.00, 168.00], ["M9", 20.00, 175.00], ["M9", 20.00, 182.00], ["M9", 25.00, 168.00], ["M9", 25.00, 175.00], ["M9", 25.00, 182.00], ["M9", 30.00, 168.00], ["M9", 30.00, 175.00], ["M9", 30.00, 182.00], ["M9", 70.00, 168.00], ["M9", 70.00, 175.00], ["M9", 70.00, 182.00], ["M9", 75.00, 168.00], ["M9", 75.00, 175.00], ["M9", 75.00, 182.00], ["M9", 80.00, 168.00], ["M9", 80.00, 175.00], ["M9", 80.00, 182.00], ["M9", 120.00, 168.00], ["M9", 120.00, 175.00], ["M9", 120.00, 182.00], ["M9", 125.00, 168.00], ["M9", 125.00, 175.00], ["M9", 125.00, 182.00], ["M9", 130.00, 168.00], ["M9", 130.00, 175.00], ["M9", 130.00, 182.00], ["M9", 170.00, 168.00], ["M9", 170.00, 175.00], ["M9", 170.00, 182.00], ["M9", 175.00, 168.00], ["M9", 175.00, 175.00], ["M9", 175.00, 182.00], ["M9", 180.00, 168.00], ["M9", 180.00, 175.00], ["M9", 180.00, 182.00], ["M9", 220.00, 168.00], ["M9", 220.00, 175.00], ["M9", 220.00, 182.00], ["M9", 225.00, 168.00], ["M9", 225.00, 175.00], ["M9", 225.00, 182.00], ["M9", 20.00, 218.00], ["M9", 20.00, 225.00], ["M9", 20.00, 232.00], ["M9", 25.00, 218.00], ["M9", 25.00, 225.00], ["M9", 25.00, 232.00], ["M9", 30.00, 218.00], ["M9", 30.00, 225.00], ["M9", 30.00, 232.00], ["M9", 70.00, 218.00], ["M9", 70.00, 225.00], ["M9", 70.00, 232.00], ["M9", 75.00, 218.00], ["M9", 75.00, 225.00], ["M9", 75.00, 232.00], ["M9", 80.00, 218.00], ["M9", 80.00, 225.00], ["M9", 80.00, 232.00], ["M9", 120.00, 218.00], ["M9", 120.00, 225.00], ["M9", 120.00, 232.00], ["M9", 125.00, 218.00], ["M9", 125.00, 225.00], ["M9", 125.00, 232.00], ["M9", 130.00, 218.00], ["M9", 130.00, 225.00], ["M9", 130.00, 232.00], ["M9", 170.00, 218.00], ["M9", 170.00, 225.00], ["M9", 170.00, 232.00], ["M9", 175.00, 218.00], ["M9", 175.00, 225.00], ["M9", 175.00, 232.00], ["M9", 180.00, 218.00], ["M9", 180.00, 225.00], ["M9", 180.00, 232.00], ["M9", 220.00, 218.00], ["M9", 220.00, 225.00], ["M9", 220.00, 232.00], ["M9", 225.00, 218.00], ["M9", 225.00, 225.00], ["M9", 225.00, 232.00], ["M9", 20.00, 268.00], ["M9", 20.00, 275.00], ["M9", 20.00, 282.00], ["M9", 25.00, 268.00], ["M9", 25.00, 275.00], ["M9", 25.00, 282.00], ["M9", 30.00, 268.00], ["M9", 30.00, 275.00], ["M9", 30.00, 282.00], ["M9", 70.00, 268.00], ["M9", 70.00, 275.00], ["M9", 70.00, 282.00], ["M9", 75.00, 268.00], ["M9", 75.00, 275.00], ["M9", 75.00, 282.00], ["M9", 80.00, 268.00], ["M9", 80.00, 275.00], ["M9", 80.00, 282.00], ["M9", 120.00, 268.00], ["M9", 120.00, 275.00], ["M9", 120.00, 282.00], ["M9", 125.00, 268.00], ["M9", 125.00, 275.00], ["M9", 125.00, 282.00], ["M9", 130.00, 268.00], ["M9", 130.00, 275.00], ["M9", 130.00, 282.00], ["M9", 170.00, 268.00], ["M9", 170.00, 275.00], ["M9", 170.00, 282.00], ["M9", 175.00, 268.00], ["M9", 175.00, 275.00], ["M9", 175.00, 282.00], ["M9", 180.00, 268.00], ["M9", 180.00, 275.00], ["M9", 180.00, 282.00], ["M9", 220.00, 268.00], ["M9", 220.00, 275.00], ["M9", 220.00, 282.00], ["M9", 225.00, 268.00], ["M9", 225.00, 275.00], ["M9", 225.00, 282.00], ["M9", 20.00, 318.00], ["M9", 20.00, 325.00], ["M9", 20.00, 332.00], ["M9", 25.00, 318.00], ["M9", 25.00, 325.00], ["M9", 25.00, 332.00], ["M9", 30.00, 318.00], ["M9", 30.00, 325.00], ["M9", 30.00, 332.00], ["M9", 70.00, 318.00], ["M9", 70.00, 325.00], ["M9", 70.00, 332.00], ["M9", 75.00, 318.00], ["M9", 75.00, 325.00], ["M9", 75.00, 332.00], ["M9", 80.00, 318.00], ["M9", 80.00, 325.00], ["M9", 80.00, 332.00], ["M9", 120.00, 318.00], ["M9", 120.00, 325.00], ["M9", 120.00, 332.00], ["M9", 125.00, 318.00], ["M9", 125.00, 325.00], ["M9", 125.00, 332.00], ["M9", 130.00, 318.00], ["M9", 130.00, 325.00], ["M9", 130.00, 332.00], ["M9", 170.00, 318.00], ["M9", 170.00, 325.00], ["M9", 170.00, 332.00], ["M9", 175.00, 318.00], ["M9", 175.00, 325.00], ["M9", 175.00, 332.00], ["M9", 180.00, 318.00], ["M9", 180.00, 325.00], ["M9", 180.00, 332.00], ["M9", 220.00, 318.00], ["M9", 220.00, 325.00], ["M9", 220.00, 332.00], ["M9", 225.00, 318.00], ["M9", 225.00, 325.00], ["M9", 225.00, 332.00], ["M9", 20.00, 368.00], ["M9", 20.00, 375.00], ["M9", 20.00, 382.00], ["M9", 25.00, 368.00], ["M9", 25.00, 375.00], ["M9", 25.00, 382.00], ["M9", 30.00, 368.00], ["M9", 30.00, 375.00], ["M9", 30.00, 382.00], ["M9", 70.00, 368.00], ["M9", 70.00, 375.00], ["M9", 70.00, 382.00], ["M9", 75.00, 368.00], ["M9", 75.00, 375.00], ["M9", 75.00, 382.00], ["M9", 80.00, 368.00], ["M9", 80.00, 375.00], ["M9", 80.00, 382.00], ["M9", 120.00, 368.00], ["M9", 120.00, 375.00], ["M9", 120.00, 382.00], ["M9", 125.00, 368.00], ["M9", 125.00, 375.00], ["M9", 125.00, 382.00], ["M9", 130.00, 368.00], ["M9", 130.00, 375.00], ["M9", 130.00, 382.00], ["M9", 170.00, 368.00], ["M9", 170.00, 375.00], ["M9", 170.00, 382.00], ["M9", 175.00, 368.00], ["M9", 175.00, 375.00], ["M9", 175.00, 382.00], ["M9", 180.00, 368.00], ["M9", 180.00, 375.00], ["M9", 180.00, 382.00], ["M9", 220.00, 368.00], ["M9", 220.00, 375.00], ["M9", 220.00, 382.00], ["M9", 225.00, 368.00], ["M9", 225.00, 375.00], ["M9", 225.00, 382.00], ["M9", 20.00, 418.00], ["M9", 20.00, 425.00], ["M9", 20.00, 432.00], ["M9", 25.00, 418.00], ["M9", 25.00, 425.00], ["M9", 25.00, 432.00], ["M9", 30.00, 418.00], ["M9", 30.00, 425.00], ["M9", 30.00, 432.00], ["M9", 70.00, 418.00], ["M9", 70.00, 425.00], ["M9", 70.00, 432.00], ["M9", 75.00, 418.00], ["M9", 75.00, 425.00], ["M9", 75.00, 432.00], ["M9", 80.00, 418.00], ["M9", 80.00, 425.00], ["M9", 80.00, 432.00], ["M9", 120.00, 418.00], ["M9", 120.00, 425.00], ["M9", 120.00, 432.00], ["M9", 125.00, 418.00], ["M9", 125.00, 425.00], ["M9", 125.00, 432.00], ["M9", 130.00, 418.00], ["M9", 130.00, 425.00], ["M9", 130.00, 432.00], ["M9", 170.00, 418.00], ["M9", 170.00, 425.00], ["M9", 170.00, 432.00], ["M9", 175.00, 418.00], ["M9", 175.00, 425.00], ["M9", 175.00, 432.00], ["M9", 180.00, 418.00], ["M9", 180.00, 425.00], ["M9", 180.00, 432.00], ["M9", 220.00, 418.00], ["M9", 220.00, 425.00], ["M9", 220.00, 432.00], ["M9", 225.00, 418.00], ["M9", 225.00, 425.00], ["M9", 225.00, 432.00], ["M9", 20.00, 468.00], ["M9", 20.00, 475.00], ["M9", 20.00, 482.00], ["M9", 25.00, 468.00], ["M9", 25.00, 475.00], ["M9", 25.00, 482.00], ["M9", 30.00, 468.00], ["M9", 30.00, 475.00], ["M9", 30.00, 482.00], ["M9", 70.00, 468.00], ["M9", 70.00, 475.00], ["M9", 70.00, 482.00], ["M9", 75.00, 468.00], ["M9", 75.00, 475.00], ["M9", 75.00, 482.00], ["M9", 80.00, 468.00], ["M9", 80.00, 475.00], ["M9", 80.00, 482.00], ["M9", 120.00, 468.00], ["M9", 120.00, 475.00], ["M9", 120.00, 482.00], ["M9", 125.00, 468.00], ["M9", 125.00, 475.00], ["M9", 125.00, 482.00], ["M9", 130.00, 468.00], ["M9", 130.00, 475.00], ["M9", 130.00, 482.00], ["M9", 170.00, 468.00], ["M9", 170.00, 475.00], ["M9", 170.00, 482.00], ["M9", 175.00, 468.00], ["M9", 175.00, 475.00], ["M9", 175.00, 482.00], ["M9", 180.00, 468.00], ["M9", 180.00, 475.00], ["M9", 180.00, 482.00], ["M9", 220.00, 468.00], ["M9", 220.00, 475.00], ["M9", 220.00, 482.00], ["M9", 225.00, 468.00], ["M9", 225.00, 475.00], ["M9", 225.00, 482.00], ["M9", 20.00, 518.00], ["M9", 20.00, 525.00], ["M9", 20.00, 532.00], ["M9", 25.00, 518.00], ["M9", 25.00, 525.00], ["M9", 25.00, 532.00], ["M9", 30.00, 518.00], ["M9", 30.00, 525.00], ["M9", 30.00, 532.00], ["M9", 70.00, 518.00], ["M9", 70.00, 525.00], ["M9", 70.00, 532.00], ["M9", 75.00, 518.00], ["M9", 75.00, 525.00], ["M9", 75.00, 532.00], ["M9", 80.00, 518.00], ["M9", 80.00, 525.00], ["M9", 80.00, 532.00], ["M9", 120.00, 518.00], ["M9", 120.00, 525.00], ["M9", 120.00, 532.00], ["M9", 125.00, 518.00], ["M9", 125.00, 525.00], ["M9", 125.00, 532.00], ["M9", 130.00, 518.00], ["M9", 130.00, 525.00], ["M9", 130.00, 532.00], ["M9", 170.00, 518.00], ["M9", 170.00, 525.00], ["M9", 170.00, 532.00], ["M9", 175.00, 518.00], ["M9", 175.00, 525.00], ["M9", 175.00, 532.00], ["M9", 180.00, 518.00], ["M9", 180.00, 525.00], ["M9", 180.00, 532.00], ["M9", 220.00, 518.00], ["M9", 220.00, 525.00], ["M9", 220.00, 532.00], ["M9", 225.00, 518.00], ["M9", 225.00, 525.00], ["M9", 225.00, 532.00]]
sources.VSS = [["M9", 2.50, 18.00], ["M9", 2.50, 25.00], ["M9", 2.50, 32.00], ["M9", 7.50, 18.00], ["M9", 7.50, 25.00], ["M9", 7.50, 32.00], ["M9", 42.50, 18.00], ["M9", 42.50, 25.00], ["M9", 42.50, 32.00], ["M9", 47.50, 18.00], ["M9", 47.50, 25.00], ["M9", 47.50, 32.00], ["M9", 52.50, 18.00], ["M9", 52.50, 25.00], ["M9", 52.50, 32.00], ["M9", 57.50, 18.00], ["M9", 57.50, 25.00], ["M9", 57.50, 32.00], ["M9", 92.50, 18.00], ["M9", 92.50, 25.00], ["M9", 92.50, 32.00], ["M9", 97.50, 18.00], ["M9", 97.50, 25.00], ["M9", 97.50, 32.00], ["M9", 102.50, 18.00], ["M9", 102.50, 25.00], ["M9", 102.50, 32.00], ["M9", 107.50, 18.00], ["M9", 107.50, 25.00], ["M9", 107.50, 32.00], ["M9", 142.50, 18.00], ["M9", 142.50, 25.00], ["M9", 142.50, 32.00], ["M9", 147.50, 18.00], ["M9", 147.50, 25.00], ["M9", 147.50, 32.00], ["M9", 152.50, 18.00], ["M9", 152.50, 25.00], ["M9", 152.50, 32.00], ["M9", 157.50, 18.00], ["M9", 157.50, 25.00], ["M9", 157.50, 32.00], ["M9", 192.50, 18.00], ["M9", 192.50, 25.00], ["M9", 192.50, 32.00], ["M9", 197.50, 18.00], ["M9", 197.50, 25.00], ["M9", 197.50, 32.00], ["M9", 202.50, 18.00], ["M9", 202.50, 25.00], ["M9", 202.50, 32.00], ["M9", 207.50, 18.00], ["M9", 207.50, 25.00], ["M9", 207.50, 32.00], ["M9", 2.50, 68.00], ["M9", 2.50, 75.00], ["M9", 2.50, 82.00], ["M9", 7.50, 68.00], ["M9", 7.50, 75.00], ["M9", 7.50, 82.00], ["M9", 42.50, 68.00], ["M9", 42.50, 75.00], ["M9", 42.50, 82.00], ["M9", 47.50, 68.00], ["M9", 47.50, 75.00], ["M9", 47.50, 82.00], ["M9", 52.50, 68.00], ["M9", 52.50, 75.00], ["M9", 52.50, 82.00], ["M9", 57.50, 68.00], ["M9", 57.50, 75.00], ["M9", 57.50, 82.00], ["M9", 92.50, 68.00], ["M9", 92.50, 75.00], ["M9", 92.50, 82.00], ["M9", 97.50, 68.00], ["M9", 97.50, 75.00], ["M9", 97.50, 82.00], ["M9", 102.50, 68.00], ["M9", 102.50, 75.00], ["M9", 102.50, 82.00], ["M9", 107.50, 68.00], ["M9", 107.50, 75.00], ["M9", 107.50, 82.00], ["M9", 142.50, 68.00], ["M9", 142.50, 75.00], ["M9", 142.50, 82.00], ["M9", 147.50, 68.00], ["M9", 147.50, 75.00], ["M9", 147.50, 82.00], ["M9", 152.50, 68.00], ["M9", 152.50, 75.00], ["M9", 152.50, 82.00], ["M9", 157.50, 68.00], ["M9", 157.50, 75.00], ["M9", 157.50, 82.00], ["M9", 192.50, 68.00], ["M9", 192.50, 75.00], ["M9", 192.50, 82.00], ["M9", 197.50, 68.00], ["M9", 197.50, 75.00], ["M9", 197.50, 82.00], ["M9", 202.50, 68.00], ["M9", 202.50, 75.00], ["M9", 202.50, 82.00], ["M9", 207.50, 68.00], ["M9", 207.50, 75.00], ["M9", 207.50, 82.00], ["M9", 2.50, 118.00], ["M9", 2.50, 125.00], ["M9", 2.50, 132.00], ["M9", 7.50, 118.00], ["M9", 7.50, 125.00], ["M9", 7.50, 132.00], ["M9", 42.50, 118.00], ["M9", 42.50, 125.00], ["M9", 42.50, 132.00], ["M9", 47.50, 118.00], ["M9", 47.50, 125.00], ["M9", 47.50, 132.00], ["M9", 52.50, 118.00], ["M9", 52.50, 125.00], ["M9", 52.50, 132.00], ["M9", 57.50, 118.00], ["M9", 57.50, 125.00], ["M9", 57.50, 132.00], ["M9", 92.50, 118.00], ["M9", 92.50, 125.00], ["M9", 92.50, 132.00], ["M9", 97.50, 118.00], ["M9", 97.50, 125.00], ["M9", 97.50, 132.00], ["M9", 102.50, 118.00], ["M9", 102.50, 125.00], ["M9", 102.50, 132.00], ["M9", 107.50, 118.00], ["M9", 107.50, 125.00], ["M9", 107.50, 132.00], ["M9", 142.50, 118.00], ["M9", 142.50, 125.00], ["M9", 142.50, 132.00], ["M9", 147.50, 118.00], ["M9", 147.50, 125.00], ["M9", 147.50, 132.00], ["M9", 152.50, 118.00], ["M9", 152.50, 125.00], ["M9", 152.50, 132.00], ["M9", 157.50, 118.00], ["M9", 157.50, 125.00], ["M9", 157.50, 132.00], ["M9", 192.50, 118.00], ["M9", 192.50, 125.00], ["M9", 192.50, 132.00], ["M9", 197.50, 118.00], ["M9", 197.50, 125.00], ["M9", 197.50, 132.00], ["M9", 202.50, 118.00], ["M9", 202.50, 125.00], ["M9", 202.50, 132.00], ["M9", 207.50, 118.00], ["M9", 207.50, 125.00], ["M9", 207.50, 132.00], ["M9", 2.50, 168.00], ["M9", 2.50, 175.00], ["M9", 2.50, 182.00], ["M9", 7.50, 168.00], ["M9", 7.50, 175.00], ["M9", 7.50, 182.00], ["M9", 42.50, 168.00], ["M9", 42.50, 175.00], ["M9", 42.50, 182.00], ["M9", 47.50, 168.00], ["M9", 47.50, 175.00], ["M9", 47.50, 182.00], ["M9", 52.50, 168.00], ["M9", 52.50, 175.00], ["M9", 52.50, 182.00], ["M9", 57.50, 168.00], ["M9", 57.50, 175.00], ["M9", 57.50, 182.00], ["M9", 92.50, 168.00], ["M9", 92.50, 175.00], ["M9", 92.50, 182.00], ["M9", 97.50, 168.00], ["M9", 97.50, 175.00], ["M9", 97.50, 182.00], ["M9", 102.50, 168.00], ["M9", 102.50, 175.00], ["M9", 102.50, 182.00], ["M9", 107.50, 168.00], ["M9", 107.50, 175.00], ["M9", 107.50, 182.00], ["M9", 142.50, 168.00], ["M9", 142.50, 175.00], ["M9", 142.50, 182.00], ["M9", 147.50, 168.00], ["M9", 147.50, 175.00], ["M9", 147.50, 182.00], ["M9", 152.50, 168.00], ["M9", 152.50, 175.00], ["M9", 152.50, 182.00], ["M9", 157.50, 168.00], ["M9", 157.50, 175.00], ["M9", 157.50, 182.00], ["M9", 192.50, 168.00], ["M9", 192.50, 175.00], ["M9", 192.50, 182.00], ["M9", 197.50, 168.00], ["M9", 197.50, 175.00], ["M9", 197.50, 182.00], ["M9", 202.50, 168.00], ["M9", 202.50, 175.00], ["M9", 202.50, 182.00], ["M9", 207.50, 168.00], ["M9", 207.50, 175.00], ["M9", 207.50, 182.00], ["M9", 2.50, 218.00], ["M9", 2.50, 225.00], ["M9", 2.50, 232.00], ["M9", 7.50, 218.00], ["M9", 7.50, 225.00], ["M9", 7.50, 232.00], ["M9", 42.50, 218.00], ["M9", 42.50, 225.00], ["M9", 42.50, 232.00], ["M9", 47.50, 218.00], ["M9", 47.50, 225.00], ["M9", 47.50, 232.00], ["M9", 52.50, 218.00], ["M9", 52.50, 225.00], ["M9", 52.50, 232.00], ["M9", 57.50, 218.00], ["M9", 57.50, 225.00], ["M9", 57.50, 232.00], ["M9", 92.50, 218.00], ["M9", 92.50, 225.00], ["M9", 92.50, 232.00], ["M9", 97.50, 218.00], ["M9", 97.50, 225.00], ["M9", 97.50, 232.00], ["M9", 102.50, 218.00], ["M9", 102.50, 225.00], ["M9", 102.50, 232.00], ["M9", 107.50, 218.00], ["M9", 107.50, 225.00], ["M9", 107.50, 232.00], ["M9", 142.50, 218.00], ["M9", 142.50, 225.00], ["M9", 142.50, 232.00], ["M9", 147.50, 218.00], ["M9", 147.50, 225.00], ["M9", 147.50, 232.00], ["M9", 152.50, 218.00], ["M9", 152.50, 225.00], ["M9", 152.50, 232.00], ["M9", 157.50, 218.00], ["M9", 157.50, 225.00], ["M9", 157.50, 232.00], ["M9", 192.50, 218.00], ["M9", 192.50, 225.00], ["M9", 192.50, 232.00], ["M9", 197.50, 218.00], ["M9", 197.50, 225.00], ["M9", 197.50, 232.00], ["M9", 202.50, 218.00], ["M9", 202.50, 225.00], ["M9", 202.50, 232.00], ["M9", 207.50, 218.00], ["M9", 207.50, 225.00], ["M9", 207.50, 232.00], ["M9", 2.50, 268.00], ["M9", 2.50, 275.00], ["M9", 2.50, 282.00], ["M9", 7.50, 268.00], ["M9", 7.50, 275.00], ["M9", 7.50, 282.00], ["M9", 42.50, 268.00], ["M9", 42.50, 275.00], ["M9", 42.50, 282.00], ["M9", 47.50, 268.00], ["M9", 47.50, 275.00], ["M9", 47.50, 282.00], ["M9", 52.50, 268.00], ["M9", 52.50, 275.00], ["M9", 52.50, 282.00], ["M9", 57.50, 268.00], ["M9", 57.50, 275.00], ["M9", 57.50, 282.00], ["M9", 92.50, 268.00], ["M9", 92.50, 275.00], ["M9", 92.50, 282.00], ["M9", 97.50, 268.00], ["M9", 97.50, 275.00], ["M9", 97.50, 282.00], ["M9", 102.50, 268.00], ["M9", 102.50, 275.00], ["M9", 102.50, 282.00], ["M9", 107.50, 268.00], ["M9", 107.50, 275.00], ["M9", 107.50, 282.00], ["M9", 142.50, 268.00], ["M9", 142.50, 275.00], ["M9", 142.50, 282.00], ["M9", 147.50, 268.00], ["M9", 147.50, 275.00], ["M9", 147.50, 282.00], ["M9", 152.50, 268.00], ["M9", 152.50, 275.00], ["M9", 152.50, 282.00], ["M9", 157.50, 268.00], ["M9", 157.50, 275.00], ["M9", 157.50, 282.00], ["M9", 192.50, 268.00], ["M9", 192.50, 275.00], ["M9", 192.50, 282.00], ["M9", 197.50, 268.00], ["M9", 197.50, 275.00], ["M9", 197.50, 282.00], ["M9", 202.50, 268.00], ["M9", 202.50, 275.00], ["M9", 202.50, 282.00], ["M9", 207.50, 268.00], ["M9", 207.50, 275.00], ["M9", 207.50, 282.00], ["M9", 2.50, 318.00], ["M9", 2.50, 325.00], ["M9", 2.50, 332.00], ["M9", 7.50, 318.00], ["M9", 7.50, 325.00], ["M9", 7.50, 332.00], ["M9", 42.50, 318.00], ["M9", 42.50, 325.00], ["M9", 42.50, 332.00], ["M9", 47.50, 318.00], ["M9", 47.50, 325.00], ["M9", 47.50, 332.00], ["M9", 52.50, 318.00], ["M9", 52.50, 325.00], ["M9", 52.50, 332.00], ["M9", 57.50, 318.00], ["M9", 57.50, 325.00], ["M9", 57.50, 332.00], ["M9", 92.50, 318.00], ["M9", 92.50, 325.00], ["M9", 92.50, 332.00], ["M9", 97.50, 318.00], ["M9", 97.50, 325.00], ["M9", 97.50, 332.00], ["M9", 102.50, 318.00], ["M9", 102.50, 325.00], ["M9", 102.50, 332.00], ["M9", 107.50, 318.00], ["M9", 107.50, 325.00], ["M9", 107.50, 332.00], ["M9", 142.50, 318.00], ["M9", 142.50, 325.00], ["M9", 142.50, 332.00], ["M9", 147.50, 318.00], ["M9", 147.50, 325.00], ["M9", 147.50, 332.00], ["M9", 152.50, 318.00], ["M9", 152.50, 325.00], ["M9", 152.50, 332.00], ["M9", 157.50, 318.00], ["M9", 157.50, 325.00], ["M9", 157.50, 332.00], ["M9", 192.50, 318.00], ["M9", 192.50, 325.00], ["M9", 192.50, 332.00], ["M9", 197.50, 318.00], ["M9", 197.50, 325.00], ["M9", 197.50, 332.00], ["M9", 202.50, 318.00], ["M9", 202.50, 325.00], ["M9", 202.50, 332.00], ["M9", 207.50, 318.00], ["M9", 207.50, 325.00], ["M9", 207.50, 332.00], ["M9", 2.50, 368.00], ["M9", 2.50, 375.00], ["M9", 2.50, 382.00], ["M9", 7.50, 368.00], ["M9", 7.50, 375.00], ["M9", 7.50, 382.00], ["M9", 42.50, 368.00], ["M9", 42.50, 375.00], ["M9", 42.50, 382.00], ["M9", 47.50, 368.00], ["M9", 47.50, 375.00], ["M9", 47.50, 382.00], ["M9", 52.50, 368.00], ["M9", 52.50, 375.00], ["M9", 52.50, 382.00], ["M9", 57.50, 368.00], ["M9", 57.50, 375.00], ["M9", 57.50, 382.00], ["M9", 92.50, 368.00], ["M9", 92.50, 375.00], ["M9", 92.50, 382.00], ["M9", 97.50, 368.00], ["M9", 97.50, 375.00], ["M9", 97.50, 382.00], ["M9", 102.50, 368.00], ["M9", 102.50, 375.00], ["M9", 102.50, 382.00], ["M9", 107.50, 368.00], ["M9", 107.50, 375.00], ["M9", 107.50, 382.00], ["M9", 142.50, 368.00], ["M9", 142.50, 375.00], ["M9", 142.50, 382.00], ["M9", 147.50, 368.00], ["M9", 147.50, 375.00], ["M9", 147.50, 382.00], ["M9", 152.50, 368.00], ["M9", 152.50, 375.00], ["M9", 152.50, 382.00], ["M9", 157.50, 368.00], ["M9", 157.50, 375.00], ["M9", 157.50, 382.00], ["M9", 192.50, 368.00], ["M9", 192.50, 375.00], ["M9", 192.50, 382.00], ["M9", 197.50, 368.00], ["M9", 197.50, 375.00], ["M9", 197.50, 382.00], ["M9", 202.50, 368.00], ["M9", 202.50, 375.00], ["M9", 202.50, 382.00], ["M9", 207.50, 368.00], ["M9", 207.50, 375.00], ["M9", 207.50, 382.00], ["M9", 2.50, 418.00], ["M9", 2.50, 425.00], ["M9", 2.50, 432.00], ["M9", 7.50, 418.00], ["M9", 7.50, 425.00], ["M9", 7.50, 432.00], ["M9", 42.50, 418.00], ["M9", 42.50, 425.00], ["M9", 42.50, 432.00], ["M9", 47.50, 418.00], ["M9", 47.50, 425.00], ["M9", 47.50, 432.00], ["M9", 52.50, 418.00], ["M9", 52.50, 425.00], ["M9", 52.50, 432.00], ["M9", 57.50, 418.00], ["M9", 57.50, 425.00], ["M9", 57.50, 432.00], ["M9", 92.50, 418.00], ["M9", 92.50, 425.00], ["M9", 92.50, 432.00], ["M9", 97.50, 418.00], ["M9", 97.50, 425.00], ["M9", 97.50, 432.00], ["M9", 102.50, 418.00], ["M9", 102.50, 425.00], ["M9", 102.50, 432.00], ["M9", 107.50, 418.00], ["M9", 107.50, 425.00], ["M9", 107.50, 432.00], ["M9", 142.50, 418.00], ["M9", 142.50, 425.00], ["M9", 142.50, 432.00], ["M9", 147.50, 418.00], ["M9", 147.50, 425.00], ["M9", 147.50, 432.00], ["M9", 152.50, 418.00], ["M9", 152.50, 425.00], ["M9", 152.50, 432.00], ["M9", 157.50, 418.00], ["M9", 157.50, 425.00], ["M9", 157.50, 432.00], ["M9", 192.50, 418.00], ["M9", 192.50, 425.00], ["M9", 192.50, 432.00], ["M9", 197.50, 418.00], ["M9", 197.50, 425.00], ["M9", 197.50, 432.00], ["M9", 202.50, 418.00], ["M9", 202.50, 425.00], ["M9", 202.50, 432.00], ["M9", 207.50, 418.00], ["M9", 207.50, 425.00], ["M9", 207.50, 432.00], ["M9", 2.50, 468.00], ["M9", 2.50, 475.00], ["M9", 2.50, 482.00], ["M9", 7.50, 468.00], ["M9", 7.50, 475.00], ["M9", 7.50, 482.00], ["M9", 42.50, 468.00], ["M9", 42.50, 475.00], ["M9", 42.50, 482.00], ["M9", 47.50, 468.00], ["M9", 47.50, 475.00], ["M9", 47.50, 482.00], ["M9", 52.50, 468.00], ["M9", 52.50, 475.00], ["M9", 52.50, 482.00], ["M9", 57.50, 468.00], ["M9", 57.50, 475.00], ["M9", 57.50, 482.00], ["M9", 92.50, 468.00], ["M9", 92.50, 475.00], ["M9", 92.50, 482.00], ["M9", 97.50, 468.00], ["M9", 97.50, 475.00], ["M9", 97.50, 482.00], ["M9", 102.50, 468.00], ["M9", 102.50, 475.00], ["M9", 102.50, 482.00], ["M9", 107.50, 468.00], ["M9", 107.50, 475.00], ["M9", 107.50, 482.00], ["M9", 142.50, 468.00], ["M9", 142.50, 475.00], ["M9", 142.50, 482.00], ["M9", 147.50, 468.00], ["M9", 147.50, 475.00], ["M9", 147.50, 482.00], ["M9", 152.50, 468.00], ["M9", 152.50, 475.00], ["M9", 152.50, 482.00], ["M9", 157.50, 468.00], ["M9", 157.50, 475.00], ["M9", 157.50, 482.00], ["M9", 192.50, 468.00], ["M9", 192.50, 475.00], ["M9", 192.50, 482.00], ["M9", 197.50, 468.00], ["M9", 197.50, 475.00], ["M9", 197.50, 482.00], ["M9", 202.50, 468.00], ["M9", 202.50, 475.00], ["M9", 202.50, 482.00], ["M9", 207.50, 468.00], ["M9", 207.50, 475.00], ["M9", 207.50, 482.00], ["M9", 2.50, 518.00], ["M9", 2.50, 525.00], ["M9", 2.50, 532.00], ["M9", 7.50, 518.00], ["M9", 7.50, 525.00], ["M9", 7.50, 532.00], ["M9", 42.50, 518.00], ["M9", 42.50, 525.00], ["M9", 42.50, 532.00], ["M9", 47.50, 518.00], ["M9", 47.50, 525.00], ["M9", 47.50, 532.00], ["M9", 52.50, 518.00], ["M9", 52.50, 525.00], ["M9", 52.50, 532.00], ["M9", 57.50, 518.00], ["M9", 57.50, 525.00], ["M9", 57.50, 532.00], ["M9", 92.50, 518.00], ["M9", 92.50, 525.00], ["M9", 92.50, 532.00], ["M9", 97.50, 518.00], ["M9", 97.50, 525.00], ["M9", 97.50, 532.00], ["M9", 102.50, 518.00], ["M9", 102.50, 525.00], ["M9", 102.50, 532.00], ["M9", 107.50, 518.00], ["M9", 107.50, 525.00], ["M9", 107.50, 532.00], ["M9", 142.50, 518.00], ["M9", 142.50, 525.00], ["M9", 142.50, 532.00], ["M9", 147.50, 518.00], ["M9", 147.50, 525.00], ["M9", 147.50, 532.00], ["M9", 152.50, 518.00], ["M9", 152.50, 525.00], ["M9", 152.50, 532.00], ["M9", 157.50, 518.00], ["M9", 157.50, 525.00], ["M9", 157.50, 532.00], ["M9", 192.50, 518.00], ["M9", 192.50, 525.00], ["M9", 192.50, 532.00], ["M9", 197.50, 518.00], ["M9", 197.50, 525.00], ["M9", 197.50, 532.00], ["M9", 202.50, 518.00], ["M9", 202.50, 525.00], ["M9", 202.50, 532.00], ["M9", 207.50, 518.00], ["M9", 207.50, 525.00], ["M9", 207.50, 532.00]]
