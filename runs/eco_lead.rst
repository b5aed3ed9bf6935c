Release 1.1: the lead-in ECO on the routed top
===============================================

The replay lead-in of release 1.1 was put into release 1.0's routed top (build/top/6_eco.odb) as a
scripted functional ECO (``make eco-lead final-top-lead``, results in build/top_lead). The RTL,
model and testbench changes are patches in eco/, applied to a copy in build/eco/src, whose
synthesis gives the new registers' cones. Four layouts were made in a first round. The first was
signed off whole (top_lead_01); its faults decided the changes that the fourth carries, and the
fourth was signed off whole as top_lead_04. A second round (section The second round) made
layouts 5 to 13; layout 12 was signed off whole as top_lead_12. A third round (section The third
round) made layouts 14 to 22; layout 22 was signed off whole as top_lead_22. A fourth round
(section The fourth round) made layouts 23 to 32; layout 32, which the committed scripts make,
was signed off whole as top_lead_32. The sections up to The fourth layout describe the scripts as
they were in the first round.

How the ECO works
-----------------

- ``scripts/eco_netlist.py`` compares the synthesized netlists of release 1.0 and of the patched
  copy, takes the registers that the patch adds (by name) and copies their fan-in cones down to
  registers both netlists share. The decision unit's pair sums read each subband's base where they
  read the symbol start, so the loads of the 48 symbol start registers that lie in the fan-in
  cones of ``u_decision.sum_address`` and ``sum_lap`` move to the base registers. Buffers and
  inverters that those cones share with other loads are copied. No start cell is removed.
- ``flow/top/eco_lead.tcl`` places each new cell at the mean place of the cells it connects to,
  takes out the fillers within 8 um and four rows of those places, and legalises the new cells with
  every start cell locked (the stage stops if one moves). A new load of an old signal joins the
  nearest net of that signal's buffer tree. Each new flop hangs on the leaf net of the nearest core
  flop whose clock arrives within 15 ps of the median (506.3 ps at SS), and joins the nearest chain
  link between two core-clock scan flops. Repair runs with every start cell and net held.
- ``scripts/eco_route.py`` and ``flow/top/eco_route.tcl`` route only the changed nets, with every
  other net held as a special net, and splice their wiring into the DEF (run eco_route_01 proved
  the step on 300 stripped nets). Held nets over a new cell whose pins the router cannot reach, or
  within 0.3 um of a violation it leaves, are routed again with the changed nets in the next round.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - RTL of the lead-in
     - cells added by the script
     - result
   * - build/top_lead (top_lead_01)
     - base from min(round lead, count) in one cycle
     - 734 (151 registers, 534 cone cells, 49 copies)
     - signed off whole: equiv and rtl failed 44 registers, setup func_a -45.3 ps, nets_rerouted
       1,351 against at most 1,300, levels and record open; drc (267 windows), lvs, routing,
       frozen, ir, clocks and 19 other checks passed
   * - build/top_lead2
     - three stages, one local reset register
     - 831
     - stopped after placement: repair removed 175 old buffers and changed 1,369 old nets, since
       only the cells were held
   * - build/top_lead3
     - three stages, resets as before
     - 813
     - routed and extracted by the flow: func_a setup -187.5 ps at SS (the base subtractor)
   * - build/top_lead4 (top_lead_04)
     - three stages, and the symbol start taken into a register beside the subtractor
     - 967 (231 registers, 699 cone cells, 37 copies), then 230 repair buffers
     - see below

Faults found and what followed
------------------------------

**Equivalence.** top_lead_01's equiv and rtl checks failed the pass origin registers of all four
buffer controllers (``u_buf0.next_origin[0]`` and 43 more). The first script moved every load of
the symbol start registers outside their own hold muxes, and the controllers' ``next_origin``
reads the start too. The script now moves only the loads in the cones of the registers named by
``--move-into`` (105 pins instead of 149), and copies the 37 buffers and inverters that both sides
share.

**Setup in func_a.** top_lead_01 missed by 45.3 ps (6 endpoints, 73.9 ps in all), from
``u_decision.schedule[2]`` through the choice of the round's lead and the cut to the count into
``u_lead.reach[2][2]``. The schedule register's output already drives the hold muxes of the
buffer controllers in the rows (199.7 ps from its clock pin). The patch now takes the count at the
hypothesis start, the reach a cycle later from the round's lead, and the base a cycle after that.
At placement the third layout's worst path then ran from the symbol start registers in the rows
through the 11-bit subtractor into ``u_lead.base_start`` (-162.0 ps with estimated wires, the
subtractor's full adders strung along the 150 um between the rows and the decision unit). The
fourth layout takes the start into a register beside the subtractor in the reach cycle.

**Repair of old nets.** In the second layout, with only the start cells held, repair removed 175
old buffers and rewired 1,369 old nets. Every start net is now held as well during repair.

**Wiring that repair dropped.** Repair took the wiring off 85 start nets whose pins it left as
they were, and the first extraction stopped on them as opens (RCX-0577). They now take their
wiring from the start DEF again, byte for byte.

**Nets rerouted.** The goal of at most 1,300 rerouted nets was set from the plan (the new nets
and about 200 old ones). top_lead_01 rerouted 1,351: 759 new nets, 425 old ones whose pins
changed, and 172 held nets that the router needed again to reach pins or clear violations.

The fourth layout
-----------------

The script added 967 cells and 230 repair buffers, took out 39,881 fillers (which sign-off's
frozen check does not count), moved new cells at most 55.5 um from their targets, and stitched the
231 new flops into 129 chain links. 1,575 nets changed pins (992 of them new). Routing took three
rounds: 482 violations with 1,605 listed nets, 83 with 1,745, then none with 1,898; the splice
found all 73,943 held nets unchanged. Timing by the flow's own extraction, before (release 1.0's
routed top) and after:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS before
     - setup SS after
     - hold FF before
     - hold FF after
   * - func_a
     - +14.9 ps
     - -31.1 ps
     - +10.9 ps
     - +3.9 ps
   * - func_b
     - +103.4 ps
     - +78.6 ps
     - +10.9 ps
     - +3.9 ps
   * - scan_shift
     - +113.3 ps
     - +112.8 ps
     - +10.9 ps
     - +3.9 ps

Sign-off of top_lead_04 (``make signoff-top-lead SIGNOFF_FLAGS=--record`` on the working build):

.. code-block:: text

   FAIL  slack        59 of 63 items passed
           fail setup/func_a/SS: -0.030422 ns, u_fe_reset_core.sync_retime[1]$_DFF_P_/QN to
             u_ingress_fifo.output_entry[1]$_DFFE_PP_/D; 9 of 25259 endpoints miss
           fail hold/func_a/FF: -0.002079 ns, u_lead.reach[2][5]$_DFFE_PP_/QN to
             u_lead.reach[2][6]$_DFFE_PP_/SI (the same in func_b and scan_shift)
   FAIL  electrical   16 of 19 items passed
           fail slew/func_a/SS: 9 pins over; worst rebuffer54077/A 0.4558 ns (at most 0.32)
   FAIL  goals        4 of 5 items passed
           fail nets_rerouted: 1880 (at most 1300)
   PASS  equiv, rtl, frozen, bench, coverage, mutants, lvs, drc (267 windows), routing, grid, ir
   SIGNOFF FAIL top_lead (not signed off): 27 passed; failed: slack, electrical, goals; not applicable: antenna, rebuilt, faults, record

Figures: setup at SS -30.4 / +79.2 / +131.2 ps in func_a / func_b / scan_shift, hold at FF -2.1 ps,
cells_added 1,216, cells_moved 0, cells_removed 0, nets_rerouted 1,880, static drop 1.24%.

The worst setup path now starts at ``u_fe_reset_core.sync_retime[1]``, whose net the new counters'
resets load, and ends at the ingress FIFO's output register, a release 1.0 path that had +21.2 ps.
The hold miss is a scan link between two new flops placed side by side, and the slew misses are on
long nets of the new logic that repair left. A further round would give the counters a reset of
their own tree leaf, buffer the new scan links and nets, and keep new wires at the trunks' spacing.

Own checks on the fourth layout: ``scan-shift-eco`` passes (8 chains, 40,157 flops, 5,635 shift
cycles), ``reset-check-eco`` passes at clk_sel 0 and 2, ``check-floorplan-eco`` passes (every
chain one run per clock with a lockup latch at each change, 9,797 top scan flops on chains),
``own-checks-eco`` in func_a only: check_clock_targets passes (insertion 541.2 ps, lane-to-top
skew 34.4 ps, hold across lane pins 63.8 ps), check_gray_skew passes (343.3 ps, 44.6 ps),
check_vt_mix passes (2.71%), flat_timing fails (setup SS -30.6 ps, hold FF +3.8 ps).
``clock-trunks-eco``: new wires closer than the rule's 64 nm to parts of 12 trunk nets on M6 and
M7 (36% of clk_scan_trunk_centre's 272 um of M7), where the same report on release 1.0 finds none.

What was not run
----------------

- The flat own checks in func_b and scan_shift, the clock switch simulation and the hand-off
  package (``make handoff-lead``) on the ECO's layout.
- A clean-checkout ``make signoff`` with the ECO steps; the layouts were made in the working build.
- The third layout was not signed off, and the second stopped after placement.

The second round (layouts 5 to 13)
----------------------------------

A later session took the fourth layout's misses up again on a new machine. make rebuilt release
1.0 from the committed files first; the flow's own figures for the routed top came out as recorded
above (func_a +14.9 ps, func_b +103.4 ps, scan_shift +113.3 ps, hold +10.9 ps), and the lane's
sign-off passed again (``SIGNOFF PASS lane: 28 passed``). Each layout below was judged first by
timing at placement, with release 1.0's parasitics on the nets that the ECO leaves alone and
estimated wires on the rest (an analysis session outside the flow), and routed only where that
looked closed. The figures after routing are the flow's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - layout
     - what changed
     - result
   * - 5
     - new flops on leaf buffers of their own, copies of a nearby leaf buffer hung on the net
       above the leaves; new loads more than 20 um from an old signal's pins behind a buffer beside
       the nearest pin (4 such taps); design repair before and after the timing repair, hold
       margin 15 ps; obstructions around the trunks' wires in routing. A first try of this
       session put obstructions around every net with a rule (the tree's own too): 6,713 router
       violations in its third round, and a design repair that cut new wires at 80 um took the
       estimated setup from -61.1 to -126.7 ps. Both were taken out.
     - routed in five rounds. func_a -8.2 ps: the core reset synchroniser's output, an x1 flop
       with set and reset, carried a tap 18 um away (5.3 fF more, +30.1 ps on its output; release
       1.0: +40.8 ps on that path). Hold -1.4 ps on a scan link from an old flop's held output
       net into a new flop, where repair can put no buffer
   * - 6
     - taps also where the driver's setup slack is under 60 ps, read after the netlist change
     - stopped at placement: with the new cells on the old nets and no parasitics of their own
       the timer read driver slacks down to -5,252.8 ps, and 37 taps were made. The slack is
       now read before the change
   * - 7
     - slack read before the change (6 taps, each beside its driver); each clock group one run of
       the chain behind a scan buffer of its own (8 links instead of 129)
     - routed in five rounds. func_a -61.9 ps on the base subtractor (u_lead.reach[2][2] to
       u_lead.base_lap[2]), whose two new leaves came 29.5 ps apart; the fe reset path -5.9 ps,
       since the copy on the net above its leaf clocked u_fe_reset_core.sync_retime[1] 26.7 ps
       later than release 1.0 (14.0 ps in layout 5); hold -4.8 ps on an old scan link in u_buf2
   * - 8
     - copies hung on the leaf net itself, only on leaves whose flops have 30 ps of launch setup
       and 15 ps of capture hold slack
     - stopped at placement: the slack filter read scan flops only, and the leaf of the fe
       reset's synchroniser passed it; estimated setup -110.4 ps on the subtractor
   * - 9
     - every flop and latch read for the filter, other sinks (clock gates, macros, lanes) make a
       leaf unusable, and only leaves within 3 ps of the median arrival
     - stopped at placement: estimated -54.9 ps on the subtractor, whose reach registers stood 90
       um from its start and base registers, pulled by the counters
   * - 10
     - each subband's reach, start and base registers share one target (eco/lead_clusters.txt)
     - stopped at placement: the legaliser moved cells up to 66.5 um, buffers cut the
       subtractor's wires, estimated -81.7 ps
   * - 11
     - fillers within 20 um and ten rows of a target taken out (8 um and four rows before)
     - estimated +16.2 ps, hold +10.9 ps, but the router left 177 violations on M2 after its
       six rounds around the packed clusters; no layout
   * - 12
     - one free site kept on either side of each new cell
     - routed in five rounds (2,300 nets). func_a -26.8 ps, hold -7.4 ps; signed off whole as
       top_lead_12, below
   * - 13
     - as 11 with fillers taken out within 12 um and six rows, no padding (run beside 12)
     - routed. func_a -39.7 ps (u_lead.reach_pending[0] to u_lead.reach[0][4]), hold -9.3 ps

Sign-off of layout 12 (top_lead_12)
-----------------------------------

``make signoff-top-lead SIGNOFF_FLAGS=--record`` on the working build, with layout 12 in
build/top_lead (scripts of commit 07921e6, which make it with their defaults):

.. code-block:: text

   OPEN  slack        59 of 63 items passed
           fail setup/func_a/SS: -0.013657 ns, u_core_reset.sync_second$_DFF_PN0_/QN to
             u_buf0.data_bank[1]$_DFF_P_/D; 4 of 25259 endpoints miss
           fail hold/func_a/FF: -0.004594 ns, u_buf2.write_word[112]$_DFFE_PP_/QN to
             u_buf2.write_word[133]$_DFFE_PP_/SI; 12 of 25167 endpoints miss (the same in
             func_b and scan_shift)
   FAIL  electrical   19 of 22 items passed
           fail pending/slew/...: nothing fails under the pending row ... remove the row
   FAIL  goals        3 of 5 items passed
           fail cells_added: 1555 (at most 1500)
           fail nets_rerouted: 2276 (at most 1300)
   PASS  equiv, rtl, frozen (239 clock tree changes under except), bench, coverage, mutants,
         gatesim, lvs, drc, routing, grid, ir, clocks, crossings, levels and 12 more
   SIGNOFF FAIL top_lead (not signed off): 27 passed; failed: electrical, goals; open: slack; not applicable: antenna, rebuilt, faults, record

No pin is over the slew limit any more; electrical fails only on the three pending rows of
top_lead_04's slew misses, which are now taken out. Setup at SS: func_a -13.7 ps (top_lead_04:
-30.4), hold at FF -4.6 ps (-2.1). The fe reset path that top_lead_04 missed passes. Cells added
1,555 (989 by script: 967 of the cones and copies, 6 taps, 8 leaf buffers and 8 scan buffers; 566
by repair), moved 0, removed 0.

What is left, and what the next round would change:

- **Setup, core reset.** u_core_reset.sync_second is an x1 flop with set and reset, and each
  load on its output costs much: with the tap beside it the output takes 122 ps against 84 ps in
  release 1.0 (flow extraction). A tap should read from a stronger net of the signal's tree with the
  same polarity (after the inverter pair that follows it), which the tree search, which follows
  buffers only, does not offer.
- **Hold on an old scan link.** The router took 596 held nets again as blockers, among them eight
  clock nets (clknet_4_2__f__13509_, clknet_2_0_0__13509_ and six leaf nets). Clock nets should
  be held like the supply nets, so that new wires go round them.
- **Goals.** 1,014 nets are new before repair, so the nets rerouted cannot come under 1,300 with
  this RTL patch in this library; repair at placement reads estimated wires on every old net, and
  chases old paths that it may not change. Timing at placement with release 1.0's parasitics on
  the nets that the ECO leaves alone (the judgement used above) would let it stop sooner.

Own checks on layout 12: scan shift through the eight chains passes (5,671 shift cycles; chain 4
now has 5,159 flops, the others 4,989 to 5,053), the four-state reset check passes at clk_sel 0
and 2, the chain and floorplan check passes (9,797 top scan flops on chains), and the clock trunk
report finds no new wire closer than the rule's 64 nm on M6 and M7 (smallest gap 76 nm; 12 trunk
nets in top_lead_04). The flat clock targets fail in func_a and func_b: insertion 596.1 and 596.8
ps against at most 590 ps, latest at u_lead.base_lap[2], since a new leaf buffer hangs one buffer
below an old leaf (scan_shift 550.6 ps passes; lane-to-top skew 37.7 ps and hold 63.7 ps in
func_a pass). A copy hung on the net above the leaves instead clocked old subtrees later (layouts
5 and 7); the next round needs a branch of its own at the leaves' level, or a leaf net from which
a faster copy is driven. Flat timing fails: setup in func_a at SS -26.7 ps (the core reset path,
and the base subtractor from u_lead.start[2][1] to u_lead.base_start[32] at -21.6 ps), func_b
+72.1 ps,
scan_shift +126.1 ps, hold at FF -5.7 ps in every mode (u_decision.adder_offset[2][5] to
u_buf3.replay_data[52], and u_buf2's scan link as in the sign-off). Gray buses 343.3 ps and 44.6 ps
and the SLVT share (top 0.08%) pass.

The third round (layouts 14 to 22)
----------------------------------

A third session took layout 12's misses up on the same machine, in the working build. Each
placement now reports, besides the estimate on every net, the timing with release 1.0's
extraction on the nets that the ECO leaves alone and estimated wires on the rest
(``eco_lead_mixed`` in 7_placed.log; ``scripts/filter_spef.py`` copies the extraction without the
changed nets). The figures after routing are the flow's own extraction (``final:`` in final.log).

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - layout
     - what changed
     - result
   * - 14
     - a tap for a signal with under 60 ps of slack reads a later net of the signal's tree with
       the same polarity (the tree now follows pairs of inverters); each new leaf buffer stands
       beside the leaf buffer that it copies, each leaf buffer copied once; repair on the mixed
       parasitics
     - stopped at placement. Design repair on the mixed parasitics put 559 buffers onto new nets
       (chains of slew buffers) and took func_a from -1,213.7 to -1,322.0 ps; with design repair on
       the estimate and timing repair on the mixed parasitics, timing repair changed only 55
       cells and left -378.5 ps. Repair stays on the estimate
   * - 15
     - repair on the estimate, the mixed timing only reported
     - stopped at placement: -271.2 ps on the base subtractor of subband 2, whose full adders
       stood 40 to 90 um from its registers, drawn by an inverter that all four subtractors share
   * - 16
     - a new cell with nets of at most four pins takes the mean place of those alone
       (``ECO_LOCAL_PINS``); routing: clock nets never blockers for a violation, and tree nets
       with the rule CTS_NDR_0 get spacing obstructions on M4 and above
     - mixed timing at placement equal to release 1.0 (+14.9 / +103.4 / +113.3 ps, hold +10.9),
       311 repair cells. Routing stopped twice by hand (the fourth round named one or two held
       nets among 153 violations, most between new nets) and ran again with two rules: held nets
       near the violations are routed again where the violations name few, and the clock nets
       that they name where no other held net is near (seven violations, all against clock
       leaves, were left after the fifth round). Routed: func_a -74.0 ps (a subband's count of
       samples written, from ``u_lead.written_at_hypothesis[3][1]`` into ``u_lead.reach[3][3]``,
       through chains of slew buffers on wires 87 to 144 um long), func_b +35.6, scan_shift
       +112.2 ps, hold +2.1 ps; 472 held nets near the violations were routed again, and two of
       them, on the old path into ``u_replay_engine.wr_data[49]``, came back 3.3 and 3.6 fF
       heavier (+16.3 to -14.3 ps). The maximum clock latency was 558.7 ps at a new flop (layout
       12: 596)
   * - 16 with a 30 ps setup margin
     - ``ECO_REPAIR_ARGS="-setup_margin 30"``
     - the same mixed figures, 3 more buffers and 47 more changed nets; not routed
   * - 17
     - as 16 with two sites of padding
     - routed: func_a -168.4 ps on the count ``u_lead.written[1]``, whose cells the padding
       spread; func_b -58.7 ps, hold +10.9 ps
   * - 18
     - each subband's ``written_at_hypothesis`` registers join its cluster
       (eco/lead_clusters.txt)
     - routed: func_a -41.3 ps (the count ``u_lead.written[1]``, and the comparison of
       ``written_at_hypothesis[2]`` with the round's lead, whose cells still stood far from the
       cluster), func_b +68.4, scan_shift +112.9 ps, hold +3.5 ps
   * - 19
     - old nets with under 60 ps of setup slack in release 1.0 (1,602) are held from routing
       like the clock nets (eco_lead_critical.txt)
     - routed: func_a -48.4 ps on the same new paths, func_b +61.2 ps, hold +2.9 ps
   * - 20
     - as 19 with each subband's count registers as a cluster of their own
     - the router left seven violations after its sixth round; no layout
   * - 21
     - as 19, and the global placer spreads the new cells from their targets into the room made
       for them before legalisation, every start cell locked (``ECO_GLOBAL_PLACE``, on by
       default)
     - 91 repair cells (72 buffers for slew and load, 1 for timing, 18 for hold), 1,252 changed
       nets. Routed in five rounds with 320 held nets again (2 clock leaves among them):
       func_a +10.3 ps, func_b +102.5 ps, scan_shift +112.4 ps, hold +5.8 ps, maximum clock
       latency 555.6 ps at a new flop. Its sign-off (top_lead_21) was stopped by the machine's
       memory in its last checks, with layout 22 routing beside it; the checks that had ended
       passed, but for two: slack failed only on the four pending rows of layout 12, which no
       longer fail, and electrical on 34 SE pins of new flops over the 320 ps slew limit (up to
       377.5 ps), which hung on old scan enable nets that repair may not change. Own checks on
       it: flat timing passes (func_a +13.9, func_b +71.7, scan_shift +127.6 ps at SS, hold
       +10.9 ps at FF), flat insertion 555.6 / 556.2 / 542.3 ps, scan shift (8 chains, 5,596
       cycles), the reset check, the chain check, the trunk spacing, Gray skew and the Vt mix
   * - 22
     - as 21, and each run of new flops takes its scan enable from a buffer of its own at the
       run's mean place
     - 91 repair cells, 1,261 changed nets, routed in five rounds with 311 held nets again:
       func_a +8.5 ps, func_b +102.6 ps, scan_shift +112.5 ps, hold +5.6 ps. Signed off whole as
       top_lead_22, below

``scripts/filter_spef.py`` was seen to fail on a truncated SPEF (a section without ``*END``), on
an empty file and on a list that names no net of the file; ``eco_route.py clock-nets`` fails on a
DEF without clock nets.

Sign-off of layout 22 (top_lead_22)
-----------------------------------

``make signoff-top-lead SIGNOFF_FLAGS=--record`` on the working build, with layout 22 in
build/top_lead (scripts of commit feaf08e, which make it with their defaults). The run read the
``signoff/pending`` rows of layout 12:

.. code-block:: text

   FAIL  slack        63 of 67 items passed
           fail pending/setup/func_a/SS: nothing fails under the pending row ... remove the row
           fail pending/hold/func_a/FF, func_b/FF, scan_shift/FF: the same
   PASS  electrical   19 of 19 items passed
   FAIL  goals        4 of 6 items passed
           fail pending/cells_added: nothing fails under the pending row ... remove the row
           fail nets_rerouted: 1549 (at most 1300)
   PASS  equiv, rtl, frozen, bench, coverage, mutants, gatesim, lvs, drc (267 windows), routing,
         grid, ir, clocks, crossings, levels and the rest
   SIGNOFF FAIL top_lead (not signed off): 28 passed; failed: slack, goals; not applicable: antenna, rebuilt, faults, record

Figures: setup slack +18.6 ps, hold slack +9.3 ps, cells_added 1,096, cells_moved 0,
cells_removed 0, nets_rerouted 1,549, cell area 9,668.1 um2. With the stale rows taken out of
``signoff/pending`` (only the nets_rerouted row is left), ``signoff run signoff/top_lead.toml
--only slack,goals --out build/signoff/top_lead_pending`` gave:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   ERROR goals        0 of 5 items passed
           error cells_added: this run measured no figure cells_added; ...
   SIGNOFF FAIL top_lead (not signed off): 1 passed; failed: goals; not run: lock, design, ...

The goals take their figures from the frozen check, which that run left out; they stand as the
whole run gave them.

Own checks on layout 22: scan shift through the eight chains passes (40,157 flops, 5,596 shift
cycles), the four-state reset check passes at clk_sel 0 and 2, the chain and floorplan check
passes (9,797 top scan flops on chains), and the clock trunk report finds no new wire closer than
the rule's 64 nm on M6 and M7 (smallest gap 72 nm). ``own-checks-eco`` passes: flat timing
setup at SS +14.7 / +71.8 / +127.5 ps in func_a / func_b / scan_shift and hold at FF +10.9 ps,
flat insertion 557.0 / 557.5 / 542.3 ps (at most 590), lane-to-top skew 35.5 ps and hold 60.9 ps
in func_a, Gray buses 343.3 ps and 44.6 ps, top SLVT share 0.08%.

What is left: the goal on nets rerouted. The 1,030 new nets of this RTL patch and the old nets
whose pins it changes come to 1,261 before the router takes any held net again; the router then
needed 311 held nets to reach new pins under held wiring or to clear violations among the new
wires. Not run on layout 22: the hand-off package (``make handoff-lead``), the clock switch
simulation, and a clean-checkout ``make signoff`` with the ECO steps.

The release run's layout
------------------------

make_signoff_06 (record *Release sign-off with make signoff*, section Release 1.1) built the ECO
from a clean clone of d658c48 on a new machine. Its scripts are those of layout 22 with four later
commits that reorganise the placement and routing scripts (one window test for both filler
removals, the SPEF filter's name map read by the flat SPEF reader, one make macro for the
DRC-named held nets, a docstring), which were meant to leave the layout as it was. Layout 22's
database stayed on the machine that made it, so the two were not compared byte for byte; every
figure that both runs report is equal: 1,261 changed nets (1,030 new), five routing rounds, final: +8.5 / +102.6 / +112.5 ps at SS and +5.6 ps hold at FF, and at
sign-off setup +18.6 ps, hold +9.3 ps, cells added 1,096, moved 0, removed 0, nets rerouted
1,549, cell area 9,668.1 um2, wire length 9.5847e5 um (as recorded). The own checks on it gave layout 22's
figures too (flat setup +14.7 / +71.8 / +127.5 ps, hold +10.9 ps, insertion 557.0 / 557.5 /
542.3 ps), and the clock switch simulation, not run on layout 22, passed (0 of 11,518 samples
lost).

The fourth round (layouts 23 to 32)
------------------------------------

Layout 22 missed only the goal on nets rerouted: 1,549 against at most 1,300. Its changed nets
came to 1,261, so the goal left room for 39 held nets routed again, and the router took 311.
Routing layout 22's placement again in a scratch folder (each round takes seconds) gave the same
311, and neither the router's option to place wires off the tracks nor a time limit changed that.
The violation reports of its rounds showed where they came from: 17 new cells whose pins the
router could not reach under held M2 wires (52 held nets routed again to free them, rounds 1 and
2), then 224 violations in round 3, 59 of them between held M2 wires and new flops, whose own M2
shapes lie on four of a row's six inner tracks (89 held nets named), and 53 in round 4, nearly all
between new nets in the crowded spots that followed (168 held nets near them). Of the 1,096 new
cells of layout 22, 74 had held M2 wiring over their own M2 shapes and 539 more had it over their
inner tracks; in the room around the targets, two thirds of the free sites had none.

The placement stage now keeps the new cells off such sites: ``eco_route.py occupied`` lists, for
each row of release 1.0's routed top, the stretches where M2 wires or via pads of regular nets lie
over the row's inner tracks (widened by one M2 spacing), and a filler in the room that reaches
into one stays (46,123 of the 110,341 fillers in the room). Every layout below was made from the
release build by the placement, routing and final stages, in a working folder outside make
(``ECO_*`` settings as given), and judged by the flow's own extraction (``final:``); the nets
rerouted are counted by comparing each net's wiring with release 1.0's final DEF.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - layout
     - what changed
     - result
   * - 23
     - wired stretches widened by 0.036 um
     - 1,274 changed nets, routed in one round with no held net again (1,274 rerouted); func_a
       -119.1 ps (a subband's written-sample count, whose cells now stood farther apart),
       func_b -9.4 ps, hold -14.0 ps
   * - 24
     - widened by 0.018 um
     - 1,291 changed nets, one round, none held again; func_a -16.8 ps on the base subtractor
       of subband 2, whose start flop hung 36.4 ps of wire down a leaf net of 31 flops 104 um
       tall; hold +10.9 ps
   * - 25
     - as 24; the first k-means centres spread along the longer side of the flops' spread, and a
       group wider than 30 um cut into strips
     - 9 groups; 1,275 changed nets, one round, none held again; func_a -5.0 ps (a written-sample
       count across two leaf nets), hold -4.4 ps: a flop of subband 2 moved 92.6 um in the
       legalisation after repair, and its leaf net clocked its neighbours 36.7 ps late at FF
   * - 26
     - as 25 with the stretches of 23
     - 28 held nets again (1,305 rerouted); func_a -42.5 ps, hold -5.1 ps
   * - 27, 28, 29
     - as 25 with the global placer's density at 0.7, 0.8 and 0.6 (0.9 before)
     - routed in one round with no held net again: 1,267, 1,316 and 1,261 rerouted; func_a
       +13.1, +10.3 and +12.2 ps; hold -10.1, -6.2 and -22.6 ps, each from a flop of subband 2
       that the legalisation after repair moved 92.5 to 93.3 um
   * - 30
     - as 25; a cell that the legalisation after repair moves more than 10 um goes back, the
       fillers beside it are taken out (wired or not), and the cells are legalised again
     - six cells went back (at most 0.7 um off afterwards); 26 held nets again (1,301 rerouted);
       +10.1 / +102.5 / +112.4 ps, hold +10.9 ps
   * - 31
     - as 30 with the density at 0.7
     - six cells went back (0.9 um); 1,267 changed nets, one held net again in a second round
       (1,268 rerouted); +13.6 / +102.6 / +112.5 ps, hold +8.5 ps. Signed off whole as
       top_lead_31, below
   * - 32
     - as 31, with at most 32 flops on a leaf buffer, and the strips of a group counted in
       floating point (an integer division had kept groups of up to twice the 30 um bound whole)
     - 10 groups of 19 to 28 flops; four cells went back (0.8 um); 1,271 changed nets (1,033
       new), one held net again in a second round (1,272 rerouted); +12.4 / +101.9 / +111.8 ps,
       hold +10.9 ps. Signed off whole as top_lead_32, below. A bound of 28 flops gave the same
       layout

``eco_route.py occupied`` was seen to fail on a DEF without wiring (the top's placed DEF), and the
placement stage on a stretch file with a line it cannot read.

Sign-off of layouts 31 and 32
-----------------------------

``signoff run signoff/top_lead.toml`` on the working build, with the layout in build/top_lead and
the release build's lane, top and patched copy beside it. Both runs still read the
``signoff/pending`` row of the goal on nets rerouted (4cc4de9 takes it out). top_lead_31:

.. code-block:: text

   FAIL  clocks       18 of 21 items passed
           fail slew/func_a/TT: 72.51 ps (at most 60), u_lead.reach[3][4]$_DFFE_PP_/CLK; 30 of 9943 pins over
           (the same in func_b and scan_shift)
   FAIL  goals        5 of 6 items passed
           fail pending/nets_rerouted: nothing fails under the pending row top_lead:goals:nets_rerouted: remove the row
   SIGNOFF FAIL top_lead (not signed off): 29 passed; failed: clocks, goals; not applicable: antenna, rebuilt, faults

The 30 pins over the clock slew limit are all on one new leaf net, of 38 flops and 72 um of wire
(22 um of it on M2); the other six new leaf nets stay under 49 ps. Figures: nets rerouted 1,267,
cells added 1,110, moved 0, removed 0, setup +18.5 ps, hold +9.4 ps. top_lead_32:

.. code-block:: text

   PASS  lock, size, structure, bench, crossings, design, coverage, frozen, equiv, rtl, placement,
         gatesim, parasitics, electrical, slack, corners, grid, lvs, power, clocks, exceptions, sdc,
         constrained, mutants, macros, ir, routing, drc, levels, record
   FAIL  goals        5 of 6 items passed
           fail pending/nets_rerouted: nothing fails under the pending row top_lead:goals:nets_rerouted: remove the row
   SIGNOFF FAIL top_lead (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

Figures of top_lead_32: nets rerouted 1,271 (at most 1,300), cells added 1,104 (at most 1,500),
moved 0, removed 0, setup +19.2 ps, hold +9.4 ps, worst clock slew 37.9 ps, cell area
9,669.2 um2, wire length 9.5734e5 um, power 191.86 mW, static drop 1.24%. Every goal passes; only
the stale row failed.

The release run of 1.1 (make_signoff_07, record *Release sign-off with make signoff*, on a clean
clone of 4cc4de9) made layout 32 again, byte for byte in its final DEF and netlist, and signed it
off: ``SIGNOFF PASS top_lead: 31 passed; not applicable: antenna, rebuilt, faults``, with nets
rerouted 1,271, cells added 1,104, moved 0, removed 0, setup +19.2 ps and hold +9.4 ps. Every own
check on it passed (flat setup +15.2 / +71.1 / +127.6 ps, hold +10.9 ps, insertion 552.2 / 552.8 /
542.2 ps, 40,157 flops on 8 chains shift, the clock switch loses none of 11,518 samples).
