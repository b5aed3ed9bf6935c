Release 1.3: a clock switch bounded for every stream
====================================================

Two faults were found in release 1.2's clock switch with streams that the interface allows: beats
at or after their evenly spaced time, with every subband at 30.72 M sample-times/s on average.
Both came from the wait for quiet subbands, during which correlator reads stopped while live reads,
and the symbol starts and arms they carry, went on. We mended the RTL of the top, added three
bench runs that fail on release 1.2's RTL and pass on the mended one, and laid the top out anew
with the flow of release 1.2. The lane's RTL and layout are unchanged.

Faults and mends
----------------

**H1, a switch without bound.** The clock controller waited in one state until every subband was
quiet, and each live read kept its subband busy for 12 cycles. Samples held back and then sent at
one beat per clk_fe cycle give a live read about every 9 core cycles, so the controller stayed in
its wait for the whole run of beats (3.5 us), the core was still on clk_a when it stopped 3 us
after clk_sel, and the block hung. Mend (524a458): the controller first waits for the correlator
results alone (WAIT_RESULTS), which drain within 63 cycles since correlator reads pause from the
request, then raises hold, which stops live reads, and waits for the arms of the live words
already read (WAIT_ARMS, 12 cycles). The buffer controller reports the two conditions apart
(results_quiet and quiet). Neither wait depends on the stream, and a switch ends within about 125
core cycles of the request.

**H2, a late first word on the next symbol's pair.** The lanes latch the pending threshold and
noise pair at each allowed symbol start, and a hypothesis copies it at its first correlator word.
With the pass paused by a switch while live reads went on, the live word of the next allowed symbol
start (sample S + 1,096) reached the lanes before the first word, and the hypothesis took symbol
k + 1's pair (16.2 to 16.9 million against about 45,000). Mend (524a458): the buffer controller
holds a live word that starts an allowed symbol while the subband owes the first word of pass 0,
from the write of the word that holds S + 1,087 until that word is read. The first word then takes
its own symbol's pair however long a switch or the stream delays it.

.. code-block:: text

   release 1.2 RTL  clock_switch_held_beats        MISMATCH switch to clock 1 not complete 3000 ns after clk_sel changed
                                                   (sign-off's build: in_ready low outside a reset, and the case needs it high throughout)
   release 1.2 RTL  clock_switch_first_word_four   replay of packet 0 did not reach 1285 0 0 0 samples in 50 us
   release 1.2 RTL  clock_switch_first_word_two    MISMATCH packet 0: subbands in use 0010, expected 0011
   mended RTL       all three pass; the held-beats switch completes 0.024 us after clk_sel

The held-beats run adds a flag to the cases that fails any clk_fe edge with in_ready low outside
the resets. On the mended RTL the first_word_four run's switch now ends before sample S + 1,087
arrives, so only first_word_two still holds a first word past the next symbol start: with the
live word's wait taken out of the mended RTL in a scratch build, first_word_two failed and the
other two passed. ``make bench`` on a46fb85 passed all 32 runs.

Layout
------

The top's flow ran twice on the working build. The lane was not run again.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - run
     - commit
     - result (flow's extraction, slow corner setup, fast corner hold)
   * - top_13_a
     - 524a458
     - synthesis 36,755 cells, 9,942 registers (release 1.2: 36,595 and 9,922). Tree +14.0 ps in
       func_a; final func_a -82.6 ps (TNS -2,917.5 ps), func_b +16.7, scan_shift +53.1, hold
       +10.7 ps
   * - top_13_b
     - 64572c6
     - the same tree; route and final func_a +16.3, func_b +37.6, scan_shift +99.4 ps, hold
       +9.3 ps. The ECO stage found nothing to repair
   * - top_13_c
     - c444f81
     - top_13_b's routing; the ECO stage repairs setup with the plan's SRAM derate of 1.4 and
       resizes one cell on the bank read into lane 3 (+3.3 ps to +14.0 ps in the flow's timing at
       1.4). Final as top_13_b: +16.3 / +37.6 / +99.4 ps, hold +9.3 ps

On top_13_a the design repair on global routes took func_a from -1.0 ps to -256.9 ps, with 4,156
buffers, some of them on the replay engine's select nets, which fan out to the 4:1 muxes of four
subbands' replay words at y = 280 to 390 um and come back to wr_data at y = 160 um. The timing
repair then took back every round that would remove those buffers and stopped at -97.1 ps, and
the routed top missed func_a by 82.6 ps on wr_data. The same structure had missed by 27.5 ps at
global route on release 1.2's layout and met after detailed routing. Two repairs of the routed
top_13_a at a higher price on area (20 and 30 times) changed two cells and left -82.6 ps. Three trials of
the route stage from top_13_a's tree gave, after detailed routing, func_a +8.8 ps (higher price
on area), +16.3 ps (high effort) and +11.6 ps (both). The route stage now sources a hook from
``tools/`` ahead of that repair, which sets the effort to high (28801eb, 64572c6), and top_13_b
is the layout of release 1.3.

``make sram-derate`` on top_13_b, flat at SS with the SRAMs' late delay at the plan's 1.4 times
typical, failed func_a by 4.8 ps on the bank read from u_buf1_bank_c into lane 3
(rd_out[152] to u_input.rd_data_q[24]), which passed the constraints' 1.1 by 60.6 ps: the
AO332x2 of the bank select drives seven BUFx2 from the design repair on its way to the lane. The
ECO stage now repairs setup with that derate on the SRAMs and reads the constraints again after
routing (c444f81). On top_13_c the same path keeps +6.0 ps at 1.4 in flat timing. The layout of
release 1.3 is top_13_c.

The working build's sign-off of slack and electrical on top_13_b (top_se_13b, ``--only
slack,electrical``) passed: setup +20.1 ps, hold +8.0 ps.

.. code-block:: text

   top_13_a  route: func_a setup -82.6 ps, -2923.6 ps total at the slow corner, hold 10.4 ps at the fast corner
   top_13_b  route: func_a setup 16.3 ps, 0.0 ps total at the slow corner, hold 9.3 ps at the fast corner
   top_se_13b  PASS slack 63 of 63, PASS electrical 19 of 19; setup_slack_ns=0.020086 hold_slack_ns=0.008045

Sign-off
--------

make_signoff_09 (``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of c444f81, 4,661 s)
passed all 11 steps: SIGNOFF PASS on the lane (27 passed) and on the top (29 passed), and every
own check on the routed layouts (record *Release sign-off with make signoff*). Its top is
byte-identical to top_13_c. Against make_signoff_08 (release 1.2):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - make_signoff_08
     - make_signoff_09
   * - top setup, SS, func_a / func_b / scan_shift
     - +18.3 / +67.3 / +85.8 ps
     - +20.1 / +41.9 / +134.7 ps
   * - top hold, FF
     - +11.3 ps
     - +8.0 ps
   * - flat setup SS / hold FF
     - +15.2 / +11.1 ps
     - +15.2 / +9.3 ps
   * - insertion, flat SS, func_a
     - 532.4 ps
     - 540.7 ps
   * - lane-to-top skew, scan_shift
     - 55.7 ps
     - 83.7 ps
   * - clock slew, top
     - 34.8 ps
     - 39.5 ps
   * - power, drop (VSS)
     - 191.78 mW, 1.237%
     - 191.52 mW, 1.236%
   * - cells (sign-off's count), utilization
     - 36,557, 77.4%
     - 36,717, 77.2%

Mutants
-------

Sign-off's mutant check drew the top's mutants from the new RTL. Only one mutant moved: the
quiet count's reset value of release 1.2 gave way to the arm count's non-zero condition in
subband 0's buffer controller (survivor 97). Inverted, it lets the count run 12, 0, 15, 0 after a
live read, so the subband counts as quiet one cycle after it, and a switch can load its select
before the live word's arm has reached the top. In RTL simulation all nine muxes change in the
same instant and the arm still arrives, so no port shows it; the specification lists it with
the reason. The top keeps 26 of 30 and 16 of 20 (14 of 20 with the design's own bench alone),
the lane 29 of 30 and 17 of 20. Coverage of the top rose to 99.3% of lines (1,267 of 1,276) and
98.5% of branches (540 of 548). The lines not reached include the controller's return to its
steady state when clk_sel changes back during a switch.

Models and analyses
-------------------

``make model`` ran both Murphi models unchanged, and both passed (clock switch 1,235,736 states in
43 s, buffer pipeline 4,318,980 states in 122 s). Neither has a state for the pass pause, the wait
for results before hold, or the live word's wait. ``make clock-switch`` on the netlists
synthesized from c444f81 passed with the figures of the routed run. sram_derate_04 and views_05
ran on top_13_c (records *SRAM read path under a 1.4 macro derate* and *Timing views against flat
timing*).

A review of the change, by a reader with no part in it, found two serious faults outside the
mends (design review, J1 and J2). A switch waits while rst_fe_n is asserted, and the integration
notes' way into test asserted it before clk_sel 2. The notes now release rst_fe_n first and count
a switch's 3 us from its release, and the RTL is unchanged. A TIMING beat that places an allowed
symbol start before S + 1,087 still gives a hypothesis that start's pair. That is stated, and
left open with no bench run.
