Release 1.2: three RTL faults and a new layout of the top
==========================================================

Three faults were found in the RTL of release 1.1 (the sources with the lead-in patches applied).
We mended each in the RTL and added bench runs that fail on release 1.1's RTL and pass on the
mended one. Since the RTL of the top changed again, the lead-in patches were applied to the
sources (1f3bfa8) and the top was laid out anew with the flow of release 1.0, which is unchanged.
The lane's RTL and layout are unchanged.

Faults and mends
----------------

**F1, ingress at a core reset.** The core reset reached the clk_fe domain only through the foreign
synchronizer (capture flop and two plain flops), and that retimed level was the only core reset
term of in_ready. in_ready stayed 1 at the first two clk_fe edges after rst_core_n fell, and the
fe side's reset at the third edge flushed the beats taken there. The configuration sent right
after a core reset lost its ALLOWED beat, so nothing armed. Mend (245cd5c): in_ready is also gated
by the capture flop's output, which is asserted at once. The FIFO's write side keeps the
synchronous reset alone, so beats written at those edges were never handed over and are flushed
as before. The testbench's core reset check, which had let in_ready stay 1 for three edges and
counted the beats taken then as lost, now fails whenever a beat handshaked after the fall is lost
(164a36d).

.. code-block:: text

   release 1.1 RTL  reset_core          replay of packet 1 did not reach 1568 0 0 0 samples in 50 us
   release 1.1 RTL  lead_reset_core     replay of packet 0 did not reach 1800 ...
   release 1.1 RTL  reset_core_ingress  replay of packet 0 did not reach 1541 1508 1485 1524 samples in 50 us
   mended RTL       all three pass

**F2, clock switch time.** The clock controller waited until every subband was quiet while passes
of other subbands could still start, so the hypotheses of staggered subbands chained. Mend
(85385d9): from the request until hold is released the buffer controllers issue no correlator
read, so a running pass pauses between two words and every subband is quiet within about 120
cycles. The paused pass goes on after the switch with the lanes' state kept. Holding back only
the first pass of a new hypothesis was tried in a scratch simulation and rejected: with two
subbands 55 samples apart and ALLOWED symbols 3 and 4, subband 1's first pass waited 1,197 cycles
and its lanes took symbol 4's threshold and noise pair before it started. ``make bench`` reads
the clock controller's state and fails a switch that takes over 3 us.

.. code-block:: text

   release 1.1 RTL  clock_switch_staggered_two   switch to clock 1 not complete 3000 ns after clk_sel changed
                    (with clk_a kept running the switches took 3.887 us and 7.387 us)
   mended RTL       switches complete in 0.081 us (two subbands) and 0.089 us (four)

**F3, replica word with a cancel.** In the buffer controller's command stage a fe reset made the
word a cancel while its replica read and its pass and tag fields still followed the grant, so
rep_valid reached the lanes with a cancel. Mend (f3eb5b9): all of them are gated by the fe reset
as the kind is, and an assertion in the buffer controller checks that a replica word comes only
with a correlator word.

.. code-block:: text

   release 1.1 RTL  reset_fe_passes_early  round 4: Assertion failed in bsd_tb.dut.u_lane4.u_correlator.a_replica_kind
   release 1.1 RTL  reset_fe_passes_late   round 1: Assertion failed in bsd_tb.dut.u_lane6.u_correlator.a_replica_kind
   mended RTL       both pass, 16 fe resets one core cycle apart

``make bench`` on 3b2edf9 passed all 28 runs (the twelve of the design's bench, eleven lead-in
runs and the five above). The new runs take 6.6, 1.0, 1.6, 18.4 and 19.0 s.

Layout
------

The top's flow ran twice on the working build, with the lane built first from the same scripts.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - run
     - RTL
     - result (flow's extraction, slow corner setup, fast corner hold)
   * - top_12_a
     - 1f3bfa8
     - the lead-in in the sources, before the mends: final func_a +30.9, func_b +75.5,
       scan_shift +128.0 ps, hold +10.3 ps
   * - top_12_b
     - 85385d9
     - with the three mends (synthesis 36,595 cells, 9,922 registers): route func_a +18.7,
       func_b +59.8, scan_shift +83.7 ps, hold +11.8 ps, 0 routing violations, 100,814 um2 at
       77% utilization. The ECO stage added 4 hold buffers and routed their nets again

Placement read -440.3 ps in func_a on top_12_a (a string of about 50 rebuffers on the bank select
u_buf2.data_bank[0]) and -33.5 ps on top_12_b. A placement of 4cc4de9's top, made for
comparison, read -327.3 ps. The clock tree stage takes the buffers off the bank selects and
repairs: func_a read +19.9 ps after it on top_12_a and +3.9 ps on top_12_b.

Mutants
-------

make_signoff_08's mutant check of the top left lane 5's even imaginary negate register, loaded on
the inverted correlator word condition, as a new survivor (15 of 20 in the control draw). The
register then keeps the first word's imaginary signs of offsets 0, 16, 32 and 48 through a run of
back-to-back words, and no earlier case put a subband 2 peak on the east lane's imaginary sums. The
imaginary_peak run (01713a7) does, and the check run again with it caught the mutant:

.. code-block:: text

   top_mutants_97  signoff run signoff/top.toml -j 8 --only mutants,coverage (working build)
   all 86.667 % (at least 85), 26 of 30 caught
   control 80 % (at least 70), 16 of 20 caught
   97,control,caught,bsd_tb.test=imaginary_peak,"rtl/bsd_correlator.sv:215: u_lane5.u_correlator.correlator_word inverted ..."
   lines 99.291 %, branches 98.535 % (as in make_signoff_08)

Models and analyses
-------------------

The Murphi models were not changed. ``make model`` ran both again and both passed. The clock
switch model's abstract pass may end at any step and starts only outside hold, which by our
reading also covers a pass that pauses from the request on, but the model has no state for the
pause itself. The DRC window draws, the
SRAM derate analysis and the view comparisons were made on release 1.0's layout and were not
made again on this one.
