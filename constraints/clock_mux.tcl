# MUX ENABLE HANDSHAKE
# Each mux input has a two-flop synchronizer whose request reads the running flags of the other two
# inputs, so a request is launched on another clock than the one that samples it. The select
# register of the top's controller launches on the core clock, which is one of the two.
foreach {input others} {a {clk_b clk_scan} b {clk_a clk_scan} scan {clk_a clk_b}} {
  set first_stage [get_pins "*.mux_sync_${input}\[0\]*/D"]
  set launch [get_clocks -quiet $others]
  # request bounded from the other input clocks
  set_max_delay 800 -ignore_clock_latency -from $launch -to $first_stage
  # no hold check into the first synchronizer stage
  set_false_path -hold -from $launch -to $first_stage
}
