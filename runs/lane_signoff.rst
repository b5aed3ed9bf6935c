Whole sign-off of the lane
==========================

signoff_lane_03 ran ``signoff run signoff/lane.toml`` on the routed lane of RTL c66acf9 with the
bench of 13fc520 (22 minutes, four cores). 24 checks passed, among them drc, lvs, routing, slack
(54 of 54), clocks, electrical, power (7.46 mW) and ir (0.155% against 0.7%). Three failed:

.. code-block:: text

   fail synth/test=workload: %Error: bsd_replica_ctrl.sv:216: Assertion failed in
        bsd_tb.dut.u_rep3.read_write_apart
   fail all: 80 % (at least 85), 24 of 30 caught
   fail control: 65 % (at least 70), 13 of 20 caught
   error run: runs/signoff.csv has no row for lane

Cause of the gate simulation failure: sign-off starts the netlist runs from random states, and the
RTL assertions of the top (simulated as RTL around the lane netlist) were evaluated at 1 ns, before
any reset. Fix: every assertion waits for its module's first reset (ac9f757).

signoff_lane_04 repeated the run with ``--record`` on a clean checkout of ac9f757, with the lane
rebuilt from synthesis to GDS (clock-mux reset change included). 25 checks passed; only mutants
failed, with the same draw (24 of 30, 13 of 20). Setup +22.7 ps at SS, hold +10.9 ps at FF, 7.42
mW. The figures are in runs/signoff.csv. The lane mutants are listed as pending.
