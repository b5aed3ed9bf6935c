Timing views against flat timing
================================

views_03 (release 1.0.1)
------------------------

views_03 compares the views of release 1.0.1, written with the lane views that give clk_scan its
tree inside the lane, against flat timing of the release layout (the work build of *Release 1.0.1:
timing views and own checks*, byte for byte release 1.0's layout). Two things changed in the flat
side since views_02. It reads one joined SPEF of the flat design in sta, so the nets that cross a
lane pin carry both their parts (views_02's flat link left them without parasitics). And it
carries the 4 fF output load at each output port's node in its parasitics: the timer gives an
annotated port the larger of its extracted load and its set_load, not their sum, so views_02's
flat side had each output's own wire only, while the chip reads the view at 4 fF plus the pin's
capacitance. ``make compare-views`` on work:

.. code-block:: text

   compare_views: PASS, 198 figures, largest difference +286.4 ps (scan_shift FF clk_scan min_period)

.. list-table:: Difference, view less flat, views_03 (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - port group and figure
     - func_a, func_b at SS
     - func_a, func_b at FF
     - scan_shift at SS
     - scan_shift at FF
     - the view is
   * - stream inputs, setup and hold
     - -0.2 to +0.6
     - -0.2 to +0.3
     - -0.1 to +0.8
     - -0.2 to +0.3
     - within 1 ps either way
   * - stream outputs, latest
     - -0.2 to +1.1
     - 0.0 to +0.4
     - +0.3 to +1.4
     - +0.2 to +0.5
     - within 1.4 ps, pessimistic where over 0.5 ps
   * - stream outputs, earliest
     - -0.6 to +0.1
     - -0.4 to +0.1
     - -1.0 to +0.1
     - -0.5 to 0.0
     - within 0.1 ps where later (optimistic for hold)
   * - minimum period of the mode's core clock
     - -5.0
     - +0.4
     - no core clock
     - no core clock
     - optimistic at SS
   * - minimum period of the idle core clock
     - +5.7, +5.8
     - +2.6, +2.7
     - +5.7, +5.8
     - +2.6, +2.7
     - pessimistic
   * - insertion of the mode's core clock, latest and earliest
     - -0.2 to 0.0
     - 0.0
     - no core clock
     - no core clock
     - the same
   * - latest insertion of the idle core clock
     - +280.6, +281.3
     - +187.9, +189.1
     - +280.6, +281.3
     - +187.9, +189.1
     - read by no check
   * - clk_fe and clk_dm, insertion and minimum period
     - -0.1 to +0.3
     - 0.0 to +0.1
     - not in shift
     - not in shift
     - within 0.3 ps
   * - scan_in, scan_en, setup and hold
     - static
     - static
     - -0.1 to +0.3
     - 0.0 to +0.1
     - within 0.3 ps
   * - scan_out, latest, earliest
     - static
     - static
     - +1.7, -0.5
     - +0.9, -0.2
     - pessimistic
   * - clk_scan insertion
     - static
     - static
     - -0.1, 0.0
     - 0.0
     - the same
   * - clk_scan minimum period
     - static
     - static
     - +120.5
     - +286.4
     - pessimistic

Against views_02, the outputs' 4 to 15 ps came from the flat side's missing 4 fF, and scan_out's
and scan_en's 100 to 215 ps from the lane views' ideal clk_scan; both are gone. What remains:

- The core clock's minimum period reads 5.0 ps short at SS in both functional modes. The worst
  flat path lies inside a lane (u_lane0/u_power_step.square_a[92] to energy_accumulator[26] for
  clk_a, the same pair in u_lane2 for clk_b), and the top's view takes its minimum period from the
  top's registers only, since the writer does not pass on the lane views' own minimum period arcs.
  The view format has no place for it in the top's arcs, so the integration notes give it as a
  margin: at SS the block's minimum period is 845.5 ps for clk_a and 848.9 ps for clk_b.
- No port figure is optimistic by 0.5 ps or more, so no hold or setup margin is needed at the
  ports.
- The idle core clock and clk_scan's minimum period, and the idle clock's insertion, differ as
  in views_02, all pessimistic or read by no check.

The flat sessions took 24 minutes side by side, three sessions of 4 threads and about 5 GB each in
sta, beside other runs. The TT views were not compared.

views_01 and views_02 (release 1.0)
-----------------------------------

The top is handed over with one Liberty view per mode and corner, written by flow/top/views.tcl
from the routed top with the lanes as their own views. In views_02 we set the SS and FF views of
func_a, func_b and scan_shift from the hand-off package against flat timing of the release layouts
(commit cff88ee), in which the eight lanes are their routed netlists with their extraction. The
same comparison on the previous layouts, views_01, is kept as a column of the tables below.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - run
     - layouts
     - extraction of the top, views and flat alike
     - result
   * - views_01
     - verify_ab67f73, before the top's grid was changed for the bump feed (982f0a0)
     - the router's
     - PASS, 198 figures, largest difference +332.4 ps (scan_shift FF clk_scan min_period)
   * - views_02
     - release, commit cff88ee
     - OpenROAD's, which sign-off reads (bsd_top_SS.spef of the hand-off package)
     - PASS, 198 figures, largest difference +286.4 ps (scan_shift FF clk_scan min_period)

How the figures are made
------------------------

Both sides take the mode's constraints as the views are written. There are no port drivers and no
derates, the clocks are propagated from the clock ports with no source latency, and every output
carries 4 fF. The views count every arc from the clock edge at the clock port, so flat timing does
too, and the port delays of the constraints drop out.

In views_02 the views are those that ``make handoff`` writes from the top's ECO database, the
package's extraction of the top and the lane views with which the top was closed. Flat timing reads
the top's final netlist with the same extraction of the top, since ``make compare-views`` points
TOP_TIMED_SPEF at the package's file, and the lane's final netlist and extraction for each u_lane
instance. Each scene reads its own parasitics, because reading them once for both scenes gave the
FF scene 4 to 6 ps less clock insertion than a session of FF alone, in which the views are written.

The view is read as a chip's timer reads it, at zero slew on every input and at 4 fF plus the
pin's own capacitance on every output. In views_01, OpenSTA timing the view as one cell of a small
netlist gave the same clock-to-output figures as this reading on rp_tvalid and rp_tdata.

Flat figures come from the worst path of each port group against each clock:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - figure
     - flat timing
   * - setup
     - data arrival at the first register from the port, less the clock arrival at that register,
       plus the library setup
   * - hold
     - clock arrival at the register plus the library hold, less the data arrival
   * - clock to output
     - data arrival at the port, latest and earliest
   * - insertion
     - latest and earliest clock arrival at the clock's registers, as the latency report gives it
   * - minimum period
     - the period less the worst setup slack between two flops of the clock, so with the
       uncertainty and the common-path credit

- Paths under a max or min delay bound are left out. The resets, clk_sel and test_mode carry only
  such bounds, and so does scan_in outside shift. The views turn these bounds into setup arcs on
  the capturing clock, which no chip check should read, and we compare none of them.
- The difference is the view's figure less the flat one. rp_tuser[15:14] are constant and have no
  arc.

Results
-------

The stream ports have the same figures in func_a and func_b, in the views and in flat timing.
Their paths never reach the core clock.

.. list-table:: Stream inputs in func_a and func_b, views_02 (ps)
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - ports (clock)
     - figure
     - SS: view / flat / difference
     - FF: view / flat / difference
     - views_01 difference, SS / FF
   * - in_data[*] (clk_fe)
     - setup
     - 609.8 / 609.8 / +0.0
     - 267.5 / 267.7 / -0.2
     - +0.1 / -0.2
   * - in_data[*] (clk_fe)
     - hold
     - 99.1 / 98.5 / +0.6
     - 61.9 / 61.6 / +0.2
     - +0.5 / +0.3
   * - in_subband[*] (clk_fe)
     - setup
     - 222.8 / 222.9 / -0.1
     - 83.2 / 83.3 / -0.2
     - -0.1 / -0.2
   * - in_subband[*] (clk_fe)
     - hold
     - 32.6 / 32.0 / +0.6
     - 45.7 / 45.5 / +0.3
     - +0.5 / +0.3
   * - in_valid (clk_fe)
     - setup
     - 700.6 / 700.4 / +0.2
     - 335.7 / 335.6 / +0.1
     - +0.1 / +0.0
   * - in_valid (clk_fe)
     - hold
     - -74.6 / -74.6 / +0.0
     - -26.2 / -26.2 / +0.0
     - -0.1 / +0.0
   * - in_config (clk_fe)
     - setup
     - 229.4 / 229.5 / -0.2
     - 88.3 / 88.4 / -0.1
     - -0.2 / -0.2
   * - in_config (clk_fe)
     - hold
     - -31.8 / -32.3 / +0.5
     - 9.9 / 9.6 / +0.3
     - +0.6 / +0.3
   * - rp_tready (clk_dm)
     - setup
     - 299.2 / 299.4 / -0.2
     - 160.8 / 160.8 / +0.0
     - -0.1 / -0.1
   * - rp_tready (clk_dm)
     - hold
     - 6.5 / 6.6 / -0.1
     - 12.6 / 12.6 / +0.0
     - -0.6 / -0.2

.. list-table:: Stream outputs in func_a and func_b, views_02 (ps)
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - ports (clock)
     - clock to output
     - SS: view / flat / difference
     - FF: view / flat / difference
     - views_01 difference, SS / FF
   * - in_ready (clk_fe)
     - latest
     - 1516.2 / 1505.7 / +10.6
     - 766.1 / 760.7 / +5.4
     - +10.6 / +5.9
   * - in_ready (clk_fe)
     - earliest
     - 1085.5 / 1075.2 / +10.4
     - 575.0 / 570.1 / +4.9
     - +10.2 / +5.4
   * - rp_tdata[*] (clk_dm)
     - latest
     - 452.8 / 442.9 / +9.9
     - 242.9 / 236.8 / +6.1
     - +11.8 / +6.4
   * - rp_tdata[*] (clk_dm)
     - earliest
     - 352.7 / 343.4 / +9.3
     - 197.7 / 192.6 / +5.1
     - +8.4 / +4.8
   * - rp_tuser[*] (clk_dm)
     - latest
     - 510.4 / 503.8 / +6.6
     - 268.3 / 264.0 / +4.3
     - +7.1 / +3.5
   * - rp_tuser[*] (clk_dm)
     - earliest
     - 401.6 / 393.0 / +8.6
     - 218.8 / 214.1 / +4.6
     - +8.2 / +4.7
   * - rp_tvalid (clk_dm)
     - latest
     - 514.5 / 500.8 / +13.7
     - 269.4 / 263.4 / +6.0
     - +13.3 / +6.3
   * - rp_tvalid (clk_dm)
     - earliest
     - 445.8 / 434.6 / +11.2
     - 239.6 / 233.5 / +6.1
     - +11.1 / +6.1
   * - rp_tlast (clk_dm)
     - latest
     - 450.2 / 435.8 / +14.4
     - 238.5 / 232.3 / +6.2
     - +10.8 / +5.3
   * - rp_tlast (clk_dm)
     - earliest
     - 430.0 / 418.0 / +12.0
     - 230.2 / 223.7 / +6.5
     - +9.1 / +5.5

.. list-table:: Clock ports in func_a and func_b, views_02 (ps)
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - clock and mode
     - figure
     - SS: view / flat / difference
     - FF: view / flat / difference
     - views_01 difference, SS / FF
   * - clk_a in func_a
     - insertion, latest
     - 494.9 / 495.1 / -0.2
     - 328.2 / 318.6 / +9.6
     - +13.8 / +9.9
   * - clk_a in func_a
     - insertion, earliest
     - 206.2 / 206.2 / +0.0
     - 135.5 / 135.5 / +0.0
     - +0.0 / +0.0
   * - clk_a in func_a
     - minimum period
     - 840.5 / 845.5 / -5.0
     - 496.2 / 490.9 / +5.3
     - -11.6 / +0.1
   * - clk_b in func_a
     - insertion, latest
     - 497.5 / 216.2 / +281.3
     - 330.6 / 141.4 / +189.1
     - +325.4 / +216.1
   * - clk_b in func_a
     - insertion, earliest
     - 207.9 / 207.9 / +0.0
     - 136.5 / 136.4 / +0.0
     - +0.0 / +0.0
   * - clk_b in func_a
     - minimum period
     - 271.5 / 265.6 / +5.8
     - 142.9 / 140.2 / +2.7
     - +5.9 / +2.7
   * - clk_a in func_b
     - insertion, latest
     - 494.9 / 214.3 / +280.6
     - 328.2 / 140.3 / +187.9
     - +318.7 / +208.4
   * - clk_a in func_b
     - insertion, earliest
     - 206.2 / 206.2 / +0.0
     - 135.5 / 135.5 / +0.0
     - +0.0 / +0.0
   * - clk_a in func_b
     - minimum period
     - 249.0 / 243.3 / +5.7
     - 130.0 / 127.4 / +2.6
     - +4.7 / +2.3
   * - clk_b in func_b
     - insertion, latest
     - 497.5 / 497.3 / +0.2
     - 330.6 / 321.5 / +9.1
     - +12.5 / +8.9
   * - clk_b in func_b
     - insertion, earliest
     - 207.9 / 207.9 / +0.0
     - 136.5 / 136.4 / +0.0
     - +0.0 / +0.0
   * - clk_b in func_b
     - minimum period
     - 843.9 / 848.9 / -5.0
     - 494.7 / 494.3 / +0.4
     - -11.6 / +4.5
   * - clk_fe in both
     - insertion, latest
     - 323.8 / 323.9 / -0.1
     - 189.0 / 189.0 / +0.0
     - -0.2 / +0.0
   * - clk_fe in both
     - insertion, earliest
     - 301.9 / 301.8 / +0.1
     - 175.1 / 175.0 / +0.1
     - +0.1 / +0.2
   * - clk_fe in both
     - minimum period
     - 1759.8 / 1759.5 / +0.3
     - 937.0 / 937.0 / +0.0
     - +0.2 / +0.1
   * - clk_dm in both
     - insertion, latest
     - 248.7 / 248.8 / -0.1
     - 148.2 / 148.2 / +0.0
     - -0.6 / -0.2
   * - clk_dm in both
     - insertion, earliest
     - 211.0 / 210.7 / +0.3
     - 123.8 / 123.7 / +0.1
     - +0.2 / +0.1
   * - clk_dm in both
     - minimum period
     - 1066.2 / 1065.9 / +0.3
     - 540.6 / 540.6 / +0.0
     - +0.5 / +0.3

In scan_shift the stream ports are timed on clk_scan. Their inputs agree within 0.8 ps, and their
outputs are 4.5 to 14.7 ps later in the view, as in the functional modes. clk_a and clk_b are both
idle in shift, and their figures are those of the idle clock in the table above (clk_a as in
func_b, clk_b as in func_a).

.. list-table:: Scan ports and clk_scan in scan_shift, views_02 (ps)
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - ports
     - figure
     - SS: view / flat / difference
     - FF: view / flat / difference
     - views_01 difference, SS / FF
   * - scan_in[*]
     - setup
     - 59.6 / 59.8 / -0.1
     - -16.6 / -16.7 / +0.0
     - +0.0 / -0.1
   * - scan_in[*]
     - hold
     - 240.4 / 240.4 / +0.0
     - 170.9 / 170.9 / +0.0
     - -0.1 / +0.0
   * - scan_en
     - setup
     - 1915.1 / 1699.7 / +215.4
     - 914.6 / 789.3 / +125.3
     - +215.5 / +125.8
   * - scan_en
     - hold
     - 201.6 / 201.4 / +0.2
     - 173.4 / 173.3 / +0.1
     - +0.1 / +0.1
   * - scan_out[*]
     - clock to output, latest
     - 1277.6 / 1451.2 / -173.5
     - 706.3 / 811.5 / -105.3
     - -174.2 / -105.8
   * - scan_out[*]
     - clock to output, earliest
     - 640.3 / 806.8 / -166.5
     - 381.3 / 485.0 / -103.7
     - -167.5 / -104.7
   * - clk_scan
     - insertion, latest
     - 487.7 / 487.8 / +0.0
     - 325.4 / 325.4 / +0.0
     - -14.3 / -7.9
   * - clk_scan
     - insertion, earliest
     - 160.7 / 160.6 / +0.0
     - 111.4 / 111.4 / +0.0
     - +0.0 / +0.0
   * - clk_scan
     - minimum period
     - 2058.0 / 1937.4 / +120.5
     - 1401.3 / 1115.0 / +286.4
     - +168.3 / +332.4

What the differences come from
------------------------------

Each cause found in views_01 was checked against the views_02 figures, and we say where they do
not bear it out. views_03 later showed two of these readings wrong: the outputs' late figures
came from the flat side, which lacked the 4 fF port load, not from a double count of the pin's
capacitance, and the flat figures across the lane pins lacked the top's wire.

- Inputs agree within 0.8 ps in every mode and at both corners. Their first registers are all in
  the top.
- Every stream output is 4.3 to 14.7 ps later in the view, the earliest figure as well as the
  latest. On all 290 output arcs of each view (306 in the shift view) the first load index of the
  table equals the pin's capacitance, so the tables count the block's own port net in their load,
  and the pin declares that capacitance again. A chip's timer then counts it twice. Read at 4 fF
  alone, the single-bit outputs come down to 1.6 to 8.6 ps above flat (rp_tvalid 504.6 against
  500.8 ps, rp_tlast 443.9 against 435.8 ps, func_a at SS). The double count is therefore 2.3 to
  9.9 ps of each difference, and we have not traced the rest. In views_01 the double count left
  2.9 ps on rp_tvalid. The latest figure is pessimistic, and the earliest is optimistic for hold
  at the receiving flop by up to 12.0 ps at SS and 6.5 ps at FF.
- The core clock's minimum period is 5.0 ps short in the view at SS, in both modes (11.6 ps in
  views_01). The worst flat path lies inside a lane (u_lane0/u_power_step.square_a[92] to
  energy_accumulator[26] for clk_a, the same pair in u_lane4 for clk_b). The lane view holds a
  minimum period arc of its own (859.4 ps for clk_a at SS and zero slew), but the top's view does
  not pass the lanes' arcs on. A chip checking the period against the top's view alone would
  accept 5.0 ps too much. The flat figures still leave 58.7 ps of clk_a's 904.224 ps and 168.4 ps
  of clk_b's 1017.252 ps. At FF the worst path is in the top (u_decision.peak_value[3][1] to
  rewind_address[42]) and the view is 0.4 to 5.3 ps larger, which is pessimistic.
- The idle core clock's minimum period, which bounds only the mux's own flops, is 2.6 to 5.8 ps
  larger in the view. In views_01 the views' own netlist differed from the views by about as much
  (2.3 to 5.9 ps), so these few picoseconds arise between a netlist and its view, not in the
  lanes. They are pessimistic.
- The core clock's latest insertion now agrees at SS within 0.2 ps, where views_01 read it 12.5 to
  13.8 ps later in the view. At FF the view is still 9.1 to 9.6 ps later. In views_01 we put the
  difference down to the lane view's tree (209 ps at the slew it gets in the top, 195 ps in flat
  timing, u_lane1 at SS), which views_02 no longer shows at SS. We have not traced the FF
  difference. Insertion enters no check at the chip.
- The idle core clock (clk_b in func_a, clk_a in func_b, both in shift) gets the insertion of the
  whole tree in the view, 497.5 ps for clk_b at SS, where flat timing reaches only the top mux's
  own flops at 216.2 ps. The writer does not follow the constants at the mux. This too enters no
  check.
- In scan_shift, scan_out is 173.5 ps early in the view at SS (105.3 ps at FF), and scan_en's setup
  is 215.4 ps large (125.3 ps at FF). The chains end in the lanes and scan_en reaches every lane
  flop, but the lane views give clk_scan no tree. Their clk_scan clock tree arcs are 0.0 ps, while
  clk_a's run from 17.5 to 205.4 ps at SS and from 10.3 to 126.0 ps at FF at zero slew, and the
  four differences are of that size. flow/lane/views.tcl sources constraints/scan_clock.tcl after
  the lane's other clocks have been made propagated, so clk_scan is created ideal inside the lane.
  The late scan_out is optimistic, and the early scan_out and the large scan_en setup are
  pessimistic. In flat timing scan_out's latest output comes 1451.2 ps after the clock edge at SS,
  which leaves more than 4 ns of the 10 ns period after the 4 ns output delay and the 300 ps
  uncertainty, so shift is not at risk.
- clk_scan's minimum period is larger in the view, by 120.5 ps at SS and 286.4 ps at FF. At FF the
  difference exceeds the whole of the lane's tree (126.0 ps), so the ideal clk_scan in the lanes
  cannot account for all of it. In views_01 the views' own netlist, which carries the same ideal
  lane clock, gave the larger figure too. We have not found the path that the view counts. The
  difference is pessimistic, and 2058.0 ps is far from clk_scan's 10 ns.
- clk_fe, clk_dm and clk_scan agree in insertion within 0.3 ps, and clk_fe and clk_dm in minimum
  period within 0.3 ps.

The fix for the lane views is ``set_propagated_clock [get_clocks clk_scan]`` right after
scan_clock.tcl is sourced in flow/lane/views.tcl. We have not made it. The layout scripts are
frozen for the release, and the top's sign-off was closed with these lane views. The error
therefore stays in the release, as a known error of the shift view (*Hearthstone-BSD integration
notes*, section Hand-off package).

One view for each functional mode
---------------------------------

We compared the func_a and func_b views of views_02 arc by arc at zero slew (compare_views.py
modes, SS and FF). Every stream port arc and every clock's insertion is the same in both, within
0.05 ps. What differs:

.. list-table:: func_a against func_b views at SS, views_02 (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - arc
     - func_a view
     - func_b view
   * - clk_a minimum period
     - 840.5
     - 249.0
   * - clk_b minimum period
     - 271.5
     - 843.9
   * - rst_core_n setup on clk_a, on clk_b
     - 341.4, 163.2
     - 134.2, 326.4
   * - clk_sel, rst_fe_n, rst_dm_n setup
     - on clk_a only
     - on clk_b only

The core clock that a mode does not select reaches only its mux flops, so its minimum period arc
bounds only those. A chip timing func_b with the func_a view would hold clk_b to 271.5 ps instead
of 843.9 ps and miss a slow core. One view cannot serve both modes, so the top has a view per
mode. The FF views differ in the same arcs, and views_01 showed the same.

Shift
-----

The functional views have no arc on clk_scan, scan_en or scan_out, and scan_in has only its static
bound there, so a chip timing shift with them leaves the tester's ports untimed. The package
therefore holds a scan_shift view too. The constraints give 4 ns of input and output delay counted
from the mean clk_scan arrival at the port registers, a point inside the block that the chip
cannot see, and the shift view states the same at the pins. In views_02 at SS, clk_scan reaches
the registers 160.7 to 487.7 ps after its pin, scan_in must be held 240.4 ps and scan_en 201.6 ps
after the clock edge at the pin, and scan_out changes 640.3 to 1277.6 ps after it in the view. In
the layout scan_out changes up to 173.5 ps later, as shown above.

Commands
--------

We wrote the package, then the flat figures of every mode and the comparison. The three flat
sessions took about 9 minutes each on 4 threads, and the two steps took 2,160 s of wall time. The
two views of the functional modes were then compared at SS and at FF.

.. code-block:: text

   make handoff
   make compare-views
   python3 scripts/compare_views.py modes build/handoff/top/bsd_top_func_a_SS.lib \
     build/handoff/top/bsd_top_func_b_SS.lib

.. code-block:: text

   compare_views: PASS, 198 figures, largest difference +286.4 ps (scan_shift FF clk_scan min_period)

The check fails when a group has no arc in the view or no path in flat timing. In views_01, with
rp_tlast's arcs taken out of a copy of the func_a SS view, it failed with two lines and exit 1, and
a first version of the script failed on clk_fe, which had no path between two of its flops.

Not run
-------

- The TT views were written but not compared, since flat timing has no TT scene.
- Nothing was compared with derates, and no sign-off was run on the views.
- The failure of the check on a damaged view was shown in views_01 only.
- The views' own netlist (TIMING_LEVEL=top) was timed in views_01 only. The statements above that
  rest on it are marked as views_01's.
- The lane views with clk_scan propagated were not written, so the size of the shift errors
  without that cause is not known.

views_04 (release 1.2)
----------------------

``make handoff`` and ``make compare-views`` ran on the working build of release 1.2's layout,
whose final DEF and netlists are the same files as those of make_signoff_08.

.. code-block:: text

   compare_views: PASS, 198 figures, largest difference +354.4 ps (scan_shift FF clk_scan min_period)

No port figure is optimistic by more than 0.3 ps. rp_tready's setup and hold read up
to 3.2 and 12.9 ps larger in the view than flat, which is pessimistic. The core clock's minimum
period is 14.3 ps short in the view at SS (clk_a 831.3 against 845.5 ps, clk_b 834.6 against
848.9 ps), since the worst path lies inside a lane (u_power_step.square_a[92] to
energy_accumulator[26]), as in views_03 (5.0 ps there). The integration notes give the table and
the margins. The mode comparison and the check on a damaged view were not run again.

views_05 (release 1.3)
----------------------

``make handoff`` and ``make compare-views`` ran on the working build of release 1.3's layout
(top_13_c), whose final DEF and netlist are the same files as those of make_signoff_09.

.. code-block:: text

   compare_views: PASS, 198 figures, largest difference +393.6 ps (scan_shift FF clk_scan min_period)

The worst port figure is in_config's setup at SS, 0.6 ps optimistic in the view. rp_tready's
setup and hold read up to 6.4 ps larger in the view than flat, which is pessimistic. The core
clock's minimum period is 7.2 ps short in the view at SS (clk_a 838.3 against 845.5 ps, clk_b
841.7 against 848.9 ps), since the worst path lies inside a lane (lane 1's
u_power_step.square_a[92] to energy_accumulator[26]), as in views_04 (14.3 ps there). The
integration notes give the table and the margins. The mode comparison and the check on a damaged
view were not run again.

views_06 (release 1.4)
----------------------

``make handoff`` and ``make compare-views`` ran on the working build of release 1.4's layout
(top_14_a).

.. code-block:: text

   compare_views: PASS, 198 figures, largest difference +367.2 ps (scan_shift FF clk_scan min_period)

No port figure is optimistic: every port reads within 0.8 ps of flat timing, and the differences
that pass the comparison's band lie on the pessimistic side. The core clock's minimum period is
68.4 ps short in the view at SS (clk_a 777.1 against 845.5 ps, clk_b 780.5 against 848.9 ps),
since the worst path lies inside a lane (u_power_step.square_a[92] to energy_accumulator[26]),
while the top's own registers now keep 77 ps of slack. At FF it is 0.6 ps short (clk_a 488.3
against 488.9 ps, clk_b 491.1 against 491.7 ps, a bank read into lane 5). The integration notes
give the table and the margins. The mode comparison and the check on a damaged view were not run
again.

views_07 (release 1.5)
----------------------

``make handoff`` and ``make compare-views`` ran on the working build of release 1.5's layout
(top_15_a), whose top was laid out anew from the RTL of 69c8f27.

.. code-block:: text

   compare_views: PASS, 198 figures, largest difference +315.1 ps (scan_shift FF clk_scan min_period)

Four port figures now fall outside the comparison's 0.5 ps band on the optimistic side, all at SS
and all on the replay port. In func_a and func_b the latest output of rp_tvalid, rp_tuser and
rp_tdata reads up to 0.8 ps early in the view (rp_tvalid 545.8 against 546.6 ps), and rp_tready's
hold reads 0.8 ps short (25.7 against 26.5 ps, 0.7 ps in scan_shift). Every other port figure
reads within 1.1 ps of flat timing, and at FF no port figure is optimistic.

The core clock's minimum period is 20.8 ps short in the view at SS (clk_a 824.7 against 845.5 ps,
clk_b 828.1 against 848.9 ps). The worst path still lies inside a lane (lane 1's
u_power_step.square_a[92] to energy_accumulator[26]). The gap has narrowed because the top's own
registers, which set the view's figure, now need 47.6 ps more than in release 1.4 (824.7 against
777.1 ps at clk_a). At FF the view is 0.7 ps short (clk_a
493.8 against 494.5 ps, clk_b 495.2 against 495.8 ps), on a bank read from u_buf3_bank_c into lane
7's input register.

.. list-table:: views_06 against views_07, view less flat (ps)
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - views_06 (release 1.4)
     - views_07 (release 1.5)
   * - core clock minimum period, SS
     - -68.4
     - -20.8
   * - core clock minimum period, FF
     - -0.6
     - -0.7
   * - stream inputs, setup and hold, SS
     - -0.3 to +0.7
     - -0.8 to +0.9
   * - stream outputs, latest, SS
     - -0.3 to +0.6
     - -0.8 to +1.1
   * - port figures optimistic by 0.5 ps or more
     - none
     - rp_tvalid, rp_tuser and rp_tdata latest, rp_tready hold, at SS
   * - clk_scan minimum period, SS / FF
     - +267.5 / +367.2
     - +36.3 / +315.1

The integration notes give the whole table and the margins. The mode comparison and the check on
a damaged view were not run again.
