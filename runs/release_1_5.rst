Release 1.5: each arm judged against the start of its own live word
===================================================================

Release 1.4 left one fault open (design review, K1). The decision unit checked an arm against the
subband's symbol start record, which the buffer controller updated when a symbol start sample
arrived, and the schedule copied the start address from it a cycle after the check. We mended it
in the top's buffer controller, added four bench runs that fail on release 1.4's RTL and pass on
the mended one, added a fifth for a lane mutant that the mend left uncaught, and laid the top out
anew with release 1.4's flow. The lane's RTL and layout are unchanged.

Fault and mend
--------------

The lanes arm from the live read of the word in which block 1 starts, and the arm reaches the
decision unit's register 7 cycles after that read. Live reads lag the writes by the live queue,
and a switch's hold lengthens the lag. A symbol start whose sample reached the controller between
the arming live read and the schedule therefore replaced the start that armed. Three forms were
seen, all with a TIMING beat right after sample S + 137 that makes S + 138 a start of symbol k + 1:

- func_b, held-back samples one clk_fe cycle apart: S + 138 reached the controller 6 cycles after
  the arming live read, the arm read symbol 7 while the round was open for 6 and was ignored, and
  only subband 1 was in use.
- func_a, held-back samples two cycles apart: the arm and S + 138 arrived in the same cycle, the
  check still read symbol 7 and accepted it, and the schedule copied the new start, address
  1,434. Subband 0 was replayed from the wrong place, 7,158 cycles after S + 1,087.
- with no round open, subband 0's arm opened a round for symbol 3 at the new start.

Mend (69c8f27): each written word carries the last symbol start among its two samples (its half,
timing valid, allowed, symbol and slot parity) through the live queue with its lap, and the record
takes it at the word's live read. A live word that carries a start waits while the arm count
runs, so it is read no earlier than 13 cycles after the previous live read, when that read's arm
has been checked and scheduled. The record then holds the start of the arming live word from the
arm's live read to its schedule, however the beats are spaced or the queue is backed up. The
workload's hypothesis time stays 2,221 cycles.

.. code-block:: text

   release 1.4 RTL  arm_record_func_b            MISMATCH packet 0: subbands in use 0010, expected 0011
   release 1.4 RTL  arm_record_func_a            MISMATCH packet 0: first beat 7158 core cycles after the last needed sample, the limit is 2300
   release 1.4 RTL  arm_record_no_round          MISMATCH packet 0: first beat 6617 core cycles after the last needed sample, the limit is 2300
   release 1.4 RTL  arm_record_unallowed         MISMATCH packet 0: subbands in use 0010, expected 0011
   mended RTL       all four pass; make bench passes 40 of 40

The first three runs send the three forms above. For an allowed start k + 1 the older wait of
the pair already holds the new start's word, so they do not see the new wait.
arm_record_unallowed makes symbol k + 1 not allowed and fills the ingress FIFO with a switch to a
stopped clk_b, so that the backlog brings the new start's word a few cycles after the arming word.
With the new wait removed from a copy of the mended RTL it fails with the same line as on release
1.4, and the other three pass.

The mend moved a window that the design bench's clock_switch case relied on. Its second phase
read a start that is not allowed between the schedule and the first correlator word, where a lane
input that takes every start as allowed latches the wrong pair. That start's word now waits 13
cycles, after the first word, so the phase passes with that mutant too. The only window left is a
switch that pauses the first correlator word while live reads go on, and clock_switch_unallowed_pair
gives it. It is narrow: a clk_sel change one beat earlier or later misses it (specification,
section Mutants).

Layout
------

The top's flow ran once on the working build (top_15_a, commit 69c8f27) with release 1.4's
scripts. The lane's flow ran again on the new machine from the same sources.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - run
     - commit
     - result (flow's extraction, slow corner setup, fast corner hold)
   * - top_15_a
     - 69c8f27
     - synthesis 37,168 cells, 10,134 registers (release 1.4: 36,947 and 9,946). Tree +22.1 ps
       in func_a; global route +1.9 ps, +16.8 ps after its repair; final func_a +12.5, func_b
       +45.7, scan_shift +39.6 ps, hold +9.7 ps. The ECO stage found nothing to repair

.. code-block:: text

   top_15_a  route: func_a setup 1.9 ps, 0.0 ps total at the slow corner, hold -28.4 ps at the fast corner
   top_15_a  final: func_a setup 12.5 ps, 0.0 ps total at the slow corner, hold 9.7 ps, 0.0 ps total at the fast corner
   top_se_35a  PASS slack 63 of 63, PASS electrical 19 of 19; setup_slack_ns=0.022999 hold_slack_ns=0.008967

The worst setup path now runs in the decision unit, from subband 1's pair sum to its peak
register (the 33-bit compare), at +23.0 ps in sign-off (top_se_35a), where release 1.4's worst
path kept +80.8 ps. The mend adds no logic to that path: its 188 new registers sit in the buffer
controllers. We did not trace why the compare lost its margin in this placement. Flat timing on
top_15_a (own checks on the working build) passed every mode, func_a setup +14.0 ps and hold
+9.8 ps at FF.

Sign-off
--------

make_signoff_13 (``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of f0b78dd, 5,074 s)
passed all 11 steps with SIGNOFF PASS on the lane (27 passed) and on the top (29 passed), and
every own check (record *Release sign-off with make signoff*). Its top is byte-identical to
top_15_a. Against make_signoff_12 (release 1.4):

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
   * - cells (sign-off's count), utilization
     - 36,909, 77.4%
     - 37,130, 77.5%
   * - top coverage, lines / branches
     - 99.3% / 98.5%
     - 99.3% / 98.6%

Mutants
-------

Sign-off draws the mutants from each expression's own text, so the top's draw is release 1.4's.
A trial run of the bench, coverage and mutant checks on the working tree (top_mutants_35a and
lane_mutants_35a, on the tree of commit 4fdf8b1) gave the same verdicts as
make_signoff_13: the top catches 26 of 30 and 17 of 20 (14 of 20 with the design's own bench
alone), the lane 29 of 30 and 17 of 20 (16 of 20).

- The arm count's term in buffer 1's pair wait, stuck at 0, was caught by live_reads_after_hold
  in release 1.4 and now survives. A word that starts an allowed symbol also carries a symbol
  start, and the new wait holds every such word while the arm count runs, so the term no longer
  changes a live read. It is listed with the survivors that no run can see.
- The arm count's condition inverted in buffer 0 is still caught by live_reads_after_hold, and the
  pass setup condition of buffer 0 by clock_switch.
- The lane input's allowed tag stuck at 1 is caught by clock_switch_unallowed_pair, which the
  lane's sign-off now runs as a further bench.

Models and analyses
-------------------

``make model`` ran both Murphi models unchanged, and both passed (clock switch 1,235,736 states,
buffer pipeline 4,318,980 states). Neither has a state for the symbol start record or the live
word's waits. ``make clock-switch`` on the netlists synthesized from 69c8f27 passed with the
figures of release 1.4 (44 switches, none of 11,516 samples lost, no mux pulse under 452.112 ps).
``make bench`` passed 40 of 40 runs. sram_derate_06 and views_07 ran on top_15_a (records *SRAM
read path under a 1.4 macro derate* and *Timing views against flat timing*): the worst SRAM path
keeps +36.0 ps at 1.4 (bank read into lane 2; +47.2 ps in release 1.4), and the top's view reads
the core clock's minimum period 20.8 ps short at SS (68.4 ps before) and the replay port's output
figures up to 0.8 ps optimistic, which the integration notes add as margins.

What was not run: the arm_record runs cover one position of the realigned start (S + 138, in
the word after the arming word) and the model has no cycle timing, so the window of 6 or 7 core
cycles that they reach was shown only by a trace of the RTL. No run realigns the start in the
same word as the arming boundary. The DRC deck ran on its default draw of windows only.
