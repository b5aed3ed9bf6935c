Clock trunks on the routed top
==============================

The clock stage builds the trunks of clk_a, clk_b and clk_scan by hand and routes their nets on M6
and M7 under the rule clock_trunk. Since 7fa67ec the rule asks for the default width (32 nm) and
twice the default spacing (64 nm), and the 35 trunk buffers are dont_touch and firm, so that no
later stage moves them. In clock_trunks_02 we measured what the router made of the trunks in the
release layout (commit 5e0f2bd, with the power straps of 982f0a0 and the trunk rule of 7fa67ec).
The rule is kept on all of the trunks' M6 and M7 wire, and no neighbour comes closer than its
spacing.

How it was measured
-------------------

``scripts/report_trunks.tcl``, which ``make clock-trunks`` runs, read the routed DEF of the top
with the kit's LEF files and the lane's abstract of the same layout, with two threads. The flow's
databases have a newer schema than the installed OpenROAD reads, so the DEF is read instead. The
final stage writes it from the ECO stage's database without a change.

The script finds each trunk's port net and its eleven buffer nets by the clock stage's names (two
more on clk_scan, for the far mux pin), and every other net that carries the same rule. For each
net and layer it reports the length, the widths, the rule and the share of the length that the
router wrote under the rule. It also measures the gap to the nearest shape of another net or of
the power grid on the same layer. The minimum is the nearest edge anywhere. The typical gap is the
median, over points every 0.1 um along the wire, of the nearest neighbour beside it. On the 64 nm
pitch a gap of 32 nm is the next track, 96 nm leaves one track free and 160 nm two. A missing
trunk net, a net without wire, an unknown port or a wrong net name stops it with a FAIL line. It
was seen to do so on the previous layout for a wrong net name, an unknown port and a copy of the
DEF with the routing of one row net taken out.

What is built
-------------

.. code-block:: text

   report_trunks: 49 nets read, 38 of them trunk nets with 4893.9 um of wire
   report_trunks: rule clock_trunk (32 nm wide, 64 nm apart) covers 4880.5 um on M6 M7, under the rule
     4880.2 um (100.0%), at its width 4880.5 um (100.0%), closer than its spacing on 0.0% of the length

.. list-table:: Trunks on M6 and M7 (clock_trunks_02, release layout of 5e0f2bd). Rule clock_trunk
   asks 32 nm width and 64 nm spacing. The kit's default is 32 nm and 32 nm on both layers. The
   last column is clock_trunks_01 on the previous layout.
   :header-rows: 1

   * - trunk
     - layer
     - length (um)
     - widths
     - under the rule
     - minimum gap (nm)
     - typical gap (nm)
     - length closer than 64 nm
     - closer than 64 nm, clock_trunks_01
   * - clk_a, 12 nets
     - M6
     - 593.5
     - 32 nm only
     - 100%
     - 81
     - 224
     - 0%
     - 2%
   * - clk_a
     - M7
     - 893.4
     - 32 nm only
     - 100%
     - 72
     - 288
     - 0%
     - 14%
   * - clk_b, 12 nets
     - M6
     - 610.0
     - 32 nm only
     - 100%
     - 81
     - 224
     - 0%
     - 1%
   * - clk_b
     - M7
     - 894.4
     - 32 nm only
     - 100%
     - 80
     - 288
     - 0%
     - 12%
   * - clk_scan, 14 nets
     - M6
     - 736.3
     - 32 nm only
     - 100%
     - 76
     - 224
     - 0%
     - 1%
   * - clk_scan
     - M7
     - 1,153.0
     - 32 nm only
     - 100%
     - 80
     - 160
     - 0%
     - 9%
   * - delay chains, 11 nets
     - M6, M7
     - 4.2, 3.2
     - 32 nm only
     - 100%
     - 93, 152
     - 416, 280
     - 0%
     - 0%

The 0.3 um that is not under the rule lies on the short port nets of clk_a and clk_b.
The pin stubs on M2 to M5 add 0.2 to 2.5 um per trunk and layer at the default width, where the
rule asks for nothing more. No trunk shape touches another net. The rule also sits on 11 nets of
the delay chains in front of the muxes (three each in front of the top mux's clk_a and clk_b
inputs, five in front of the clk_fe mux), which took it over when their buffers were put in.

The centre nets, which climb the spine between the south and north splits, had the most length
beside a neighbour on the next track. They now keep at least 80 nm, and typically one free track.

.. list-table:: Centre nets on M7, before and after the rule change
   :header-rows: 1

   * - net
     - run
     - length (um)
     - minimum gap (nm)
     - typical gap (nm)
     - length closer than 64 nm
   * - clk_a centre
     - clock_trunks_01
     - 274.8
     - 32
     - 96
     - 44%
   * - clk_a centre
     - clock_trunks_02
     - 272.4
     - 85
     - 96
     - 0%
   * - clk_b centre
     - clock_trunks_01
     - 278.3
     - 32
     - 96
     - 25%
   * - clk_b centre
     - clock_trunks_02
     - 272.4
     - 80
     - 96
     - 0%
   * - clk_scan centre
     - clock_trunks_01
     - 274.0
     - 32
     - 96
     - 27%
   * - clk_scan centre
     - clock_trunks_02
     - 272.0
     - 85
     - 96
     - 0%

The router's log of the route and ECO stages counts 23 um of rule wire written as TAPER, where it
counted 4,860 um on the previous layout. Of the 23 um, 3.0 um lies on two nets that could not keep
the rule near their pins. The script lists every net and layer in ``clock_trunks.rpt`` in its
report folder.

.. list-table:: The rule before and after 7fa67ec
   :header-rows: 1

   * - figure
     - clock_trunks_01 (layout of bd6ef57)
     - clock_trunks_02 (layout of 5e0f2bd)
   * - rule on M6 and M7
     - 64 nm wide, 64 nm apart
     - 32 nm wide, 64 nm apart
   * - trunk wire on M6 and M7
     - 4,837.7 um
     - 4,880.5 um
   * - under the rule
     - 0.0%
     - 100.0%
   * - closer than the rule's spacing
     - 7.3%
     - 0.0%
   * - minimum gap of a trunk
     - 32 nm
     - 72 nm
   * - nets with the rule
     - 46
     - 49

The previous layout
-------------------

In clock_trunks_01 the rule asked for wires 64 nm wide and 64 nm apart on M6 and M7, twice the
default in both. We read the routed DEF of the previous release top (release_top, layouts of
bd6ef57, which verify_ab67f73 wrote again byte for byte). The rule was assigned to all 38 trunk
nets and to 8 nets of the delay chains, but it was kept nowhere on M6 and M7. The router wrote all
4,837.7 um of trunk wire there at the default width of 32 nm, as TAPER, and so with the default
spacing. A neighbour on the next track ran beside 9 to 14% of the M7 length, most of it along the
centre nets.

.. code-block:: text

   report_trunks: rule clock_trunk (64 nm wide, 64 nm apart) covers 4837.7 um on M6 M7, under the rule
     0.0 um (0.0%), at its width 0.0 um (0.0%), closer than its spacing on 7.3% of the length

The cause was the kit's width table. For M6 and M7 it allows 32, 160, 288, 416 and 544 nm only,
and V5 and V6 cut wide wires only with bars as long as the wire is wide. 64 nm is not among those
widths, so the router kept the least width, wrote the wire as TAPER and dropped the rule's spacing
with it. Its log said so after detailed routing in the release's route and ECO stages, with 4,860
um of rule wire written as TAPER. Note also that the kit asks 72 nm beside any wire wider than
32 nm, so the rule's 64 nm spacing could not have held as written.

On a copy of that routed database we took the wires off the 46 nets, gave them a trial rule and
routed only them again, with the rest of the layout in place. This tried the rule, not the flow.

.. list-table:: Trunks on M6 and M7 after a second route of the 46 nets (clock_trunks_01 trial,
   previous layout)
   :header-rows: 1

   * - trial rule
     - length (um)
     - under the rule
     - at the rule's width
     - length closer than the rule's spacing
     - router violations
   * - 64 nm wide, 64 nm apart (as released then)
     - 4,944.8
     - 0%
     - 0%
     - 1.3%
     - 0
   * - 32 nm wide, 64 nm apart
     - 4,904.7
     - 99.9%
     - 100%
     - 0.0%
     - 0
   * - 160 nm wide, 72 nm apart
     - 5,138.1
     - 97.8%
     - 97.8%
     - 0.3%
     - 7 left

A spacing rule at the default width was kept and routed clean, so 7fa67ec took it. It keeps
neighbours off the next track but does not lower the trunk's resistance as a wider wire would. The
160 nm rule was kept but did not close in the trial. clock_trunks_02 shows the spacing rule going
through the whole flow with the same result as the trial.

Clock timing
------------

We have not timed the trunks of the new layout. Its clock figures (insertion delay, skew and hold
on lane-to-top paths) come from the release run of 5e0f2bd and are given in the release's sign-off
record (Whole sign-off of the top), not here.

The figures below are those of the previous layout. The release figures came from its own-checks
run (check-clock-targets, flat, extracted) and from the final stage's report, which counts the
lanes by their timing views. The trunk arrivals were read in clock_trunks_01 from the same final
netlist and extraction, with the lanes as timing views. All are at SS with the late derate unless
marked.

.. list-table:: Clock figures of the previous layout (release of bd6ef57)
   :header-rows: 1

   * - figure
     - func_a
     - func_b
     - run
   * - insertion delay, port to flop (limit 590 ps)
     - 521.6 ps
     - 525.1 ps
     - release, flat
   * - latest lane pin latency with the lane's own tree
     - 525.7 ps
     - 527.8 ps
     - release, final stage
   * - trunk, port to the eight lane pins (budget 294 ps with the derate)
     - 310.9 to 316.6 ps
     - 297.0 to 319.6 ps
     - clock_trunks_01
   * - trunk, port to the top's mux gate
     - 201.5 ps
     - 196.5 ps
     - clock_trunks_01
   * - trunk, port to the eight lane pins, FF
     - 206.0 to 210.2 ps
     - 196.5 to 216.1 ps
     - clock_trunks_01
   * - skew within a lane (limit 80 ps)
     - 8.4 ps
     - 8.4 ps
     - release, flat
   * - skew on lane-to-top paths (limit 100 ps)
     - 49.1 ps
     - 57.3 ps
     - release, flat
   * - hold on lane-to-top paths, FF
     - 43.8 ps
     - 34.5 ps
     - release, flat

On that layout the trunk took 3 to 26 ps more than its share of the budget in the specification
(section Clock tree), and the lane's own tree, 231 ps of its 296 ps, made that up.

Two findings
------------

Two findings came out of the readings on the previous layout.

- clk_b's centre buffer had moved. clk_b's north lanes (4 to 7) were clocked about 21 ps after its
  south lanes at SS, against 5.7 ps of spread on clk_a. Its centre buffer sat at (104.9, 300.5) um
  in the routed layout, 38 um south of where the clock stage left it, (97.1, 338.3) um, so the
  north branch was the longer one. The trunk nets were dont_touch, but their buffers were not.
  7fa67ec holds them, and the clock stage now reports ``cts: 35 trunk buffers held in place``. We
  compared the new layout's final DEF with its clock stage's DEF. All 35 trunk buffers are FIXED
  at the same positions in both, clk_b's centre buffer (``clk_b_trunk_centre39586``) among them at
  (96.7, 340.2) um. The 11 delay chain buffers are not held, and they did not move either. We have
  not timed clk_b's north and south lanes on the new layout.
- The flat figures leave out the top's wire on every net that enters a lane. In the flat link of
  the previous layout the parasitic annotation listed 1,687 drivers without parasitics, the row
  buffers of clk_a and clk_b among them, and the net of clk_a's row 0 showed no wire capacitance.
  At the lanes' mux gates the flat link gave 301.3 to 304.0 ps in func_a, 10 to 13 ps earlier than
  the lane pins in front of them with the lanes as views. The final stage's figures include that
  wire and left 62 ps to the 590 ps limit, but the flat skew and hold across the lane pins lack
  it. No change since addresses this, and it is still open. We did not check it on the new layout.

Not checked
-----------

- The router's patches and the vias of the trunks themselves are not counted in the lengths, and
  the spacing counts no pins or blockages of cells.
- The router's log names one trunk net, ``clk_a_trunk_row039262``, that misses the layers or
  lengths that the clock stage set for it. We have not looked into it. Its M6 and M7 wire is under
  the rule in clock_trunks_02.
- The script's failure cases were run on the previous layout only.
- No timing was read on the trial routes of clock_trunks_01, and none on the trunks of the new
  layout.
