Hearthstone-BSD own timing and Vt checks
========================================

The sign-off command times each level on its own, with the lanes as timing views at the top. It
does not judge the insertion delay from the chip's clock ports, the skew inside a lane or between
lane and top registers, the Gray pointer buses, the Vt mix or timing across the hierarchy. Four
scripts of our own cover these targets. They run in OpenROAD on the netlists, DEFs and SPEF files
that the flow leaves in ``build/``, and write to ``build/own_checks_timing/``.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - target
     - script
     - limit
   * - ``check-clock-targets``
     - ``scripts/check_clock_targets.tcl``
     - insertion delay 590 ps from the clock port through the mux at SS with the late derate, skew
       80 ps within a lane and 100 ps on lane-to-top paths at SS and FF, hold on lane-to-top paths
       met at FF, in func_a and func_b
   * - ``check-gray-skew``
     - ``scripts/check_gray_skew.tcl``
     - 800 ps maximum delay and 120 ps bit-to-bit skew on every Gray pointer bus, in func_a and
       func_b at SS and FF
   * - ``check-vt-mix``
     - ``scripts/check_vt_mix.py``
     - SLVT at most 32% of the cells of the lane and of the top
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - setup and hold met at SS and FF in func_a, func_b and scan_shift, with the lanes linked in

The targets are in ``mk/own_checks.mk``. Every script prints one line per figure and a last line
with PASS or FAIL, the figures and the files they came from, and exits non-zero on FAIL. A missing
file, an unset input, a constraint that names nothing, a bus of the wrong width or a crash is a
FAIL, never a pass. The targets read whatever the flow has left and never start a layout stage, so
they are run after the stage that writes their inputs.

How the design is read
----------------------

``scripts/load_timing.tcl`` is shared by the three timing scripts. It reads the kit's SS and FF
Liberty files, the netlists, the project's constraints of one mode and the parasitics, and defines
one scene per corner. There are three levels:

- ``lane``: the lane's routed netlist (``build/lane/final.v``) and its extraction (``final.spef``).
- ``top``: the top's netlist with the lanes as their abstract and SS and FF timing views.
- ``flat``: the top's netlist with ``bsd_lane`` linked under each of u_lane0 to u_lane7, the top's
  parasitics, and the lane's extraction read once for each copy (``read_spef -path``).

Each OpenROAD session times one mode at both corners, so a target runs one session per mode. The
port delays of a built tree count from a register near the mean clock arrival, and the sign-off
command's SDC procedures, which the constraints source, refuse a second mode's delays on the same
port in one session. Until a level's
tree is built its clocks are ideal. With a tree, the constraints are read again after the
parasitics, as the flow does.

The flow's layout database is not read. A placed level is written out by
``scripts/export_placed.tcl`` from its DEF as a netlist, with wires estimated from placement by
the flow's own wire values into an SPEF. Taps and fill are left out of that netlist. Every figure
names the netlists and says whether the parasitics were extracted or estimated.

Insertion delay and skew
------------------------

The sinks are the edge-triggered flops on the mode's core clock (clk_a in func_a, clk_b in func_b).
The mux's own synchronizer flops are left out, because they sit on the mux inputs ahead of the mux,
and so are the macros. For each sink the script takes the early and late arrival of its active edge
at SS and FF with ``report_arrival``.

- Insertion delay is the latest late arrival at SS. On the flat design it counts from the chip's
  clock port. The lane alone is measured from its own clock pin and is held to what the 590 ps
  leave once the top's trunk has its budget (280 ps, 294 ps with the derate), which is 296 ps.
- Skew within a lane is the spread of the sinks' mean of early and late arrival, so that the 5%
  derates do not count twice, at SS and at FF.
- Lane-to-top skew (flat only) is taken at every lane pin that carries data between registers
  (rst_n, rd_*, rep_*, cfg_*, pwr_arm, hyp_*). Every register in the pin's fan-in is paired with
  every register in its fan-out, in both directions, and the largest difference of mean arrivals
  counts. An SRAM in the fan-in (the buffer read path) counts with its clock pin.
- Hold on lane-to-top paths is the worst hold slack through those pins at FF.

clk_sel, clk_ack and rst_core_n of the lanes are crossings, and the scan pins belong to
scan_shift, so they are not lane-to-top paths here. Skew inside the top's own tree has no target
and is not judged.

Gray pointer buses
------------------

The four buses are the ingress FIFO's write pointer (5 bits, clk_fe to core) and read pointer (5
bits, core to clk_fe), and the replay FIFO's write pointer (7 bits, core to clk_dm) and read
pointer (7 bits, clk_dm to core). Each runs from its register (``write_gray``, ``read_gray``) to
the first stage of its synchronizer (``u_sync_write_pointer``, ``u_sync_read_pointer``). The
script finds the first-stage D pins by name, checks the width of each bus, and checks that each
bit is reached from exactly one startpoint, a bit of the named Gray register.

- The delay of a bit is its late arrival at the D pin less the late arrival of the clock at its
  register, which is what the constraints bound with set_max_delay ignoring clock latency.
- The skew of a bus is the spread of its bits' late arrivals at the D pins, clock latency
  included, in the same corner.

The level synchronizers of the FIFOs (the far side's reset) carry no pointer and are not checked.
The FIFO words and beat tags have their 800 ps bound in the constraints and are timed by sign-off.

Vt mix
------

``check_vt_mix.py`` counts the instances of a placed DEF (the COMPONENTS section) or of one module
of a netlist. Cells named ``*_ASAP7_75t_SL`` are SLVT. Taps, fill and decap cells are not counted,
nor are macros (the SRAMs, the register files and the lanes seen from the top). Its arguments are
``MODULE=FILE`` pairs, by default the lane's routed DEF and the top's placed DEF. Every copy of the
lane is the same layout, so one count serves all eight.

Flat timing
-----------

``flat_timing.tcl`` reads the flat design and reports the worst setup and hold slack and their
totals at SS and FF, for func_a, func_b and scan_shift. The ten worst paths of each go to
``build/own_checks_timing/flat/``. Linked flat, the lane pins clk_sel and clk_ack are no longer
start or end points, so the top's bounds on them would name nothing. The script sets the same
800 ps bounds through those pins, and keeps the hold check on clk_sel as the top does.

Checks seen to fail
-------------------

``make own-timing-checks-fail`` damages one input of each check in
``build/own_checks_timing/bad/`` and requires a FAIL. Flat timing fails on the real input as well
today, so for it the damage is shown by the figure it moves.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - check
     - damage
     - result
   * - Vt mix
     - the lane's RVT cells renamed SLVT in its routed DEF
     - FAIL, 65.63% SLVT in the lane
   * - clock targets
     - one leaf buffer of the lane's tree made a delay cell (HB4xp67)
     - FAIL, insertion 623.8 ps and skew 354.2 ps in func_a
   * - Gray buses
     - first-stage flop 0 of the ingress write pointer moved to the far corner of the top
     - FAIL, delay 978.5 ps and skew 876.0 ps on that bus
   * - flat timing
     - every capacitance of the lane's extraction five times larger, func_a only
     - FAIL, setup at SS -500.2 ps against -137.7 ps on the real input

Figures
-------

The figures come from the routed lane and the top's ECO database of release 1.0, in the own-checks
step of make_signoff_04 (``make own-checks-routed`` within ``make signoff`` on a clean checkout of
cff88ee). Each scene reads its own parasitics. The lane is timed from its routed netlist and extraction,
the top from its final netlist and extraction with its clock tree, and the flat figures from both
linked together, each lane with its own copy of the lane's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - figure
     - func_a
     - func_b
     - source and limit
   * - lane insertion delay, SS late, from the lane pin
     - 231.1 ps
     - 231.5 ps
     - lane routed netlist, extracted. Limit 296 ps
   * - flat insertion delay, SS late, port to flop through the mux
     - 534.0 ps
     - 534.8 ps
     - flat, extracted. Limit 590 ps
   * - skew within a lane (SS, FF)
     - 8.4 ps
     - 8.4 ps
     - flat. Limit 80 ps
   * - skew on lane-to-top paths, over 2,168 lane pins
     - 26.2 ps
     - 27.0 ps
     - flat. Limit 100 ps
   * - hold on lane-to-top paths, FF
     - 62.0 ps
     - 57.1 ps
     - flat
   * - Gray bus delay, worst bit (ingress write pointer, SS)
     - 343.3 ps
     - 343.3 ps
     - top final netlist, extracted. Limit 800 ps
   * - Gray bus skew, worst bus (ingress read pointer, SS)
     - 44.6 ps
     - 44.6 ps
     - the same. Limit 120 ps
   * - flat setup, SS
     - 15.2 ps
     - 102.8 ps
     - flat, extracted. scan_shift 127.6 ps
   * - flat hold, FF
     - 11.0 ps
     - 11.0 ps
     - the same in every mode. Hold at SS 31.2 ps, setup at FF at least 283.8 ps

The Vt mix is 711 SLVT cells of 26,272 in the lane (2.71%, routed DEF, 94,176 taps and fill not
counted) and 65 of 70,443 in the top (0.09%, final DEF, 861,271 taps and fill and 26 macros not
counted). Both pass.

Flat setup in func_a is 1.3 ps under the top's own sign-off figure (16.5 ps), which times the
lanes by their views. Flat hold at FF (9.7 ps) is 1.2 ps under the top's 10.9 ps.

What is left out
----------------

- SRAM timing comes from typical-only views with the constraints' 10% derate, so every figure
  through an SRAM is an estimate.
- The lane's own mux flops and their crossings are judged by sign-off and not here.
