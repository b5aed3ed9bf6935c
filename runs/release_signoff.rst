Release sign-off with make signoff
==================================

Releases 1.0, 1.0.1 and 1.1 to 1.5 are each signed off by one ``make signoff`` call on a clean checkout with
an empty build folder. The call builds both levels from synthesis to GDS, writes the hand-off package, runs the
sign-off command on each level and then the own checks on the routed layouts. We ran it four
times on the way to the release. The runs below name their commit. Wall times are those of the
machine with other runs beside it.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - run
     - commit
     - result
   * - make_signoff_01
     - b42d453
     - 8 of 9 steps passed. ``SIGNOFF PASS lane: 28 passed``. The top's sign-off was killed at its
       grid check (1,072 s), when the machine ran out of memory beside four analysis sessions of
       7 to 8 GB. Every own check passed. 91 minutes
   * - make_signoff_02
     - 58d7188
     - stopped by us after the hand-off step, which had passed without the two FF SPEF files
   * - make_signoff_03
     - 5e0f2bd
     - stopped by us after the hand-off step, to take in the own checks' fix and the top's shift
       view
   * - make_signoff_04
     - cff88ee
     - 9 of 9 steps passed, SIGNOFF PASS on both levels, every own check passed. The release run
       of 1.0. 101 minutes
   * - make_signoff_05
     - d5401fa
     - 9 of 9 steps passed, SIGNOFF PASS on both levels, every own check passed. 181 minutes beside other runs. The release run of 1.0.1
   * - make_signoff_06
     - d658c48
     - 17 of 18 steps passed: SIGNOFF PASS on lane and top, SIGNOFF FAIL on top_lead (levels and
       record failed, goals open on nets rerouted), every own check passed on both layouts. The
       first run with the ECO steps. 121 minutes, alone on a new machine
   * - make_signoff_07
     - 4cc4de9
     - 18 of 18 steps passed, SIGNOFF PASS on lane, top and top_lead, every own check passed on
       both layouts. The release run of 1.1. 137 minutes, alone
   * - make_signoff_08
     - 3b2edf9
     - 11 of 11 steps passed, SIGNOFF PASS on lane and top, every own check passed. The release
       run of 1.2, the first with the lead-in in the sources and the top laid out anew. 83 minutes,
       beside a CI run for its first 28 minutes
   * - make_signoff_09
     - c444f81
     - 11 of 11 steps passed, SIGNOFF PASS on lane and top, every own check passed. The release
       run of 1.3, with the bounded clock switch and the top laid out anew. 78 minutes, beside
       flat analyses, the Murphi models and an equivalence check on the working build for its
       first 48 minutes. A run of 64572c6 before it was
       stopped by us after the lane's sign-off, to take in the ECO stage's SRAM derate
   * - make_signoff_10
     - 00d2107
     - 11 of 11 steps passed, SIGNOFF PASS on lane and top, every own check passed. The first
       run of release 1.4's layout. 63 minutes
   * - make_signoff_11
     - d5bb0db
     - 10 of 11 steps passed, SIGNOFF PASS on lane and top; the clock switch netlist simulation
       stopped on a two-packet case
   * - make_signoff_12
     - f4c74b2
     - 11 of 11 steps passed, SIGNOFF PASS on lane and top, every own check passed. The release
       run of 1.4. 65 minutes
   * - make_signoff_13
     - f0b78dd
     - 11 of 11 steps passed, SIGNOFF PASS on lane and top, every own check passed. The release
       run of 1.5, with the symbol start record mend and the top laid out anew. 85 minutes,
       beside mutant, SRAM derate, view and bench runs on the working build for its first
       25 minutes

Faults found on the way
-----------------------

Each was fixed at its cause, and the changed stages were run again on their own before
make_signoff_04.

- **Top drop with bumps as sources.** The top's sign-off had fed every M9 strap along its whole
  length, while the specification (section Floorplan) takes bump feed points at about 50 um as
  the power sources. With the bumps of scripts/bump_sources.py in ``signoff/top.toml``, the drop
  check failed in the south-east corner at the replay register files (``--only ir``).

  .. code-block:: text

     ir_bumps_01  fail drop/VSS: 2.9064 % (at most 1.8), 20.3 mV at u_replay_fifo.u_data_low.u_macro
     ir_bumps_02  fail drop/VSS: 2.4604 % (at most 1.8), 17.2 mV at u_replay_fifo.u_data_low.u_macro
     ir_bumps_03  pass drop/VSS: 1.1969 % (at most 1.8), 8.38 mV at u_replay_fifo.u_data_low.u_macro
                  pass drop/VDD: 0.91271 % (at most 1.8), 6.39 mV at clkbuf_4_12__f__13509_

  ir_bumps_01 put each rail's bumps on its own rows, so that the south band had no VSS bump
  within 50 um. ir_bumps_02 shares the rows between the rails, as a bump array does, and still
  failed by 0.66%. The corner read 8.2 mV on VDD, whose nearest bump lay 14 um away, and 17.2
  mV on VSS, whose nearest bump lay 23 um away, so we took the path along M8 and M9 as the cause.
  Their straps were 1.6 um wide every 10 um for each rail. They are now 1.4 um every 5 um for
  each rail (982f0a0), which keeps the 1 um spacing that wide M8 and M9 need, and ir_bumps_03
  read 1.20% on the layout with that change alone. The release layout, with the trunk change
  below as well, reads 1.24% in make_signoff_04. The grid change moved the placement, so the top was built again from its power
  grid.
- **Clock trunk rule.** The router wrote the trunks' double-width rule at the default width, so
  nothing of the rule was built (Clock trunks on the routed top). The rule is now double spacing
  at the default width, which the router keeps on all of the trunks' M6 and M7 wire, and the
  trunk buffers are held in place (7fa67ec).
- **Hand-off FF SPEF.** One pattern rule with the TT and FF names as its targets made only the TT
  copy, and the hand-off step passed without the FF files in make_signoff_02. The rules are apart
  and the step checks every file now (400b6bd). This showed only in a whole call.
- **Fast scene of the own timing checks.** They read each SPEF once for both scenes, which gave
  the FF scene 4 to 6 ps less clock insertion than a session of FF alone. Each scene reads its own
  now (9482e56). With it, flat func_a hold at FF on the release layout reads 11.0 ps.
- **Memory.** make_signoff_01's top run needs about 17 GB in the sign-off command and up to 8 GB
  in its timing tool. Analyses of 8 GB each ran beside it, and the kernel killed the command. No
  step of make_signoff_04 had another large session beside its top sign-off.

The release run
---------------

make_signoff_04 ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of cff88ee, with
``build/`` a link to an empty folder, in 6,042 s. Its final DEF, extraction and hand-off SPEF and
Liberty files are byte for byte those of the scratch build on which sram_derate_02,
clock_trunks_02, views_02 and the top's DRC draws ran. It wrote ``runs/signoff.csv`` from a run
that passed on both levels.

.. code-block:: text

   step final-lane: PASS (174 s)
   step final-top: PASS (1115 s)
   step handoff: PASS (170 s)
   step signoff-lane: PASS (719 s)
   step signoff-top: PASS (1436 s)
   step own-checks-routed: PASS (2382 s)
   step scan-shift-routed: PASS (13 s)
   step reset-check-routed: PASS (3 s)
   step clock-switch-routed: PASS (30 s)
   9 passed, 0 failed
   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check_clock_targets: PASS flat func_a, insertion 534.0 ps, lane skew 8.4 ps, lane-to-top skew 26.2 ps, lane-to-top hold 62.0 ps
   check_clock_targets: PASS flat func_b, insertion 534.8 ps, lane skew 8.4 ps, lane-to-top skew 27.0 ps, lane-to-top hold 57.1 ps
   check_gray_skew: PASS func_a, delay 343.3 ps, skew 44.6 ps
   flat_timing: PASS func_a, setup SS 15.2 ps, hold SS 31.2 ps, setup FF 283.8 ps, hold FF 11.0 ps
   flat_timing: PASS func_b, setup SS 102.8 ps, hold SS 31.2 ps, setup FF 340.8 ps, hold FF 11.0 ps
   flat_timing: PASS scan_shift, setup SS 127.6 ps, hold SS 31.2 ps, setup FF 418.8 ps, hold FF 11.0 ps
   check_vt_mix: PASS, worst SLVT share 2.71%, limit 32%
   SCAN SHIFT PASS: 8 chains, 5504 shift cycles
   RESET CHECK PASS (6_eco netlists, clk_sel 0 and 2)
   clock switch pass (0 of 11,518 samples lost, no mux pulse under 452.112 ps)

.. list-table:: The top before and after the release changes
   :header-rows: 1

   * - figure
     - release of bd6ef57
     - make_signoff_04
   * - setup func_a / func_b / scan_shift, SS
     - +16.5 / +75.2 / +92.3 ps
     - +21.2 / +103.0 / +113.3 ps
   * - hold, FF
     - +10.9 ps
     - +9.4 ps
   * - static drop, worst rail
     - 1.26%, fed along every M9 strap
     - 1.24%, fed at the bumps
   * - cell area, wire length
     - 9,594 um2, 953,768 um
     - 9,496 um2, 945,984 um
   * - flat insertion func_a / func_b
     - 521.6 / 525.1 ps
     - 534.0 / 534.8 ps
   * - lane-to-top skew func_a / func_b
     - 49.1 / 57.3 ps
     - 26.2 / 27.0 ps
   * - mutants, top draw
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20

The lane was not changed, and its figures are those of the earlier release. The flat figures of
make_signoff_04 come from the own checks with each scene's own parasitics. DRC ran on the default
draw of windows in this run. The further draws are in *DRC window draws*.


Release 1.0.1
-------------

make_signoff_05 ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of d5401fa, with
``build/`` a link to an empty folder under /var/cache, as one call, beside DRC draws, view
comparisons and a CI run on the same machine. Its final DEF of both levels, the top's final netlist
and extraction and its ECO database are byte for byte those of the base build of release 1.0's
scripts (record *Release 1.0.1: timing views and own checks*). It wrote ``runs/signoff.csv`` from a
run that passed on both levels.

.. code-block:: text

   step final-lane: PASS (440 s)
   step final-top: PASS (2252 s)
   step handoff: PASS (330 s)
   step signoff-lane: PASS (1941 s)
   step signoff-top: PASS (4297 s)
   step own-checks-routed: PASS (1529 s)
   step scan-shift-routed: PASS (35 s)
   step reset-check-routed: PASS (6 s)
   step clock-switch-routed: PASS (44 s)
   9 passed, 0 failed
   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat_timing: PASS func_a, setup SS 15.2 ps, hold SS 31.2 ps, setup FF 271.0 ps, hold FF 11.0 ps
   flat_timing: PASS func_b, setup SS 72.6 ps, hold SS 31.2 ps, setup FF 327.9 ps, hold FF 11.0 ps
   flat_timing: PASS scan_shift, setup SS 127.6 ps, hold SS 31.2 ps, setup FF 404.8 ps, hold FF 11.0 ps
   check_clock_targets: PASS flat func_a, insertion 535.1 ps (FF 350.2 ps), lane skew 8.4 ps, lane-to-top skew 35.6 ps, lane-to-top hold 60.8 ps
   check_clock_targets: PASS flat func_b, insertion 536.4 ps (FF 352.0 ps), lane skew 8.4 ps, lane-to-top skew 36.6 ps, lane-to-top hold 55.8 ps
   check_clock_targets: PASS flat scan_shift, insertion 542.0 ps (FF 354.3 ps), lane skew 8.4 ps, lane-to-top skew 78.9 ps, lane-to-top hold 37.3 ps
   check_gray_skew: PASS func_a, func_b and scan_shift, delay 343.3 ps, skew 44.6 ps
   check_vt_mix: PASS, worst SLVT share 2.71%, limit 32%
   SCAN SHIFT PASS: 8 chains, 5504 shift cycles
   RESET CHECK PASS (6_eco netlists, clk_sel 0 and 2)
   top sign-off figures: setup +21.2 / +103.0 / +131.2 ps (func_a / func_b / scan_shift, SS), hold +9.4 ps (FF),
   drop 1.24% (VSS, 8.66 mV), power 191.36 mW; release 1.0 read scan_shift setup +113.3 ps with the old lane views


Release 1.1
-----------

make_signoff_06 ran ``make signoff`` on a clean clone of d658c48, with ``build/`` a link to an
empty folder under /var/cache, as one call, alone on a machine that had built nothing of the
project before. It took 7,264 s. The clone did not stand beside the locked limits' folder, so
the sign-off command's lock check was not applicable in it; ``signoff run --only lock`` on each
of the three configurations at the same commit, from the project's own checkout, passed.

.. code-block:: text

   step final-lane: PASS (120 s)
   step final-top: PASS (841 s)
   step handoff: PASS (199 s)
   step signoff-lane: PASS (568 s)
   step signoff-top: PASS (1179 s)
   step own-checks-routed: PASS (1058 s)
   step scan-shift-routed: PASS (18 s)
   step reset-check-routed: PASS (4 s)
   step clock-switch-routed: PASS (43 s)
   step final-top-lead: PASS (549 s)
   step handoff-lead: PASS (229 s)
   step signoff-top-lead: FAIL (1292 s)
   step own-checks-eco: PASS (1037 s)
   step scan-shift-eco: PASS (24 s)
   step reset-check-eco: PASS (2 s)
   step clock-switch-eco: PASS (40 s)
   step clock-trunks-eco: PASS (49 s)
   step check-floorplan-eco: PASS (11 s)
   17 passed, 1 failed
   SIGNOFF PASS lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF FAIL top_lead (not signed off): 27 passed; failed: levels, record; open: goals; not applicable: lock, antenna, rebuilt, faults
     FAIL  levels       fail bsd_lane: no run of its own has judged this GDS
     OPEN  goals        fail nets_rerouted: 1549 (at most 1300) [open: the pending row]
     FAIL  record       fail power_mw: 132.5, recorded as 191.86 (within 3.84)

Own checks on the ECO's layout (the lines of make_signoff_06):

.. code-block:: text

   flat_timing: PASS func_a, setup SS 14.7 ps, hold SS 31.2 ps, setup FF 270.8 ps, hold FF 10.9 ps
   flat_timing: PASS func_b, setup SS 71.8 ps, hold SS 31.2 ps, setup FF 327.7 ps, hold FF 10.9 ps
   flat_timing: PASS scan_shift, setup SS 127.5 ps, hold SS 31.2 ps, setup FF 402.9 ps, hold FF 10.9 ps
   check_clock_targets: PASS flat func_a, insertion 557.0 ps (FF 350.5 ps), lane skew 8.4 ps, lane-to-top skew 35.5 ps, lane-to-top hold 60.9 ps
   check_clock_targets: PASS flat func_b, insertion 557.5 ps (FF 352.1 ps), lane skew 8.4 ps, lane-to-top skew 36.5 ps, lane-to-top hold 55.9 ps
   check_clock_targets: PASS flat scan_shift, insertion 542.3 ps (FF 354.5 ps), lane skew 8.4 ps, lane-to-top skew 78.8 ps, lane-to-top hold 37.3 ps
   check_gray_skew: PASS func_a, func_b and scan_shift, delay 343.3 ps, skew 44.6 ps
   check_vt_mix: PASS, worst SLVT share 2.71%, limit 32%
   SCAN SHIFT PASS: 8 chains, 5596 shift cycles
   RESET CHECK PASS (7_lead netlists, clk_sel 0 and 2)
   clock switch pass (0 of 11,518 samples lost, no mux pulse under 452.112 ps)
   report_trunks: rule clock_trunk covers 4880.5 um on M6 M7, closer than its spacing on 0.0% of the length
   check_floorplan: 66 pass, 0 FAIL (9797 of 9797 top scan flops on the chains)

The base layout of this run gave release 1.0's figures (final: func_a +14.9, func_b +103.4,
scan_shift +113.3 ps at SS, hold +10.9 ps at FF; flat func_a +15.2 ps, hold +11.0 ps), and the
ECO stage gave layout 22's (1,261 nets changed, 1,030 of them new, five routing rounds, final:
+8.5 / +102.6 / +112.5 ps, hold +5.6 ps; sign-off setup +18.6 ps, hold +9.3 ps, cells added
1,096, moved 0, nets rerouted 1,549). The ECO's hand-off package (``make handoff-lead``) and the
clock switch simulation on the ECO's netlists ran here for the first time and passed.

**Levels and record.** top_lead's levels check matches the lane's GDS to a sign-off run of the
lane on the same file. The lane's sign-off ran as the fourth step. The ECO steps then asked for
the lane's final files again: make ran the lane's final stage again (its DEF came out
byte-identical) and streamed the lane's GDS again, and the new file differed from the judged one
in the library's dates alone. levels then found no lane run for the lane's GDS, and the power
check counted no lane power, so record failed power_mw (132.5 against 191.86 mW, which holds
eight lanes of 7.42 mW). Release 1.0's runs had no step after the lane's sign-off that streamed
the lane. The GDS is now written without dates (2b24bc2), so that the same DEF gives the same
file. The make rule that runs the lane's final stage again at each call is not mended; with the
DEF and now the GDS reproduced, it costs about 20 s.

**The two sign-offs again.** On make_signoff_06's build, with 2b24bc2 checked out, ``make
final-lane``, ``make final-top`` and ``make final-top-lead`` streamed the three GDS files again
(the lane's final stage ran again as well, and its DEF came out byte-identical), and ``make
signoff-lane``, ``make signoff-top-lead`` and ``make signoff-top`` ran in that order (564 s,
1,211 s and 1,889 s):

.. code-block:: text

   SIGNOFF PASS lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN top_lead (not signed off): 29 passed; open: goals; not applicable: lock, antenna, rebuilt, faults
     OPEN  goals        fail nets_rerouted: 1549 (at most 1300) [open: the pending row]
   figures: ... power_mw=191.86 ... setup_slack_ns=0.018568 hold_slack_ns=0.009323
   SIGNOFF PASS top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

levels and record pass, and the goal on nets rerouted is all that is left. The command exits 0
on OPEN, so make counted the step as passed. This is not a whole ``make signoff``; none has run
since 2b24bc2.

make_signoff_07: the release run of 1.1
---------------------------------------

make_signoff_07 ran ``make signoff`` on a clean clone of 4cc4de9 that stood beside the locked
limits (so the lock check applied), with ``build/`` a link to an empty folder under /var/cache,
as one call, alone on the machine. It took 8,246 s.

.. code-block:: text

   step final-lane: PASS (127 s)
   step final-top: PASS (1116 s)
   step handoff: PASS (267 s)
   step signoff-lane: PASS (674 s)
   step signoff-top: PASS (1522 s)
   step own-checks-routed: PASS (1149 s)
   step scan-shift-routed: PASS (26 s)
   step reset-check-routed: PASS (4 s)
   step clock-switch-routed: PASS (48 s)
   step final-top-lead: PASS (439 s)
   step handoff-lead: PASS (223 s)
   step signoff-top-lead: PASS (1461 s)
   step own-checks-eco: PASS (1075 s)
   step scan-shift-eco: PASS (13 s)
   step reset-check-eco: PASS (2 s)
   step clock-switch-eco: PASS (35 s)
   step clock-trunks-eco: PASS (54 s)
   step check-floorplan-eco: PASS (11 s)
   18 passed, 0 failed
   SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS top_lead: 31 passed; not applicable: antenna, rebuilt, faults
   figures (top_lead): cell_area_um2=9669.2 wire_length_um=9.5734e+05 power_mw=191.86
     setup_slack_ns=0.019169 hold_slack_ns=0.009372 cells_added=1104 cells_moved=0
     cells_removed=0 nets_rerouted=1271 clock_slew_ps=37.9

Own checks on the ECO's layout (lines of the step logs):

.. code-block:: text

   flat_timing: PASS func_a, setup SS 15.2 ps, hold SS 31.2 ps, setup FF 270.8 ps, hold FF 10.9 ps
   flat_timing: PASS func_b, setup SS 71.1 ps, hold SS 31.2 ps, setup FF 327.8 ps, hold FF 10.9 ps
   flat_timing: PASS scan_shift, setup SS 127.6 ps, hold SS 31.2 ps, setup FF 403.7 ps, hold FF 10.9 ps
   check_clock_targets: PASS flat func_a, insertion 552.2 ps (FF 350.4 ps), lane skew 8.4 ps, lane-to-top skew 35.5 ps, lane-to-top hold 60.9 ps
   check_clock_targets: PASS flat func_b, insertion 552.8 ps (FF 352.1 ps), lane skew 8.4 ps, lane-to-top skew 36.5 ps, lane-to-top hold 55.9 ps
   check_clock_targets: PASS flat scan_shift, insertion 542.2 ps (FF 354.4 ps), lane skew 8.4 ps, lane-to-top skew 78.7 ps, lane-to-top hold 37.4 ps
   check_gray_skew: PASS func_a, func_b and scan_shift, delay 343.3 ps, skew 44.6 ps
   check_vt_mix: PASS, worst SLVT share 2.71%, limit 32%
   SCAN SHIFT PASS: 8 chains, 5632 shift cycles (40157 scan flops)
   RESET CHECK PASS (7_lead netlists, clk_sel 0 and 2)
   clock switch pass (0 of 11,518 samples lost)
   report_trunks: rule clock_trunk covers 4880.5 um on M6 M7, closer than its spacing on 0.0% of the length
   FLOORPLAN PASS (9797 of 9797 top scan flops on the chains)

The ECO stage made layout 32 of the fourth ECO round (record *Release 1.1: the lead-in ECO on
the routed top*, section The fourth round): 1,271 changed nets (1,033 new), two routing rounds
with one held net routed again, final: +12.4 / +101.9 / +111.8 ps at SS and +10.9 ps hold at FF.
Its final DEF and netlist are byte-identical to those of layout 32 on the working build. The
lane's sign-off now reads 28 passed and the top's 30, where make_signoff_06 read 27 and 29: the
lock check applies in this clone.

make_signoff_08: the release run of 1.2
---------------------------------------

make_signoff_08 ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 3b2edf9 that stood
beside the locked limits, with ``build/`` a link to an empty folder under /var/cache, as one call.
It took 4,993 s. The flag renewed the lane's and the top's rows of ``runs/signoff.csv``, since the
top's layout is new. The top's final DEF and netlist are byte-identical to those of top_12_b on
the working build (record *Release 1.2: three RTL faults and a new layout of the top*).

.. code-block:: text

   step final-lane: PASS (132 s)
   step final-top: PASS (950 s)
   step handoff: PASS (219 s)
   step signoff-lane: PASS (778 s)
   step signoff-top: PASS (1561 s)
   step own-checks-routed: PASS (1202 s)
   step scan-shift-routed: PASS (24 s)
   step reset-check-routed: PASS (3 s)
   step clock-switch-routed: PASS (45 s)
   step clock-trunks: PASS (62 s)
   step check-floorplan-routed: PASS (17 s)
   11 passed, 0 failed
   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures (top): synth_cells=36569 cell_area_um2=9906.8 wire_length_um=1.0292e+06 power_mw=191.78
     setup_slack_ns=0.018343 hold_slack_ns=0.011298 timed_endpoints=86098

Own checks (lines of the step logs):

.. code-block:: text

   flat_timing: PASS func_a, setup SS 15.2 ps, hold SS 31.2 ps, setup FF 270.8 ps, hold FF 11.1 ps
   flat_timing: PASS func_b, setup SS 49.4 ps, hold SS 31.2 ps, setup FF 322.2 ps, hold FF 11.1 ps
   flat_timing: PASS scan_shift, setup SS 83.6 ps, hold SS 31.2 ps, setup FF 439.4 ps, hold FF 11.1 ps
   check_clock_targets: PASS flat func_a, insertion 532.4 ps (FF 347.8 ps), lane skew 8.4 ps, lane-to-top skew 29.3 ps, lane-to-top hold 58.9 ps
   check_clock_targets: PASS flat func_b, insertion 531.2 ps (FF 348.3 ps), lane skew 8.4 ps, lane-to-top skew 29.5 ps, lane-to-top hold 60.5 ps
   check_clock_targets: PASS flat scan_shift, insertion 537.7 ps (FF 350.9 ps), lane skew 8.4 ps, lane-to-top skew 55.7 ps, lane-to-top hold 45.6 ps
   check_gray_skew: PASS func_a, delay 333.4 ps, skew 29.8 ps (func_b and scan_shift the same)
   check_vt_mix: PASS, worst SLVT share 2.71%, limit 32%
   scan_chains: all 40157 scan flops on 8 chains (9797 in the top, 3795 in each of 8 lanes)
   SCAN SHIFT PASS: 8 chains, 5533 shift cycles
   reset check, 6_eco netlists, clk_sel 0: RESET CHECK PASS: control outputs known from clk_a cycle 0 after release (limit 48), 2049 mux output samples on clk_a
   reset check, 6_eco netlists, clk_sel 2: RESET CHECK PASS: control outputs known from clk_a cycle 0 after release (limit 48), 2049 mux output samples on clk_a
   RESULT subband 0 samples_checked 5815 lost 0 duplicated 0 corrupted 0
   RESULT subband 1 samples_checked 5703 lost 0 duplicated 0 corrupted 0
   report_trunks: rule clock_trunk (32 nm wide, 64 nm apart) covers 4809.3 um on M6 M7, under the rule 4807.4 um (100.0%), closer than its spacing on 0.0% of the length
   pass  9797 of 9797 scan flops on the chains
   FLOORPLAN PASS

The sign-off's bench check ran the twelve runs of the design's bench. The eleven lead-in runs and
the five runs of release 1.2's faults ran as the two further benches in its coverage and mutant
checks, and every one passed in the coverage build. The crossing check passed with the rst_core_n
waiver's new reason. The DRC deck ran on 267 of the top's 1,334 windows (its default draw).

make_signoff_09: the release run of 1.3
---------------------------------------

make_signoff_09 ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of c444f81 that stood
beside the locked limits, with ``build/`` a link to an empty folder under /var/cache, as one call.
It took 4,661 s. The flag renewed the lane's and the top's rows of ``runs/signoff.csv``. The top's
final DEF and netlist are byte-identical to those of top_13_c on the working build (record
*Release 1.3: a clock switch bounded for every stream*), and the lane's are those of release 1.2.

.. code-block:: text

   step final-lane: PASS (128 s)
   step final-top: PASS (1057 s)
   step handoff: PASS (201 s)
   step signoff-lane: PASS (620 s)
   step signoff-top: PASS (1568 s)
   step own-checks-routed: PASS (985 s)
   step scan-shift-routed: PASS (9 s)
   step reset-check-routed: PASS (4 s)
   step clock-switch-routed: PASS (27 s)
   step clock-trunks: PASS (50 s)
   step check-floorplan-routed: PASS (12 s)
   11 passed, 0 failed
   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures (top): synth_cells=36729 cell_area_um2=9749.1 wire_length_um=9.785e+05 power_mw=191.52
     setup_slack_ns=0.020086 hold_slack_ns=0.008045 timed_endpoints=86238

Own checks (lines of the step logs):

.. code-block:: text

   flat_timing: PASS func_a, setup SS 15.2 ps, hold SS 25.2 ps, setup FF 266.7 ps, hold FF 9.3 ps
   flat_timing: PASS func_b, setup SS 37.3 ps, hold SS 25.2 ps, setup FF 320.3 ps, hold FF 9.3 ps
   flat_timing: PASS scan_shift, setup SS 151.0 ps, hold SS 25.2 ps, setup FF 426.1 ps, hold FF 9.3 ps
   check_clock_targets: PASS flat func_a, insertion 540.7 ps (FF 348.9 ps), lane skew 8.4 ps, lane-to-top skew 39.0 ps, lane-to-top hold 61.5 ps
   check_clock_targets: PASS flat func_b, insertion 539.1 ps (FF 349.2 ps), lane skew 8.4 ps, lane-to-top skew 39.9 ps, lane-to-top hold 61.7 ps
   check_clock_targets: PASS flat scan_shift, insertion 534.4 ps (FF 347.6 ps), lane skew 8.4 ps, lane-to-top skew 83.7 ps, lane-to-top hold 31.1 ps
   check_gray_skew: PASS func_a, delay 356.9 ps, skew 48.1 ps (func_b the same, scan_shift 356.8 ps)
   check_vt_mix: PASS, worst SLVT share 2.71%, limit 32%
   scan_chains: all 40177 scan flops on 8 chains (9817 in the top, 3795 in each of 8 lanes)
   SCAN SHIFT PASS: 8 chains, 5536 shift cycles
   reset check, 6_eco netlists, clk_sel 0: RESET CHECK PASS: control outputs known from clk_a cycle 0 after release (limit 48), 2049 mux output samples on clk_a
   reset check, 6_eco netlists, clk_sel 2: RESET CHECK PASS: control outputs known from clk_a cycle 0 after release (limit 48), 2049 mux output samples on clk_a
   RESULT mux top min_high_ps  452.112 min_low_ps  452.112 pulses_a  97682 pulses_b  37209 pulses_scan  339 pulses_other  0 in_reset_phases 36 min_in_reset_ps  508.626 short 0 unknown 0
   RESULT subband 0 samples_checked 5814 lost 0 duplicated 0 corrupted 0
   RESULT subband 1 samples_checked 5702 lost 0 duplicated 0 corrupted 0
   report_trunks: rule clock_trunk (32 nm wide, 64 nm apart) covers 4829.8 um on M6 M7, under the rule 4829.4 um (100.0%), at its width 4829.8 um (100.0%), closer than its spacing on 0.0% of the length
   pass  9817 of 9817 scan flops on the chains
   FLOORPLAN PASS

The sign-off's bench check ran the twelve runs of the design's bench, and its coverage and mutant
checks ran all 32 runs (the lead-in runs and the last nine as two further benches), which passed
in the coverage build. The top's mutant draw left the same eight survivors as top_mutants_97 but
one: the arm count's condition of subband 0 took the place of the quiet count's reset value (26
of 30, 16 of 20). The DRC deck ran on 267 of the top's 1,334 windows (its default draw).

make_signoff_10: the first run of 1.4
-------------------------------------

make_signoff_10 ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 00d2107 that stood
beside the locked limits, with ``build/`` a link to an empty folder under /var/cache, as one call.
It took 3,799 s. The flag renewed the lane's and the top's rows of ``runs/signoff.csv``. The top's
final DEF, netlist and extraction are byte-identical to those of top_14_a on the working build
(record *Release 1.4: a switch bounded through a fe reset, and each hypothesis on its own pair*),
and the lane's final DEF and netlist are those of release 1.3.

.. code-block:: text

   step final-lane: PASS (108 s)
   step final-top: PASS (727 s)
   step handoff: PASS (188 s)
   step signoff-lane: PASS (505 s)
   step signoff-top: PASS (1238 s)
   step own-checks-routed: PASS (927 s)
   step scan-shift-routed: PASS (16 s)
   step reset-check-routed: PASS (2 s)
   step clock-switch-routed: PASS (31 s)
   step clock-trunks: PASS (46 s)
   step check-floorplan-routed: PASS (11 s)
   11 passed, 0 failed
   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures (top): synth_cells=36921 cell_area_um2=10012 wire_length_um=1.0153e+06 power_mw=191.17
     setup_slack_ns=0.080757 hold_slack_ns=0.011511 timed_endpoints=86266

Own checks (lines of the step logs):

.. code-block:: text

   flat_timing: PASS func_a, setup SS 15.2 ps, hold SS 31.2 ps, setup FF 277.0 ps, hold FF 11.1 ps
   flat_timing: PASS func_b, setup SS 81.0 ps, hold SS 31.2 ps, setup FF 331.4 ps, hold FF 11.1 ps
   flat_timing: PASS scan_shift, setup SS 151.6 ps, hold SS 31.2 ps, setup FF 445.2 ps, hold FF 11.1 ps
   check_clock_targets: PASS flat func_a, insertion 548.8 ps (FF 348.0 ps), lane skew 8.4 ps, lane-to-top skew 27.6 ps, lane-to-top hold 67.8 ps
   check_clock_targets: PASS flat func_b, insertion 545.4 ps (FF 347.1 ps), lane skew 8.4 ps, lane-to-top skew 30.5 ps, lane-to-top hold 67.5 ps
   check_clock_targets: PASS flat scan_shift, insertion 533.7 ps (FF 347.0 ps), lane skew 8.4 ps, lane-to-top skew 82.9 ps, lane-to-top hold 36.5 ps
   check_gray_skew: PASS func_a, delay 342.3 ps, skew 25.4 ps (func_b and scan_shift the same)
   check_vt_mix: PASS, worst SLVT share 2.71%, limit 32%
   scan_chains: all 40181 scan flops on 8 chains (9821 in the top, 3795 in each of 8 lanes)
   SCAN SHIFT PASS: 8 chains, 5536 shift cycles
   reset check, 6_eco netlists, clk_sel 0: RESET CHECK PASS: control outputs known from clk_a cycle 0 after release (limit 48), 2049 mux output samples on clk_a
   reset check, 6_eco netlists, clk_sel 2: RESET CHECK PASS: control outputs known from clk_a cycle 0 after release (limit 48), 2049 mux output samples on clk_a
   RESULT mux top min_high_ps  452.112 min_low_ps  452.112 pulses_a  97684 pulses_b  37204 pulses_scan  339 pulses_other  0 in_reset_phases 36 min_in_reset_ps  508.626 short 0 unknown 0
   RESULT subband 0 samples_checked 5814 lost 0 duplicated 0 corrupted 0
   RESULT subband 1 samples_checked 5702 lost 0 duplicated 0 corrupted 0
   report_trunks: rule clock_trunk (32 nm wide, 64 nm apart) covers 4804.5 um on M6 M7, under the rule 4804.1 um (100.0%), at its width 4804.5 um (100.0%), closer than its spacing on 0.0% of the length
   pass  9821 of 9821 scan flops on the chains
   FLOORPLAN PASS

The sign-off's bench check ran the twelve runs of the design's bench, and its coverage and mutant
checks ran all 35 runs (the lead-in runs and the last twelve as two further benches), which passed
in the coverage build. The top's draw left seven survivors: live_reads_after_hold now catches the
arm count's condition of subband 0 (26 of 30, 17 of 20; 13 of 20 with the design's own bench
alone, which a run with --release would bind). The lane's draw lost one catch: the lane input's
allowed tag stuck at 1 survives (29 of 30, 16 of 20), since a first correlator word read at the
schedule leaves no symbol start between a hypothesis's own start and its first word in any run of
the lane's bench. The DRC deck ran on 267 of the top's 1,334 windows and 36 of the lane's 78 (the
default draws). Flat setup in func_a is the path from the clock controller's select register
to the first synchronizer stage of lane 1's clock mux, 15.2 ps as in make_signoff_09.

make_signoff_11 and make_signoff_12: the release run of 1.4
------------------------------------------------------------

make_signoff_11 ran the same call on a clean clone of d5bb0db, where the design bench's
clock_switch case had gained a second phase (record *Release 1.4: a switch bounded through a fe
reset, and each hypothesis on its own pair*). Ten steps passed, with SIGNOFF PASS on both levels
(lane 29 of 30 and 17 of 20 mutants, top 26 of 30 and 18 of 20). The clock-switch-routed step
failed at its start, since the netlist simulation replays a one-packet case:

.. code-block:: text

   FATAL: tests/clock_switch/clock_switch_tb.sv:194: the case must have one packet and start on clk_a
   failed steps: clock-switch-routed
   10 passed, 1 failed

The simulation now reads clock_switch_netlist, the first phase alone, whose files are
byte-identical to clock_switch before the change (f4c74b2). make_signoff_12 ran the same call on
a clean clone of f4c74b2, as one call, in 3,879 s, and passed all 11 steps:

.. code-block:: text

   step final-lane: PASS (124 s)
   step final-top: PASS (716 s)
   step handoff: PASS (185 s)
   step signoff-lane: PASS (594 s)
   step signoff-top: PASS (1239 s)
   step own-checks-routed: PASS (918 s)
   step scan-shift-routed: PASS (15 s)
   step reset-check-routed: PASS (3 s)
   step clock-switch-routed: PASS (29 s)
   step clock-trunks: PASS (46 s)
   step check-floorplan-routed: PASS (11 s)
   11 passed, 0 failed
   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its top's final DEF, netlist and extraction and the lane's final DEF are byte-identical to those
of make_signoff_10, every line of its own checks equals make_signoff_10's (listed above), and its
runs/signoff.csv rows are the same. Its mutant checks left one survivor of 30 and three of 20 in
the lane's draw (make_signoff_10: one and four, the allowed tag among them), and four of 30 and
two of 20 in the top's (14 of 20 caught with the design's own bench alone). The design's bench
simulated 30.7 s at each level. The clock switch netlist simulation read clock_switch_netlist
(8fa0d419cd2dbf32).

make_signoff_13: the release run of 1.5
---------------------------------------

make_signoff_13 ran ``make signoff SIGNOFF_FLAGS=--record`` once on a clean clone of f0b78dd, the
RTL of 69c8f27 with the arm_record runs and clock_switch_unallowed_pair in the benches (record
*Release 1.5: each arm judged against the start of its own live word*), in 5,074 s, and passed all
11 steps:

.. code-block:: text

   step final-lane: PASS (155 s)
   step final-top: PASS (1152 s)
   step handoff: PASS (245 s)
   step signoff-lane: PASS (691 s)
   step signoff-top: PASS (1590 s)
   step own-checks-routed: PASS (1118 s)
   step scan-shift-routed: PASS (14 s)
   step reset-check-routed: PASS (2 s)
   step clock-switch-routed: PASS (35 s)
   step clock-trunks: PASS (59 s)
   step check-floorplan-routed: PASS (13 s)
   11 passed, 0 failed
   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its top's final DEF, netlist and extraction are byte-identical to those of top_15_a on the working
build, and the lane's final DEF to the working build's lane (the lane's flow ran again on this
machine from release 1.4's sources). The lane's sign-off figures equal make_signoff_12's. The
top's, against make_signoff_12:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - make_signoff_12
     - make_signoff_13
   * - top setup, SS, func_a / func_b / scan_shift
     - +80.8 / +85.9 / +153.5 ps
     - +23.0 / +47.7 / +42.1 ps
   * - top hold, FF
     - +11.5 ps
     - +9.0 ps
   * - flat setup SS / hold FF
     - +15.2 / +11.1 ps
     - +14.0 / +9.8 ps
   * - insertion, flat SS, func_a
     - 548.8 ps
     - 555.0 ps
   * - lane-to-top skew, scan_shift
     - 82.9 ps
     - 65.0 ps
   * - clock slew, top
     - 47.2 ps
     - 40.3 ps
   * - power, drop (VSS / VDD)
     - 191.17 mW, 1.235% / 0.966%
     - 191.47 mW, 1.236% / 1.074%
   * - cells (sign-off's count), utilization
     - 36,909, 77.4%
     - 37,130, 77.5%
   * - scan flops
     - 40,181
     - 40,369

The top's worst setup path in sign-off and in flat timing is the decision unit's peak compare of
subband 1 (``u_decision.sum_value[1][1]`` to ``u_decision.peak_value[1][29]``). Release 1.4's
flat worst path ran from the clock controller's select register to lane 1's clock mux. Hold at FF is the
write data of buffer 1's bank a. The mutant checks kept one survivor of 30 and three of 20 in the
lane's draw, the same as make_signoff_12, with clock_switch_unallowed_pair catching the lane input's
allowed tag, and four of 30 and three of 20 in the top's (14 of 20 caught with the design's own
bench alone). The new top survivor is the arm count's term in buffer 1's pair wait, which the mend
made redundant (specification, section Mutants). The design's bench simulated 42 s at the top
and 47 s at the lane, over the 40 s that the command advises. The DRC deck ran on its default
draws, 36 of the lane's 78 windows and 267 of the top's 1,334.
