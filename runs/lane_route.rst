Lane clock tree, routing and first sign-off
===========================================

Run route_01 took the lane of RTL 09611c5 from placement through the clock tree, routing and the
GDS, with four threads.

- Clock tree: one tree from the glitch-free mux output, 107 LVT buffers, 200 to 204 ps after the
  mux and 4.2 ps of skew by the tree builder's report. 679 hold buffers and 235 port buffers were
  added.
- Global routing had no overflow (24.6% usage, worst gcell 87%). Detailed routing ended with no
  violation.
- Slack after extraction: +12.1 ps func_a and +121.7 ps func_b at SS, hold +10.9 ps at FF.

Sign-off, first run
-------------------

``signoff run signoff/lane.toml --only timing,layout`` (signoff_lane_01) failed two items:

.. code-block:: text

   fail electrical port_buffers: 9 ports meet logic with no buffer (clk_ack, clk_sel, rd_kind,
        rst_n, rst_core_n, scan_in[1])
   fail hold/scan_shift: -29.4 ps at SS, -20.0 ps at TT, -16.7 ps at FF
        scan_in[1] -> u_correlator.odd_sum[56]/SI

Cause. The flow buffered only the ports that repair touched, and its hold repair timed func_a and
func_b but not scan_shift.

Fix. A buffer on every port that meets logic, and scan_shift among the repair modes.

Sign-off, second run
--------------------

signoff_lane_02 passed every timing and layout check it ran (placement, routing with 0 router
violations, grid, electrical, slack 54 of 54, clocks, sdc, constrained, exceptions).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup func_a / func_b / scan_shift, SS
     - +18.9 / +128.5 / +527.9 ps
   * - hold, FF, every mode
     - +10.5 ps
   * - clock slew at TT (limit 60 ps)
     - 36.8 ps
   * - port skew
     - 5.3 ps
   * - cell area, utilization
     - 4,123 um2, 63.3%
   * - power, static drop (separate power and ir run)
     - 7.35 mW, 0.15% (limit 0.7%)

Open. Utilization is 63.3% against the specification's 62%: hold and port buffers add about two
points after placement, so the outline is being enlarged. The clock-mux cells are still RVT, where
the plan asks for SLVT. DRC and LVS were not run.
