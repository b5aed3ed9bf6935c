# SCAN LOCKUP LATCHES
# Scan stitching puts a lockup latch where a chain passes from the clk_fe flops to the clk_dm flops,
# and from those to the core flops. Outside test scan_en is low and the next flop ignores its scan
# input, so the path out of such a latch is a crossing between unrelated clocks. It is bounded like
# the other crossings and not checked for hold. The latches exist only once the chains are stitched.
set crossing_lockups [get_pins -quiet {scan_lockup_*_fe_dm/Q scan_lockup_*_dm_core/Q}]
if {[llength $crossing_lockups] > 0} {
  # shift path between unrelated clocks, unused outside test
  set_max_delay 800 -ignore_clock_latency -through $crossing_lockups
  # no hold check between unrelated clocks
  set_false_path -hold -through $crossing_lockups
}
