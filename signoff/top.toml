include = "signoff/top.limits.toml"
design = "designs/top.json"

# The routed top is timed with the views of the routed lane. The placed top
# takes the placed lane's (-D lane_views=build/lane).
[vars]
lane_views = "build/top/lane_views"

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
reason = "the core reset clears the clock select register and every mux's flops directly, so that no mux waits for a stopped clock; at its release the select is clk_a and every mux flop's input equals its reset value, so no flop changes on the release"
