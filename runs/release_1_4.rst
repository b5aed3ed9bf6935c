Release 1.4: a switch bounded through a fe reset, and each hypothesis on its own pair
===================================================================================

Release 1.3 left two faults of the same causes as the ones it mended. A switch waited as long as
rst_fe_n was asserted, and a TIMING beat that placed an allowed symbol start between a
hypothesis's arm and its sample S + 1,087 replaced the hypothesis's threshold and noise pair. We
mended both in the top's buffer controller, added a bench run for each that fails on release
1.3's RTL and passes on the mended one, added a third run for two mutant survivors of the mend,
and laid the top out anew with release 1.3's flow. The lane's RTL and layout are unchanged.

Faults and mends
----------------

**A switch held open by a fe reset.** While rst_fe_n was asserted, each buffer controller sent a
cancel word to the lanes in every cycle and reloaded its 63-cycle result count with it, so the
results never counted as quiet and the clock controller stayed in WAIT_RESULTS until the release.
The same reload would have held WAIT_ARMS for a fe reset asserted under hold. With rst_fe_n
asserted 241 ns before clk_sel changed and released 4.2 us after, the core was still on clk_a
when clk_a stopped 3 us after clk_sel, and it hung. Mend (95e7f0a): a cancel word no longer
reloads the result count. Cancels go on in every cycle outside hold and stop under it, since the
lanes' clocks may then be changing over. A fe reset seen under hold owes one cancel, which goes
out in the first cycle after hold, ahead of any live or correlator word. Each cancel reloads the
12-cycle count of the wait for arms, so the select is loaded only once the last cancel has reached
the lanes.

**A realigned symbol start replacing a hypothesis's pair.** The lanes latch the pending pair at
each allowed symbol start in the live words, and a hypothesis copies it at its first correlator
word. Release 1.3 read that word only after the word of S + 1,087 was written, and held back the
live word of an allowed start only from then on, so a start that a TIMING beat placed at S + 952
replaced the pair (subband 0's threshold products 16,144,468 and 17,561,890 against about 45,000).
Mend (95e7f0a): pass 0 is set up at the schedule and its first word, word S / 2, written long
before the arm, is read then. The rest of pass 0 waits until the word of S + 1,087 is written. A
live word that starts an allowed symbol waits from any live read whose arm may still be on its way
(the 12-cycle count, then the schedule) until that first word. The workload's hypothesis time fell
from 2,223 to 2,221 cycles, since pass 0 goes on one cycle after the write instead of two.

.. code-block:: text

   release 1.3 RTL  clock_switch_reset_fe   MISMATCH switch to clock 1 not complete 3000 ns after clk_sel changed
                                            (sign-off's build: in_ready low outside a reset, and the case needs it high throughout)
   release 1.3 RTL  timing_realigned_start  MISMATCH packet 0: subbands in use 0010, expected 0011
   release 1.3 RTL  live_reads_after_hold   MISMATCH packet 0: start symbol 3, expected 5
   mended RTL       all three pass; the switch completes 0.028 us after clk_sel with rst_fe_n still asserted

The testbench's check that in_ready stays 1 now starts at the third clk_fe edge after rst_fe_n
rises, where the interface has in_ready back at 1 (it started one edge later before).
clock_switch_reset_fe asserts rst_fe_n alone in mid-traffic, changes clk_sel 239 ns later and
stops clk_a 3 us after that, and releases rst_fe_n 4.46 us after its fall. timing_realigned_start
places a TIMING beat right before sample S + 952 of subband 0. live_reads_after_hold was written
for two survivors of the top's mutant draw on the mended RTL (below): it needs the live word of a
realigned start to follow the arming live word within the 12 cycles, which only a backlog in the
ingress FIFO gives, here from a switch to a clk_b held stopped for 1 us. ``make bench`` passed all
35 runs on the mended RTL.

The streams written for that run also showed a further fault, which stays open (design review,
K1): the decision unit checks an arm against the symbol start recorded at the write of its
sample, so with such a backlog an arm of symbol k can be taken for the realigned start k + 1, or
ignored. live_reads_after_hold passes on the mended RTL because that wrongly started hypothesis is
out of use as well.

Layout
------

The top's flow ran once on the working build (top_14_a, commit 95e7f0a). The lane was not run
again.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - run
     - commit
     - result (flow's extraction, slow corner setup, fast corner hold)
   * - top_14_a
     - 95e7f0a
     - synthesis 36,947 cells, 9,946 registers (release 1.3: 36,755 and 9,942). Tree +11.1 ps
       in func_a; global route +1.5 ps, +37.8 ps after its repair; final func_a +77.0, func_b
       +81.5, scan_shift +124.4 ps, hold +12.2 ps. The ECO stage found nothing to repair

.. code-block:: text

   top_14_a  route: func_a setup 1.5 ps, 0.0 ps total at the slow corner, hold -12.7 ps at the fast corner
   top_14_a  final: func_a setup 77.0 ps, 0.0 ps total at the slow corner, hold 12.2 ps, 0.0 ps total at the fast corner
   top_se_31a  PASS slack 63 of 63, PASS electrical 19 of 19; setup_slack_ns=0.080757 hold_slack_ns=0.011511

The replay engine's select paths, which bound release 1.3's layout, did not come back. ``make
sram-derate`` on top_14_a (sram_derate_05) passed at 1.1 and at 1.4 (worst figures below), and
``make handoff compare-views`` (views_06) passed with no port figure optimistic.

Sign-off
--------

Three whole sign-off runs, each ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone, ran on
this layout (record *Release sign-off with make signoff*):

- make_signoff_10 (00d2107, 3,799 s) passed all 11 steps. Its lane draw left the survivor below,
  for which the design bench's clock_switch case gained a second phase.
- make_signoff_11 (d5bb0db) passed sign-off at both levels and every own check but one: the
  clock switch netlist simulation, which replays a one-packet case, stopped on the two-packet
  clock_switch ("the case must have one packet and start on clk_a"). It now reads
  clock_switch_netlist, the first phase alone (f4c74b2).
- make_signoff_12 (f4c74b2, 3,879 s) passed all 11 steps: SIGNOFF PASS on the lane (27
  passed) and on the top (29 passed), and every own check. It is the release run.

The top of each is byte-identical to top_14_a. Against make_signoff_09 (release 1.3):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - make_signoff_09
     - make_signoff_12
   * - top setup, SS, func_a / func_b / scan_shift
     - +20.1 / +41.9 / +134.7 ps
     - +80.8 / +85.9 / +153.5 ps
   * - top hold, FF
     - +8.0 ps
     - +11.5 ps
   * - flat setup SS / hold FF
     - +15.2 / +9.3 ps
     - +15.2 / +11.1 ps
   * - insertion, flat SS, func_a
     - 540.7 ps
     - 548.8 ps
   * - lane-to-top skew, scan_shift
     - 83.7 ps
     - 82.9 ps
   * - clock slew, top
     - 39.5 ps
     - 47.2 ps
   * - power, drop (VSS)
     - 191.52 mW, 1.236%
     - 191.17 mW, 1.235%
   * - cells (sign-off's count), utilization
     - 36,717, 77.2%
     - 36,909, 77.4%

Flat setup in func_a stays at 15.2 ps on the path from the clock controller's select register to
the first synchronizer stage of lane 1's clock mux.

Mutants
-------

Sign-off's mutant check drew the top's mutants from the new RTL. On the first draw of the mended
RTL (top_mutants_31a, ``--only coverage,mutants`` on the working tree of 95e7f0a) two new control
survivors came from the mend itself: the arm count's non-zero condition inverted in subband 0's
buffer controller, and the count's term stuck at 0 in subband 1's live word wait. No run read the
live word of an allowed start within 12 cycles of the arming live word. live_reads_after_hold was
written for them, and in make_signoff_10 the top kept 26 of 30 and 17 of 20 (13 of 20 with the
design's own bench alone). Coverage of the top is 99.3% of lines (1,272 of 1,281) and 98.5% of
branches (542 of 550).

In make_signoff_10 the lane's draw lost one catch: the lane input's allowed tag stuck at 1 in
lane 0 survived (29 of 30, 16 of 20). With it the lane latches a pair at symbol starts that are
not allowed as well. Release 1.3 read a hypothesis's first correlator word after S + 1,087, so
the next symbol's start could come before it and show the fault; release 1.4 reads the first word
at the schedule. The design bench's clock_switch case gained a second phase after its first
replay, in which a TIMING beat places a start that is not allowed right after the arming live
word, and a switch to a stopped clk_b with six spacer beats brings its live word between the
schedule and the first correlator word. In make_signoff_12 the lane keeps 29 of 30 and 17 of 20,
and the top 26 of 30 and 18 of 20 (14 of 20 with the design's own bench alone), since the same
phase also catches the top's pass setup condition of subband 0. The phase reaches its window only
with five or six spacers, so a change of the arm or pass setup latency could leave it passing
without testing the lanes' pair.

Models and analyses
-------------------

``make model`` ran both Murphi models unchanged, and both passed (clock switch 1,235,736 states in
28 s, buffer pipeline 4,318,980 states in 88 s). Neither has a state for the cancel words, the pass
pause, the wait for results before hold or the live word's wait. ``make clock-switch`` on the
netlists synthesized from 95e7f0a passed (44 switches, none of 11,516 samples lost, no mux pulse
under 452.112 ps). sram_derate_05 and views_06 ran on top_14_a (records *SRAM read path under a
1.4 macro derate* and *Timing views against flat timing*): the worst SRAM path keeps 47.2 ps at
1.4 (bank read into lane 2), and the core clock's minimum period reads 68.4 ps short in the top's
view at SS, since the top's own paths gained 60 ps while the lane's worst path stayed.

What was not run: no run sends the cancel that a fe reset seen under hold owes, and no run
places a realigned start next to S + 1,087 or at clk_b. The DRC deck ran on its default draw of
windows only.
