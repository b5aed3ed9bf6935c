Whole sign-off of the top
=========================

top_whole_03 was the first whole run of the top, on route_03 (layouts of 32c8403, RTL ac9f757),
in a scratch checkout with no lock to compare. 21 checks passed, among them bench, coverage,
mutants (26 of 30, 14 of 20), gate simulation, slack, clocks, power and ir. Eight failed:

.. code-block:: text

   fail latch: 24 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
   fail constant_output: 2 constant outputs not listed ...: rp_tuser[14], rp_tuser[15]
   fail unlisted/func_a: 6 crossings with no [[crossing]] entry: u_clock_ctrl.mux_select[1] (clk_a)
        to u_clock_mux.mux_sync_b[0] (clk_b), ...
   fail macros: 16 of 5712 macro inputs differ from the synthesised netlist: u_lane7/scan_in[1], ...
   fail shorts: 18 shorts: VDD to VSS to _00956_ to _01010_, _10038_ to _15771_, ...
   fail rule/M5.AUX.3: 251 of 'M5 may not bend' at (176.76, 328.16) in bsd_top, ...
   fail bsd_lane: build/signoff/lane_whole_05/report.json says FAIL
   error run: runs/signoff.csv has no row for top

Causes and fixes:

- The lockup latches and the two reserved rp_tuser bits are now listed with their reasons, the top
  mux's crossings are listed as the lane lists its own, and the lanes' scan inputs, which the
  chains rewire, are held at 0 for the comparison with scan_en at 0 (bd6ef57). Each was rerun
  alone and passed.
- The shorts and the DRC markers along the lane edges came from top wires inside the lanes'
  outlines (route_04 in ``runs/top_route.rst``). The lane's abstract now blocks M1 to M5, and an ECO
  stage repairs the setup that the top lost with those tracks.
- The lane's run failed only on its stale pending rows, since the sharper bench cases had met its
  mutant bars (29 of 30, 17 of 20).

The release run rebuilt a clean checkout of bd6ef57 from synthesis to GDS and ran
``signoff run --record`` on each level (lane about 23 minutes, top about 36 minutes, with other
runs beside them).

.. list-table::
   :header-rows: 1

   * - figure
     - top_whole_03 (route_03)
     - release (route_04 with ECO)
   * - verdict
     - SIGNOFF FAIL, 8 checks
     - SIGNOFF PASS, 29 checks
   * - setup func_a / func_b / scan_shift, SS
     - +22.6 / +48.8 / +87.3 ps
     - +16.5 / +75.2 / +92.3 ps
   * - hold, FF
     - +11.1 ps
     - +10.9 ps
   * - static drop
     - 0.72%
     - 1.26%
   * - LVS shorts, opens
     - 18, 0
     - 0, 0
   * - DRC markers in judged rules
     - 272 in 6 rules
     - 0

.. code-block:: text

   SIGNOFF PASS lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   note: the deck ran on 267 of the die's 1334 windows; --seed draws others
   note: 215044 markers lie in 17 rules that stock blocks break too, and are not judged

Not checked: the DRC windows that the draw left out, and the inside of the SRAMs, which have no
layout in the kit.
