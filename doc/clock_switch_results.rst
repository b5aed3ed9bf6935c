Clock switch netlist simulation
===============================

The top and every lane select their core clock with their own glitch-free mux, and the clock
controller moves all nine together (the specification, Clock muxes and Switch sequence). We
simulate the netlist of ``bsd_top`` with its eight ``bsd_lane`` instances while the muxes switch
under traffic, and measure every high and low phase at the output of each mux's OR3 cell. The
statement of work asks that no pulse be shorter than half the clk_a period, 452.112 ps, and that no
sample be lost or duplicated across a functional switch.

``make clock-switch`` runs the testbench ``tests/clock_switch/clock_switch_tb.sv``. The netlists
are given by ``CLOCK_SWITCH_TOP`` and ``CLOCK_SWITCH_LANE`` (the synthesized ones by default) and
are copied into ``build/clock_switch/NAME/`` before the run. Netlists of a layout stage are written
from its database without the physical cells, as ``build/clock_switch/netlists/LEVEL/STAGE.v``.
The kit's RVT cell models are read where the PDK keeps them, ``scripts/vt_wrappers.py`` maps the
LVT and SLVT cells onto them, and the SRAM macros run on the models in tb/models/. The simulator
is the four-state one listed with the tools, with cell delays off. A run takes 20 to 40 s.

How the bench works
-------------------

- clk_a and clk_b run at their constraint periods (904.224 ps and 1,017.252 ps), so a whole clk_a
  phase is exactly the limit. clk_fe, clk_dm and clk_scan run as in the top testbench.
- Stimulus is the ``clock_switch`` case of tests/cases/: subbands 0 and 1 burst at symbol 2 and
  their replay carries 2,001 and 1,944 sample-times until a STOP. The stream is sent four times.
  In the first three passes the case's own clock events are left out and the bench switches at
  set points of the replay. The fourth pass follows the case's events.
- Each mux output is probed at the Y pin of its OR3 cell (``u_clock_mux.u_clock_or``). The monitor
  takes the time of every edge to 1 fs and sorts each high phase by its width: a whole clk_a,
  clk_b or clk_scan phase, or another width.
- A switch counts as done when all nine outputs have passed eight whole high phases of the new
  clock in a row. It must be done within 3 us.
- Every replayed sample-time is compared with the next expected one of its subband. A beat that
  matches a later expected sample counts the ones skipped as lost, one that matches an earlier
  sample as duplicated, and any other as corrupted. A packet ended by STOP must hold exactly the
  expected count, and one cut by a core reset must end with the abort end beat.
- While test_mode is 1 the ingress and replay ports are clocked by clk_scan through their test
  muxes, so the bench offers no beat and holds rp_tready low from before test_mode rises until
  after it falls. The core goes on writing buffered beats and replaying on clk_scan, and scan_en
  stays 0.
- A core reset may cut a pulse short while everything on the mux outputs is in reset (the
  specification, Clock muxes). Phases that overlap rst_core_n low are counted apart and do not fail
  the run.

Sequence
--------

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - pass
     - switches
     - when
   * - 1
     - clk_a to clk_b, back to clk_a, into shift from clk_a and out again after 1 us, then clk_a
       to clk_b with a core reset 200 ps into the first clk_b pulse at the top mux
     - 300, 900, 1,500 and 2,400 samples into the replay
   * - 2
     - clk_b to clk_a, back to clk_b, into shift from clk_b and out again, clk_b to clk_a
     - 300, 900, 1,500 and 2,400 samples into the replay
   * - 3
     - clk_a to clk_b with a core reset 200 ps after lane 0's mux has closed clk_a, while no input
       is passed
     - 1,200 samples into the replay
   * - 4
     - the case's own: into and out of shift before any beat, clk_a to clk_b during the
       hypotheses, value 2 with test_mode 0 during the replay, clk_b while clk_b is held stopped
       for 1.5 us, and back to clk_a
     - the case's
   * - after
     - 16 times clk_b to clk_a, then clk_a to clk_b with a core reset 30 to 480 ps into the first
       clk_b pulse, at a different phase of clk_a each time, with no traffic
     -

Results
-------

Commit 12c6ed3 with the core reset change to the clock mux and controller, on netlists
synthesized from that RTL (sha256, first 16 digits): build/top/synth.v (8fd477962491d898) and
build/lane/synth.v (eb99d827a7b4eea9). The routed netlists were not rerun, because they predate
the change.

.. list-table:: Phases at the mux outputs, identical at all nine muxes
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - before (fdcf21c)
     - after
   * - shortest high phase outside a core reset
     - 452.112 ps
     - 452.112 ps
   * - shortest low phase outside a core reset
     - 452.112 ps
     - 452.112 ps
   * - shortest phase overlapping a core reset
     - 26.084 to 82.598 ps (low)
     - 508.626 ps (a whole clk_b pulse)
   * - phases shorter than 452.112 ps, core resets included
     - 11 of 16 sweep resets
     - 0
   * - whole clk_a, clk_b and clk_scan pulses
     - 99,563, 35,515, 339
     - 99,566, 35,533, 339
   * - pulses of another width, unknown values outside a core reset
     - 0, 0
     - 0, 0

.. list-table:: Replay across the switches
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - subband
     - samples checked
     - lost
     - duplicated
     - corrupted
   * - 0
     - 5,815
     - 0
     - 0
     - 0
   * - 1
     - 5,703
     - 0
     - 0
     - 0

All 44 switches completed and the run ended with ``CLOCK SWITCH PASS``. The 18 switches through a
core reset took 94.8 to 99.9 ns, counted to the eighth whole pulse of the new clock.

Release 1.3's controller, which waits for the results and then under hold for the arms, ran the
same bench on netlists synthesized from commit c444f81 (build/top/synth.v eec4174813e8e2f4,
build/lane/synth.v eb99d827a7b4eea9) and on the routed netlists of make_signoff_09 (its
clock-switch-routed step). Both gave the same figures: all 44 switches completed, counted to the
eighth whole pulse of the new clock in 17.0 to 112.0 ns, and the 18 through a core reset in 94.8
to 99.0 ns; no phase outside a core reset was shorter than
452.112 ps, and none overlapping one shorter than 508.626 ps, at any of the nine muxes (97,682
whole clk_a, 37,209 clk_b and 339 clk_scan pulses at each); and none of the 5,814 and 5,702
samples of subbands 0 and 1 was lost, duplicated or corrupted.

Release 1.5's controller is that of release 1.3. Its buffer controllers send no cancel word under
hold, read a hypothesis's first correlator word at its schedule, take the symbol start record at
the live read of the word that carries it, and hold a live word that carries a start while the arm
count runs. The same bench ran on netlists synthesized from commit 69c8f27 (build/top/synth.v
9cdc589fabd68be9, build/lane/synth.v eb99d827a7b4eea9) and on the routed netlists of
make_signoff_13. Both gave the figures of release 1.4's netlists: all 44 switches completed in
17.0 to 114.0 ns, and the 18 through a core reset in 94.8 to 99.0 ns; no phase outside a core
reset was shorter than 452.112 ps, and none overlapping one shorter than 508.626 ps, at any of the
nine muxes (97,684 whole clk_a, 37,204 clk_b and 339 clk_scan pulses at each); and none of the
5,814 and 5,702 samples of subbands 0 and 1 was lost, duplicated or corrupted. The bench asserts
no fe reset during a switch.

Core reset
----------

Before the change a core reset set every mux's clk_a enable flops at once. When the reset fell
inside a clk_b pulse, that pulse went on in its gate's latch while clk_a's gate opened in the next
low phase of clk_a, so the low phase between them was 26 to 422 ps at all nine muxes.

A core reset now clears the enable flops of all three inputs, so no input is enabled (clk_ack 3),
and the select resets to clk_a. After the release clk_a requests through its own two flops, so
its first pulse comes at least two clk_a periods after the reset ends, and a pulse held in a
latch has long ended by then. The core clock stops while rst_core_n is low, and the core reset
synchronizer, which releases on the mux output, gives the synchronous logic its two reset edges
after the release. The controller loads a new select only once that reset is released and starts
a switch only once every clk_ack agrees, because the muxes report no input until clk_a is open.

A clk_scan high phase (5 ns) can outlast a short reset, so rst_core_n must not fall while
clk_scan is high. This is not simulated.

Seen to fail
------------

``make clock-switch-fail`` runs the bench twice on bad inputs, and each run must fail.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - bad input
     - result
   * - expected sample 500 of subband 0 given twice
     - fails at the first pass: ``1 lost before sample 502``
   * - a lane netlist whose clk_b gate takes its enable straight from clk_sel[0], past its
       synchronizer and the wait for clk_a to stop
     - fails at the first clk_a to clk_b switch: a low phase of 26.084 ps at all eight lane muxes,
       and none at the top mux

Not covered
-----------

- Cell and wire delays. The netlists run zero-delay, so every pulse is a whole phase of its input
  and the figures are exact to 1 fs. Duty-cycle distortion in the mux cells and the tree is left to
  static timing.
- Metastability. The synchronizer flops settle at once, and every mux sees its select in the same
  instant, so all nine behave alike.
- Scan shift itself. The muxes go into shift with scan_en 0 and the ports idle. Shifting the chains
  is the scan shift simulation's job.
- A change of clk_sel during a switch, and switches straight between clk_scan and the other
  functional clock.

Verilator, which runs the top testbench, was tried first on these netlists and had not finished
building the model after 8 minutes.
