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
       met at FF, in func_a, func_b and scan_shift
   * - ``check-gray-skew``
     - ``scripts/check_gray_skew.tcl``
     - 800 ps maximum delay and 120 ps bit-to-bit skew on every Gray pointer bus, in func_a,
       func_b and scan_shift at SS and FF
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
- ``flat``: the top's netlist with ``bsd_lane`` linked under each of u_lane0 to u_lane7, and one
  SPEF of the flat design that ``scripts/flat_spef.py`` joins from the top's extraction and the
  lane's. Each net that crosses a lane pin holds its top part and, at a node where each lane pin
  was, the lane's part, under the top's net name; the lane's other nets are copied under each
  instance's path. The constraints' 4 fF at each top output is written into the file at the
  port's node (``scripts/spef_port_loads.py``), since the timer gives an annotated port the larger
  of its extracted load and its set_load, not their sum.

The lane and top levels run in OpenROAD. The flat level runs in OpenSTA alone (sta): OpenROAD's
hierarchical netlist keeps a net that crosses a module pin as one net for its name and another for
its pins, and the parasitics read under the name never reach the drivers (3,473 drivers without
parasitics on the joined file of the release layout). sta times a crossing net on the parasitics
read under its top-level name. Every session lists the parasitic annotation of both scenes and
fails on a driver with loads and no parasitics, or on one whose loads have none. Drivers whose net
has no load (unused adder outputs) are counted apart. Release 1.0 read the lane's extraction once
for each copy (``read_spef -path``) after the top's, which left 1,686 drivers without parasitics
and 1,908 with loads that had none, the nets across the lane pins among them.

Each session times one mode at both corners, so a target runs one session per mode, side by side.
The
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

The sinks are the edge-triggered flops on the mode's core clock (clk_a in func_a, clk_b in func_b,
clk_scan in scan_shift, which runs through the same muxes and tree and is held to the same
figures). The mux's own synchronizer flops are left out, because they sit on the mux inputs ahead
of the mux, and so are the SRAMs: the kit's views declare them as memories, not as macros, and
either property leaves an instance out. Their clock arrivals are printed apart at SS and FF and
judged by no limit, and the flat check fails unless it finds all 16 bank and replica SRAMs on the
core clock (the two replay register files run on clk_dm in the functional modes). For each sink
the script takes the early and late arrival of its active edge at SS and FF with
``report_arrival``, and prints the flops' latest arrival at FF beside the SS figure.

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
totals at SS and FF, for func_a, func_b and scan_shift, in sta on the joined parasitics. The ten worst paths of each go to
``build/own_checks_timing/flat/``. Linked flat, the lane pins clk_sel and clk_ack are no longer
start or end points, so the top's bounds on them would name nothing. The script sets the same
800 ps bounds through those pins, and keeps the hold check on clk_sel as the top does.

Checks seen to fail
-------------------

``make own-timing-checks-fail`` damages one input of each check in
``build/own_checks_timing/bad/`` and requires a FAIL; for flat timing it requires the FAIL line
that the damage gives. The results below are those of release 1.0.1's scripts on the release
layout (record *Release 1.0.1: timing views and own checks*).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - check
     - damage
     - result
   * - Vt mix
     - the lane's RVT cells renamed SLVT in its routed DEF
     - FAIL, 62.10% SLVT in the lane
   * - clock targets
     - one leaf buffer of the lane's tree made a delay cell (HB4xp67)
     - FAIL, insertion 584.4 ps (limit 296) and skew 318.4 ps in func_a
   * - Gray buses
     - first-stage flop 0 of the ingress write pointer moved to the far corner of the placed top
     - FAIL, delay 880.1 ps and skew 777.9 ps on that bus
   * - flat timing
     - every capacitance of the lane's extraction five times larger, func_a only
     - FAIL, setup at SS -503.7 ps and hold at FF -12.1 ps, against +15.2 and +11.0 ps on the real
       input
   * - flat timing, parasitic annotation
     - the nets inside u_lane3 left out of the joined flat parasitics, func_a only
     - FAIL, 29,585 drivers with loads and no parasitics

Figures
-------

The figures come from the routed lane and the top's ECO database of release 1.0.1 (the layout of
release 1.0), in the own-checks step of make_signoff_05 (``make own-checks-routed`` within ``make
signoff`` on a clean checkout of d5401fa). Each scene reads its own parasitics. The lane is timed
from its routed netlist and extraction, the top from its final netlist and extraction with its
clock tree, and the flat figures from both linked together on the joined extraction.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - figure
     - func_a
     - func_b
     - scan_shift
     - source and limit
   * - lane insertion delay, SS late, from the lane pin
     - 231.1 ps
     - 231.5 ps
     - 231.4 ps
     - lane routed netlist, extracted. Limit 296 ps
   * - flat insertion delay, SS late, port to flop through the mux
     - 535.1 ps
     - 536.4 ps
     - 542.0 ps
     - flat, extracted. Limit 590 ps
   * - skew within a lane (SS, FF)
     - 8.4 ps
     - 8.4 ps
     - 8.4 ps
     - flat. Limit 80 ps
   * - skew on lane-to-top paths, over 2,168 lane pins
     - 35.6 ps
     - 36.6 ps
     - 78.9 ps
     - flat. Limit 100 ps
   * - hold on lane-to-top paths, FF
     - 60.8 ps
     - 55.8 ps
     - 37.3 ps
     - flat
   * - Gray bus delay, worst bit (SS)
     - 343.3 ps
     - 343.3 ps
     - 343.3 ps
     - top final netlist, extracted. Limit 800 ps
   * - Gray bus skew, worst bus (SS)
     - 44.6 ps
     - 44.6 ps
     - 44.6 ps
     - the same. Limit 120 ps
   * - flat setup, SS
     - 15.2 ps
     - 72.6 ps
     - 127.6 ps
     - flat, extracted
   * - flat hold, FF
     - 11.0 ps
     - 11.0 ps
     - 11.0 ps
     - the same

The Vt mix is 2.71% SLVT in the lane and under 0.1% in the top (``check_vt_mix: PASS, worst SLVT share 2.71%``).

What is left out
----------------

- SRAM timing comes from typical-only views with the constraints' 10% derate, so every figure
  through an SRAM is an estimate.
- The lane's own mux flops and their crossings are judged by sign-off and not here.
