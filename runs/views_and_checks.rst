Release 1.0.1: timing views and own checks
==========================================

Release 1.0.1 corrects the lane's timing views and the own checks that judge the flat design, and
leaves the RTL and the layout of release 1.0 as they are. This record gives each fix with the run
that showed the fault, the figures before and after, and the report lines. All runs are on the
layout of release 1.0: the scratch builds named below rebuilt it from commit 6d990eb (whose layout
scripts are those of v1.0) and from the fixes' commits, and their final DEF, netlist, extraction
and ECO database were byte for byte the same.

- **base**: a clean build of 6d990eb, release 1.0's scripts, in its own folder.
- **work**: a copy of base, on which the fixes' commits were run. Its ECO and final stages ran
  again after the stage names changed (item 6), and gave the same files byte for byte.

1. The lane's views gave clk_scan no tree
-----------------------------------------

``flow/lane/views.tcl`` created clk_scan after the constraints' ``at_mean_arrival`` had made the
lane's other clocks propagated, so clk_scan was ideal inside the lane in every view. With
``LANE_SCAN_CLOCK=propagated``, its default now, the script propagates clk_scan as well (29ec588).
``LANE_SCAN_CLOCK=ideal`` writes release 1.0's views byte for byte (all three corners compared
with base's), and the layout flow keeps those for the top's tree, routing and ECO, so that the
layout stays that of the release. Sign-off, the hand-off package, the top's views and the own
checks read the new views in ``build/lane/routed_views``, written one corner per session.

``make compare-lane-views`` reads a set of lane views against the routed lane alone, with the
views' own constraints (the func_a constraints opened to all three mux inputs, scan_en free), at
zero input slew and 4 fF plus the pin's capacitance on outputs, on the scan ports in shift and the
lane's clocks. Run on work for both sets:

.. list-table:: The lane's scan ports, view against the routed lane (ps)
   :header-rows: 1
   :widths: 26 9 17 17 17 14

   * - figure (against clk_scan)
     - corner
     - routed lane
     - release 1.0 view (difference)
     - 1.0.1 view (difference)
     - 1.0 view was
   * - scan_in setup
     - SS
     - -44.0
     - 157.2 (+201.2)
     - -43.9 (+0.1)
     - pessimistic
   * - scan_in hold
     - SS
     - 146.8
     - -56.9 (-203.7)
     - 146.6 (-0.2)
     - optimistic
   * - scan_out, latest
     - SS
     - 367.9
     - 164.9 (-203.0)
     - 368.2 (+0.3)
     - optimistic
   * - scan_out, earliest
     - SS
     - 318.1
     - 121.0 (-197.1)
     - 317.9 (-0.2)
     - pessimistic
   * - scan_in setup
     - FF
     - -42.6
     - 85.5 (+128.1)
     - -42.5 (+0.1)
     - pessimistic
   * - scan_in hold
     - FF
     - 88.4
     - -36.7 (-125.1)
     - 88.5 (+0.1)
     - optimistic
   * - scan_out, latest
     - FF
     - 202.6
     - 78.1 (-124.6)
     - 202.8 (+0.1)
     - optimistic
   * - scan_out, earliest
     - FF
     - 177.9
     - 57.3 (-120.6)
     - 177.9 (0.0)
     - pessimistic
   * - scan_en setup, hold
     - SS
     - 550.3, 121.3
     - 753.1, -77.7
     - 550.4, 121.2
     - pessimistic, optimistic
   * - clk_scan insertion, latest
     - SS / FF
     - 205.7 / 126.4
     - 0.0 / 0.0
     - 205.6 / 126.4
     - no tree

The release 1.0 figures against the routed lane were read with the 4 fF of item 2 in the lane's
parasitics as well, so the two columns differ by the lane's tree alone. A top reading the old
view judged hold into a lane's scan_in about 204 ps too easy at SS. clk_a and clk_b agree within
0.1 ps in both sets.

.. code-block:: text

   compare_views: PASS, 24 figures, largest difference +0.3 ps (func_a SS scan_out output_max)    routed_views
   compare_views: PASS, 24 figures, largest difference -205.7 ps (func_a SS clk_scan insertion_max)   lane_views

The top's sign-off with the new lane views, ``--only slack,electrical,clocks`` on work before the
release run: ``PASS slack 63 of 63 items passed``, ``PASS electrical 19 of 19 items passed`` (the
clocks check was stopped unfinished to free the machine). The release run's whole sign-off of the
top is in *Release sign-off with make signoff*. The top's views against flat timing, with the new
lane views, are in *Timing views against flat timing* (views_03).

2. The top's outputs read late in the views
-------------------------------------------

views_02 had the top's outputs 4 to 15 ps later in the view than in flat timing, the earliest as
well as the latest, at SS (about half at FF), and put 2 to 10 ps of it down to a double count of
the pin's capacitance. The lane's scan_out showed the same, 12.4 ps late at SS, and was read in a
single lane session. The path: clk_scan to u_input.rep_data_q[2] (202.7 ps), QN 100.8 ps, the port
buffer scan_out_buffer_0 (BUFx2) 50.0 ps into its net, 2.2 ps of wire to the port.

.. list-table:: Load on scan_out_buffer_0 as the timer takes it, routed lane, SS
   :header-rows: 1
   :widths: 40 20 20 20

   * - port load given
     - load on the buffer
     - wire to the port
     - arrival at scan_out[0]
   * - set_load 0, 2 or 4 fF (the constraints give 4)
     - 4.23 fF
     - 2.15 ps
     - 355.81 ps
   * - set_load 8 fF
     - 8.00 fF
     - 0.00 ps
     - 364.28 ps
   * - set_load -pin_load 0 or 4 fF
     - 4.23 fF
     - 2.15 ps
     - 355.81 ps
   * - set_load -wire_load 0, 4 or 8 fF
     - 8.00 fF
     - 0.00 ps
     - 364.28 ps

So on a port with extracted parasitics the timer takes the larger of the extracted load and the
set_load, not their sum. The flat side of every view comparison therefore had the output's own
wire (4.23 fF here) where the view is read at 4 fF plus the pin's capacitance, which the view
gives as 4.2264 fF, the same wire. The view was right, and the flat figure missed the 4 fF.
Writing the view with every output's set_load at zero gave the same view byte for byte, so the
writer does not count the constraints' load either.

The flat side now carries the 4 fF in its parasitics, at each output port's node
(``scripts/spef_port_loads.py``), and sets the port loads to zero (d5401fa). The lane's scan_out
then agrees with its view within 0.3 ps at SS and 0.1 ps at FF (table above). The flat checks read
the same loaded parasitics (item 3). The top's views were not changed: views_03 compares them on
the release layout, and the integration notes carry its table and the margins to add where the
view format cannot carry a figure (the core clock's minimum period, which the top's view takes
from the top's registers only).

3. The flat link left nets across the lane pins without parasitics
------------------------------------------------------------------

Release 1.0's flat link read the top's extraction and then the lane's for each u_lane instance
(``read_spef -path``). A net that crosses a lane pin is one net in the flat design, and the timer
kept its parasitics under one net only. ``report_parasitic_annotation`` in a flat func_a session
of release 1.0's scripts on base:

.. code-block:: text

   Found 1686 unannotated drivers.
   Found 1908 partially unannotated drivers.

The partly annotated drivers are top drivers whose loads in the lanes, and in the top, had no
parasitics (such as _41967_/Y into u_lane1/port_buffer2856/A). ``scripts/flat_spef.py`` now joins
both extractions into one SPEF of the flat design: each of the 2,236 nets that cross 2,248 lane
pins holds its top part and, at a node where each lane pin was, the lane's part, under the top's
net name; the lane's 236,712 other nets are copied for each instance under its path, and 32 lane
ports without a top net keep their lane part. Coupling capacitances are grounded at their own
net's node, as the timer does by default. The join fails on a lane pin without a port net, a lane
net with two ports, a coupling capacitance with no node on its net or a node that no rule names.

Read in OpenROAD, whose hierarchical netlist keeps a net that crosses a module pin as one net for
its name and another for its pins, the joined file still left 3,473 drivers without parasitics
(the top's net names found the first and the drivers the second). In OpenSTA alone (sta 3.1.0),
which keeps one net per level and times a crossing net on the parasitics read under its top-level
name, the same file left none:

.. code-block:: text

   flat_timing: parasitics ss_func_a, 0 drivers with loads and no parasitics, 0 with loads that have none, 1358 without a load (listed in parasitic_annotation_ss_func_a.txt)
   flat_timing: parasitics ff_func_a, 0 drivers with loads and no parasitics, 0 with loads that have none, 1358 without a load (listed in parasitic_annotation_ff_func_a.txt)

The 1,358 drivers without a load are unused full and half adder outputs (CON, SN) with no net.
The flat sessions (flat timing, the flat clock targets, compare-views, sram-derate) now run in
sta on the joined file. Every session of every level lists the annotation of both scenes and fails
on a driver with loads and no parasitics, or with loads that have none (83ba0c9). With the nets of
u_lane3 left out of the joined file, flat timing fails so (own-timing-checks-fail, below).

Figures before (release 1.0's scripts in make_signoff_04, byte-for-byte the same layout) and after
(the fixes' scripts on work, and the release run of 1.0.1 where named):

.. list-table:: Flat timing, worst slack (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - mode
     - setup SS, before / after
     - hold SS, before / after
     - setup FF, before / after
     - hold FF, before / after
   * - func_a
     - 15.2 / 15.2
     - 31.2 / 31.2
     - 283.8 / 271.0
     - 11.0 / 11.0
   * - func_b
     - 102.8 / 72.6
     - 31.2 / 31.2
     - 340.8 / 327.9
     - 11.0 / 11.0
   * - scan_shift
     - 127.6 / 127.6
     - 31.2 / 31.2
     - 418.8 / 404.8
     - 11.0 / 11.0

The worst paths of func_a at SS lie inside each lane (u_power_step.square_a[92] to
energy_accumulator[26], 15.2 ps) and the worst hold at FF from the top's buffer register
u_buf0.write_word[209] into the SRAM u_buf0_bank_b (11.0 ps), where no lane pin is crossed. func_b's
setup at SS fell by 30.2 ps, to the clock select bound from u_clock_ctrl.mux_select[1] through
u_lane7's clk_sel pin to its mux synchronizer (72.6 ps left of 800 ps), which now counts the top's
wire on clk_sel; the same path keeps 71.5 ps in func_a. Setup at FF fell by 12.8, 12.9 and 14.0 ps.

.. list-table:: Clock targets, flat (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - func_a, before / after
     - func_b, before / after
     - scan_shift, after only
   * - insertion at SS, latest sink (limit 590)
     - 534.0 at u_rep1 (an SRAM) / 535.1 at a u_lane1 flop
     - 534.8 at u_rep1 / 536.4 at a u_lane1 flop
     - 542.0 at a u_lane0 flop
   * - flop arrivals at FF, latest
     - not printed / 350.2
     - not printed / 352.0
     - 354.3
   * - SRAM clock arrivals at SS, not judged
     - not printed / 442.8 to 534.0 (16 SRAMs)
     - not printed / 444.1 to 534.8 (16 SRAMs)
     - 405.7 to 531.7 (18 SRAMs)
   * - skew within a lane (limit 80)
     - 8.4 / 8.4
     - 8.4 / 8.4
     - 8.4
   * - skew on lane-to-top paths (limit 100)
     - 26.2 / 35.6 at u_lane1/rst_n FF
     - 27.0 / 36.6 at u_lane1/rst_n FF
     - 78.9 at u_lane0/rst_n SS
   * - hold on lane-to-top paths at FF
     - 62.0 / 60.8
     - 57.1 / 55.8
     - 37.3

Release 1.0's scripts refused scan_shift in the clock targets and the Gray buses, so that mode has
no figure before. The lane alone gives 231.1 / 231.5 / 231.4 ps of insertion (limit 296) and 8.4
ps of skew in the three modes, before and after.

The Gray pointer buses are timed at the top with the lanes as views, which the flat link does not
touch: 343.3 ps of delay and 44.6 ps of skew in func_a, func_b and scan_shift, after as before
(func_a's figures; release 1.0 did not print func_b's in its record, and refused scan_shift).

4. The clock targets counted an SRAM as a flop
-----------------------------------------------

``check_clock_targets.tcl`` skipped sinks whose ``is_macro`` property was set, and the kit's SRAM
views declare memories, not macros, so the replica SRAM u_rep1 was the latest sink of both core
clocks (534.0 and 534.8 ps). Its document said the macros are left out. The script now leaves out
an instance that is a macro or a memory, prints every SRAM's clock arrivals apart without judging
them, and fails unless it finds all 16 bank and replica SRAMs on the core clock (8f61904). The
insertion figure is now port to flop through the mux (table above): the flops' latest arrival is
535.1 ps in func_a, and u_rep1 is still the latest SRAM at 534.0 ps. A first version expected all
18 SRAMs on the core clock and failed, since the two replay register files run on clk_dm in the
functional modes (in scan_shift all 18 are on clk_scan).

6. The top's last stage named in one place
------------------------------------------

``ROUTED_STAGE_lane`` (5_route) and ``ROUTED_STAGE_top`` (6_eco) in the Makefile name the last
routed database. The layout runs get ``STAGE`` and ``INPUT_STAGE`` from make, so the ECO script
writes and the final script reads the database that make names, and the hand-off package and the
routed scan, reset and clock-switch runs use the same variables (a80e9a8, 3fe5eb3). On work the ECO
and final stages ran again with the new scripts, and their outputs were the same files:

.. code-block:: text

   lane/final.def  31ff9fb1413da5b4 (base) 31ff9fb1413da5b4 (work)
   top/final.def   bb76222b7fd74115         bb76222b7fd74115
   top/final.v     350a0724633cf8ad         350a0724633cf8ad
   top/final.spef  3b932256af714d98         3b932256af714d98
   top/6_eco.odb   83434ae15c60c590         83434ae15c60c590

(first 16 hex digits of each SHA-256). The GDS files differ, since the stream writes its date.

Checks seen to fail
-------------------

``make own-timing-checks-fail`` on work, with the routed top and lane (the Gray bus case moves a
flop in the placed top, as before). Each damaged input failed, and each flat case failed for its
own reason: the make target now requires the heavy-wire case to fail on its figures and the
u_lane3 case on the missing parasitics.

.. code-block:: text

   check_vt_mix: FAIL, SLVT over 32% in bsd_lane, worst 62.10%
   check_clock_targets: FAIL lane func_a, insertion 584.4 ps (FF 302.1 ps), lane skew 318.4 ps (lane_slow_leaf.v, lane extracted (final.spef))
   check_gray_skew: FAIL func_a, delay 880.1 ps, skew 777.9 ps (top_far_sync.v, top estimated (top_far_sync_estimated.spef), clocks ideal)
   flat_timing: FAIL func_a, setup SS -503.7 ps, hold SS 22.8 ps, setup FF 198.6 ps, hold FF -12.1 ps (final.v and final.v, lane extracted (lane_heavy_wires.spef), top extracted (final.spef), joined in flat_heavy_wires.spef, clocks propagated)
   flat_timing: FAIL, parasitics missing in ss_func_a on 29585 drivers and on loads of 0, first u_lane3/_27172_/Y (parasitic_annotation_ss_func_a.txt)

The first run of this target was stopped during its heavy-wire case to free memory for the release
run, and was run again whole.

Not run
-------

- sram-derate runs in sta on the joined file now, and was not run again: its figures
  (sram_derate_02) are those of release 1.0's link.
- The TT views were written but not compared, as before.
