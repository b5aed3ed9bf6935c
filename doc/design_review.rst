Hearthstone-BSD design review
=============================

The plan was reviewed before any design work by readers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and reported the faults they could
show. R1 to R15 are their findings. The fixed plan then went through the same kind of review, which
found S1 to S6. Every fix below is in the specification and the interface specification.

Bench runs are named by their testbench run name, and physical checks by their make target. The
status column says whether the covering test has run and what it gave. Bench results are for the RTL
of commit c66acf9 with the bench and cases of commit 13fc520, where all twelve runs pass, both in
sign-off's bench check and in ``make bench``. Both builds stop on a failed RTL assertion.
The second review's cases (S1 to S6) open their status with one of fixed, already handled, not
built yet or still open.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 27 17 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A replica page had no slot tag. The next slot's page for symbol 2, written after symbol 0 of
       the current slot, was mapped at once, so a burst at symbol 2 of the current slot was
       correlated against the wrong DMRS and missed. A second page write while a hypothesis held a
       page found no free page and could only stall the ingress for about 2.3 us.
     - serious
     - Every page write carries the slot parity and is checked against a window. A complete page
       waits as PENDING until the current slot's hypothesis for its symbol has ended or can no longer
       start. One page ahead at most. A page with no free page or outside the window is dropped and
       sets a sticky error flag in rp_tuser.
     - replica_window, buffer pointer-pipeline model
     - replica_window passes. Model passed. The arm's parity check that the model asks for is built
       (commit c66acf9). No run arms against a page of the other parity
   * - R2
     - The power-step detector had no slot timing. Blocks of 137 or 139 samples start mid-word half
       the time, and a lane counting 1,096 samples a symbol drifted 16 samples a slot, 80 after five
       slots, until the step ratio fell below threshold.
     - serious
     - The top's slot timer tags every live word with block start and its position, symbol start and
       allowed start symbol, on lane pins of the buffer-read group.
     - func_b, six slots with a symbol 0 burst late in the run, against the model
     - func_b passes (six slot wraps, symbol 0 burst after the sixth)
   * - R3
     - The rewind waited for every armed subband. Subband 3's beats come about 27 cycles after subband
       0's, so subband 0's rewind reached its buffer about 35 cycles after its own final sum, against
       a limit of 8.
     - serious
     - Each subband loads its own rewind address within 8 cycles of its own final sum. The
       declaration follows when all have finished.
     - RTL assertion on every hypothesis in workload and func_b
     - assertion ``rewind_in_time`` in bsd_top holds in every run of ``make bench``, func_a and
       func_b included
   * - R4
     - Replay had no overrun rule. With rp_tready held low long after a declaration, the writer
       overwrote unread words and the 768-word pointers let the replay go on one lap (1,536 samples)
       later with no flag.
     - serious
     - Lap bit on the write and replay pointers. The replay ends with an overrun end beat before the
       next unread word is overwritten. The demodulator's acceptance is stated in the interface
       specification (12 us without overrun from the first beat, overrun certain after 17 us).
     - overrun with rp_tready low 12 us and 20 us from the first beat, buffer
       pointer-pipeline model
     - overrun passes. Model passed. The rewind lap is carried from the load (commit c66acf9). No
       run laps a rewind word before its replay opens
   * - R5
     - Resets did not reach the far side of a FIFO at once. On rst_core_n, in_ready stayed high for 1
       to 3 clk_fe cycles and rp_tvalid for 1 to 3 clk_dm cycles while the core was in reset. A 3 ns
       rst_fe_n pulse reset the core's read pointer but could miss the fe write pointer, so stale
       beats were read again.
     - serious
     - Non-scan synchronizers with asynchronous assertion and synchronous release, one per domain for
       each reset that affects it. Each FIFO side is reset by both sides' resets, and in_ready is
       gated by them.
     - reset_core, reset_fe, reset_dm, each in mid-traffic, with 3 ns pulses and a transfer in the
       first cycle after, reset_core_ingress
     - all four pass. in_ready falls at once with rst_core_n (F1) and with rst_fe_n, and rp_tvalid
       falls at once with rst_dm_n
   * - R6
     - The clock-select register was reset only by the clock it selected. Powered up naming clk_scan
       with clk_scan stopped, all nine muxes stayed dead. A lane's rst_n could also be released on
       clk_b while the lane still ran on clk_a.
     - serious
     - Select and mux enable flops are non-scan with an asynchronous reset to clk_a. clk_scan is
       selectable only with test_mode 1. Lanes get rst_core_n for their mux flops, and rst_n waits
       until all nine clk_ack values agree.
     - four-state reset script from X with clk_scan stopped, clock-switch netlist
       simulation with a core reset during a switch, clock-switch model
     - model passed. Four-state reset check passes with clk_sel 0 and 2 on the RTL and the
       synthesized netlists. Clock-switch netlist simulation passes on synthesized and routed
       netlists outside core resets, with core resets during switches. Scan shift, which enters
       clk_scan with test_mode 1, passes on the placed netlists. On the layouts of release 1.0
       (make_signoff_04) the reset check, the scan shift and the clock switch pass on the routed netlists
   * - R7
     - A fe reset alone left armed hypotheses and a replay running across a gap of 5 to 8
       sample-times. The word assembly paired a sample from before the reset with one after it, the
       demodulator got a broken stream with no flag, and a lost stop packet left the replay running.
     - serious
     - A fe reset cancels every hypothesis, clears the word assembly, makes slot timing invalid until
       the next TIMING beat and ends the replay with an abort end beat.
     - reset_fe, with a stop packet in the first cycles after the reset
     - reset_fe passes
   * - R8
     - The top's tree could not meet 590 ps. With the top mux at the south centre balanced to the
       lane muxes, its tree had to cross about 500 um of spine, about 700 ps in all, and delaying the
       lanes to match broke their own limit.
     - serious
     - Sink arrivals are balanced, not mux inputs. The top mux sits at the spine centre and its tree
       spans about 285 um each way. Lane and top splits are budgeted after the 5% late derate.
     - ``check-clock-targets`` after clock tree synthesis, func_a and func_b at SS and FF
     - passes on the layouts of release 1.0 (make_signoff_04): flat insertion 534.0 ps in
       func_a and 534.8 ps in func_b at SS, lane part 231.1 ps of its 296 ps share, lane-to-top
       skew 26.2 and 27.0 ps
   * - R9
     - The replay FIFO had no room for beat tags. Two 64x64 regfiles give 128 bits an entry, all taken
       by the sample-time, so the dm side could not tell a beat's subband under write stalls or mark
       the last beat.
     - serious
     - A 64-entry tag array in flops beside the regfiles, on the same pointers. rp_tuser layout fixed.
     - two_subbands, every beat's subband and order against the model
     - two_subbands passes
   * - R10
     - Threshold and noise estimate could change between the passes of one hypothesis, so offsets 0
       to 31 and 32 to 63 were judged against different thresholds.
     - minor
     - Lanes latch the pair at each allowed symbol start and copy it at pass 0 of the hypothesis.
       Changes apply from the next hypothesis.
     - threshold
     - threshold passes
   * - R11
     - The rewind added a sample offset to a word address, 37 samples late or one sample early for
       odd offsets.
     - minor
     - The rewind is a sample address, a word address and a half bit.
     - two_subbands, first replayed sample-time for odd and even offsets
     - two_subbands and workload pass (offsets 37 and 63, odd symbol starts)
   * - R12
     - The insertion reserve left 2 ps once the 5% late derate was applied, and the mux figure held
       only with SLVT cells.
     - minor
     - Budget stated after derate (541 of 590 ps). Clock mux cells are SLVT.
     - ``check-clock-targets``, ``check-vt-mix``
     - as R8 for the insertion delay. Vt mix passes, SLVT mux cells included
   * - R13
     - The read-path budget used 27 ps of uncertainty though the plan rounds up.
     - minor
     - Uncertainty rounded up to 0.01 ps, 27.13 ps at clk_a and 30.52 ps at clk_b.
     - sign-off constraint check
     - passed in the sign-off of both levels (make_signoff_04)
   * - R14
     - A 10% derate understated a typical-only SRAM at SS. Kit cells slow about 1.4 times from TT to
       SS, so access is 305 ps, not 240, and the read path keeps about 200 ps, not 350.
     - minor
     - Macros budgeted at 1.4 times typical, and their figures marked as estimates.
     - ``sram-derate``, flat at SS on the routed top with the lanes linked in, macros at 1.1 and
       1.4 times typical
     - passes at 1.4 on the layouts of release 1.0 (sram_derate_02). The bank read into a lane
       keeps +25.4 ps in func_a and +136.1 ps in func_b (+90.8 and +201.5 ps at 1.1), the replica
       read +49.7 ps in func_a, and writes, addresses and enables at least +140.9 ps. Estimates on
       the typical-only views. The macros' setup checks and hold were not derated
   * - R15
     - The spine stack (84 and 42 um) used 126 um of a 128 um row, the rows overran the 550 um die,
       and the decision unit did not fit between rows.
     - minor
     - Rows of 130 um, die 228 x 570 um, decision unit in row 1's upper band.
     - ``check-floorplan-lane``, ``check-floorplan-top`` in CI
     - pass on the routed lane and the placed top, in CI
   * - S1
     - A foreign reset went asynchronously into another domain's running logic and port gates. A
       core reset could drop in_ready at any point of a clk_fe cycle, and logic reset synchronously
       behind it saw an edge with no timing relation to its clock.
     - serious
     - A foreign reset passes an asynchronous-capture synchronizer and two plain flops. Only that
       synchronous output drives running logic and port gates.
     - reset_core, reset_fe, reset_dm with 3 ns pulses, sign-off crossing check
     - fixed for running logic, which sees a foreign reset only through the synchronous output. The
       in_ready port alone is also gated by the capture flop, so it falls at once with rst_core_n
       and rises only just after a clk_fe edge (F1). The reset runs pass
   * - S2
     - A step seen by one lane only (antennas 2 and 3 shadowed) armed a hypothesis for which the
       other lane had latched no threshold and noise, so the pair sum mixed a valid margin with an
       undefined one.
     - serious
     - Both lanes latch the pair at every allowed symbol start, and either lane's arm starts the
       hypothesis in both.
     - one_lane
     - fixed. Either lane's arm counts for the subband. workload (one lane of each subband) and
       one_lane (the other lane) pass
   * - S3
     - A second burst during a replay armed a new round. Its passes competed with replay reads, and
       its declaration could move the rewind of a subband that was still replaying.
     - serious
     - From the declaration until the end beat is written, every arm is ignored. No cancel is
       needed, because the declaration comes only when its round closes and only one round is
       open at a time.
     - second_burst
     - fixed for the arms. The cancel was already handled by the one-round rule. second_burst
       passes
   * - S4
     - Per-burst fields were kept in registers qualified by the first-beat tag. When the next burst's
       first beat was written while beats of the previous one were still queued, those beats left
       with the new start symbol and error flag.
     - serious
     - Every rp_tuser bit and rp_tlast travel with their beat in the 64 x 15 tag array.
     - second_burst, overrun
     - fixed. overrun checks that a flag set while the FIFO is full rides only on later beats.
       Both pass
   * - S5
     - A core reset cleared the AXI output register while rp_tvalid was high and rp_tready low, a
       protocol violation, and an open replay never got an end.
     - serious
     - Only rst_dm_n clears the output register. A core reset keeps a waiting beat until accepted and
       closes an open replay with one abort end beat.
     - reset_core
     - fixed. reset_core passes
   * - S6
     - The end of a replay was marked on its last sample beat. At an abort with an empty FIFO there
       was no beat to carry it, and at an overrun the marked sample could lie beyond the overwritten
       word.
     - serious
     - Exactly one end beat (zero data, rp_tlast, reason flags) that is not a sample, for stop,
       overrun and abort.
     - overrun, reset_fe, reset_core
     - fixed. All three pass

The clock switch itself is covered by the clock_switch bench run (passes) and the clock-switch
netlist simulation (passes outside core resets, see its results notes). The 2,300-cycle target is covered by the workload run's
bench_hypothesis_cycles figure (see the specification's Hypothesis timing).

Findings in the built RTL
-------------------------

These points of the built RTL fell short of the fixes above, or depart from a model's rule.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - from
     - failing case
     - state
   * - R1
     - A page taken over while slot timing is invalid stays mapped when a later TIMING beat puts the
       subband in a slot of the other parity. An arm then correlated against the other slot's
       replica. The protocol model shows this case and requires the arm to check the page parity.
     - fixed in commit c66acf9. An arm is taken only when slot timing was valid at the symbol start
       and the mapped page carries that slot's parity
   * - R4
     - The replay's lap bit was chosen at the replay start. A rewind word that the writer overwrote
       between the rewind load and the replay start, which needs a round kept open about 13,700
       cycles by a subband with slot timing far from the others, was replayed one lap late with no
       overrun.
     - fixed in commit c66acf9. The rewind register carries its lap from the load, and a write that
       laps it before the replay opens makes that replay the overrun end beat alone
   * - model
     - At the end of a replay the model writes the beats already read before the end beat. The RTL
       writes the beat offered in that cycle and drops the words read behind it.
     - kept as the stated behaviour. A replay is an unbroken prefix of its samples, as the
       interface specification states
   * - size
     - The top synthesizes to 2.5 times its planned 14,000 cells and above the cells figure of its
       limits.
     - still open. Within the sign-off size check. The specification's Units and sizes give the
       figures and the cause

Findings in release 1.1's RTL
-----------------------------

These faults of release 1.1's RTL were found after its release. Each has a bench run that fails on
that RTL and passes on the mended one (``make bench`` on the RTL of 85385d9), and the runs pass in
the coverage build of make_signoff_08 too.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 15 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F1
     - in_ready stayed 1 at the first two clk_fe edges after rst_core_n fell, and the fe side's
       reset at the third edge flushed the beats taken there. The configuration that the modem sends
       right after a core reset lost its first beats (ALLOWED), so nothing armed.
     - serious
     - in_ready is also gated by the capture flop of the core reset's synchronizer in the clk_fe
       domain, so it falls at once and no beat is taken until the block can keep it. The FIFO's
       write side keeps the synchronous reset alone
     - reset_core_ingress, reset_core, lead_reset_core
     - fixed. All three pass, with 3 ns and 5 ns pulses at five phases of clk_fe in
       reset_core_ingress
   * - F2
     - The clock controller waited until every subband was quiet while passes of other subbands could
       still start, so with subbands 55 samples apart their hypotheses chained and a switch took 3.9
       us (two subbands) or 7.4 us (four). With the old clock stopped after 3 us the core hung.
     - serious
     - From the request until hold is released no correlator read is issued. A running pass pauses
       and goes on after the switch, with its threshold and noise pair kept
     - clock_switch_staggered_two, clock_switch_staggered_four, clock_switch
     - fixed. Both switches end within 0.1 us (``make bench``)
   * - F3
     - A fe reset turned a granted correlator word into a cancel but still sent its replica word, so
       rep_valid reached the lanes with a cancel and the lanes' ``a_replica_kind`` failed.
     - minor
     - A word's replica read and its pass and tag fields are gated by the fe reset as its kind is
     - reset_fe_passes_early, reset_fe_passes_late
     - fixed. No assertion fails in 16 fe resets one core cycle apart inside the last pass

Review of the release 1.2 switch change
---------------------------------------

The mend of F2 changes the switch sequence, so it was reviewed in the same way by a reader who had
no part in it, with the requirements and the specification, interface specification and
integration notes of release 1.2 (not the RTL). The reader found no serious fault. The minor ones
are documents that had kept release 1.1's figures, and each is fixed there. The worked cases that
held for release 1.2's sequence include the wait for quiet (about 110 cycles at most with evenly
spaced beats, see H1), the 17-beat ingress FIFO against the
hold, a switch between the passes of one hypothesis or while it waits for unwritten words, core
and fe resets during a paused pass, switches into and out of clk_scan, and the demodulator
acceptance with one switch (12.14 us against 12.0).

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 30 22

   * - id
     - failing case
     - severity
     - fix
     - status
   * - G1
     - The integration notes still said a switch delays a hypothesis by the hold at most, while a
       paused pass loses the wait for quiet as well.
     - minor
     - the notes give the switch's length
     - fixed in the integration notes
   * - G2
     - A switch during a hypothesis now adds its whole length, so a worst-case hypothesis (2,279
       cycles at clk_a) passes 2,300 cycles when a switch falls inside it.
     - minor
     - the specification and the interface specification state that the 2,300-cycle figure holds
       for a hypothesis without a switch, and that the acceptance bounds still hold with one
     - stated, not changed
   * - G3
     - A round that a subband joins about 377 samples late at clk_b, with a switch inside it, laps
       the first subband's rewind word before the replay opens, inside the spacing that the
       interface specification called safe.
     - minor
     - the interface specification lowers the late-join limits by the switch (4 sample periods
       since H1's mend)
     - fixed in the interface specification
   * - G4
     - clk_sel changed again during a switch starts a second switch right after it. Two or three in
       a row can hold a paused pass past the next symbol start, which then replaces its threshold
       and noise pair.
     - minor
     - the specification states the case. The integration notes already require clk_sel to stay
       stable for 3 us
     - fixed by the mend of H2: the paused pass keeps its own pair
   * - G5
     - The interface specification still opened as release 1.1, and counted the pause from the
       port's clk_sel change rather than from the synchronized value, 3 to 5 cycles later.
     - minor
     - both sentences corrected
     - fixed in the interface specification

A fe reset's cancel words reached the lanes during the hold in releases 1.2 and 1.3, and the plan
does not give how long a cancel lasts against a lane whose mux has not yet moved. Since release 1.4
no cancel word is sent under hold (J1).

Findings in release 1.2's switch
--------------------------------

These faults of release 1.2's clock switch come with legal streams, whose beats come at or after
their evenly spaced time and keep every subband at 30.72 M sample-times/s on average. Each has a
bench run that fails on release 1.2's RTL and passes on the mended one.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 15 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - H1
     - The controller waited for every subband to be quiet, and each live read kept its subband
       busy for 12 cycles. Held-back samples sent at one beat per clk_fe cycle give a live read
       every 9 core cycles, so the switch did not end while they lasted, and the core hung when
       clk_a stopped 3 us after clk_sel.
     - serious
     - The controller waits for the correlator results alone, then raises hold, which stops live
       reads, and waits 12 cycles for their arms. Neither wait depends on the stream
     - clock_switch_held_beats
     - fixed. The switch ends 0.024 us after clk_sel, and in_ready stays 1 (``make bench``)
   * - H2
     - A hypothesis copies the threshold and noise pair at its first correlator word, and the
       live word of the next allowed symbol start replaces the pending pair. A first word held
       back by a switch while live reads went on took symbol k + 1's pair, and subband 0 missed
       its burst.
     - serious
     - The live word of an allowed symbol start waits while the subband owes the first word of a
       hypothesis, whatever delays that word
     - clock_switch_first_word_two, clock_switch_first_word_four
     - fixed. Both subbands are replayed as without the switch. On the mended RTL only
       clock_switch_first_word_two still delays a first word past the next symbol start, since
       clock_switch_first_word_four's switch now ends before sample S + 1,087 arrives

Review of the release 1.3 switch change
---------------------------------------

The mends of H1 and H2 were reviewed by a reader who had no part in them, with the RTL in hand,
against the specification's Switch sequence, the interface specification and the integration
notes. The reader ran the 32 bench runs, the three new runs on release 1.2's RTL, the RTL with the
live word's wait taken out, and directed simulations of a fe reset and of clk_sel changes during a
switch. The bounds of the two waits, the arm latency (7 cycles against the 12 allowed), the owed
condition, the live queue's depth and the absence of a deadlock were found as stated. The
Murphi models, the netlists and sign-off were not part of the review.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 30 22

   * - id
     - failing case
     - severity
     - fix
     - status
   * - J1
     - A switch waits while rst_fe_n is asserted, because every cycle then sends a cancel word to
       the lanes. The integration notes' way into test asserted rst_fe_n before clk_sel 2, so the
       muxes never reached clk_scan, and a functional switch with rst_fe_n held over it could leave
       the core on a stopped clock. The behaviour dates from release 1.2.
     - serious
     - release 1.4: cancel words no longer reload the result count. None is sent under hold, a
       fe reset seen under hold sends one cancel after it, and each cancel reloads the 12-cycle
       count of the wait for arms. The integration notes count the 3 us from the clk_sel change
       again
     - fixed in release 1.4, run clock_switch_reset_fe (switch complete 0.028 us after clk_sel
       with rst_fe_n asserted)
   * - J2
     - A TIMING beat that places an allowed symbol start between the arm and the sample S + 1,087
       makes the lanes latch that start's pair, which the hypothesis then copies at its first word
       (a generated case: 6,316,276 against 43,178, nothing declared, while the reference model,
       which takes the pair at the arm, declares subband 0). The owed wait starts at S + 1,087 and
       does not cover it. The lane RTL that does this is unchanged since release 1.0.
     - serious
     - release 1.4: the first word of pass 0 is read at the schedule (word S / 2 is written long
       before the arm), and the rest of pass 0 waits for S + 1,087. A live word that starts an
       allowed symbol waits from a live read whose arm may still be on its way until that word
     - fixed in release 1.4, run timing_realigned_start. The lane RTL is unchanged
   * - J3
     - A clk_sel change before the new select is loaded returns the controller to its steady
       state and starts a new switch, where the documents said it was taken after the switch.
     - minor
     - the specification and the interface specification describe it
     - fixed in the documents
   * - J4
     - The Murphi models' notes said a hold stops every access. Writes and replay reads go on,
       and the model never holds a live read back.
     - minor
     - the notes say what the model leaves out and that ``live_queue_bound`` checks the queue
     - fixed in the notes
   * - J5
     - The hold of about 40 cycles after the load was neither derived nor measured (7 cycles in
       RTL simulation), and the bound of 125 cycles did not hold out of clk_scan.
     - minor
     - the specification and the integration notes give the load at 77 cycles, about 10 cycles of
       change-over, and up to about 0.9 us out of clk_scan
     - fixed in the documents
   * - J6
     - The interface specification opened as release 1.2, and the integration notes cited the
       switching results of the old controller.
     - minor
     - the opening names release 1.3, and the notes cite make_signoff_09
     - fixed in the documents
   * - J7
     - Small wording points: a correlator read can be granted in the cycle of the request, a fe
       reset does drop the live queue, and a stream that catches up alone does not delay a first
       word past the next symbol start.
     - minor
     - each sentence corrected
     - fixed in the documents

Findings while mending J1 and J2
--------------------------------

A bench run written for two mutant survivors of the mended buffer controller (the arm count in the
live word's wait) needed the live word of a realigned allowed start to be read within a few cycles
of the live word that arms. Scratch streams built for that showed a further fault.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 30 22

   * - id
     - failing case
     - severity
     - fix
     - status
   * - K1
     - The decision unit checked an arm against the subband's last symbol start, which the buffer
       controller recorded when that start's sample was written, not when its live word was read.
       When a backlog in the live queue lets the live word of a realigned allowed start k + 1
       follow the arming live word of symbol k by a few cycles, the record already showed k + 1
       when the arm arrived, so the arm was taken for k + 1 at the new start, or ignored. Seen in
       scratch runs of the RTL of commit 95e7f0a: with clk_b held stopped during a switch, the
       replay was declared for symbol 3 where 2 was expected; with held-back beats sent at one
       beat a clk_fe cycle and a switch's hold, subband 0's arm was ignored and only subband 1
       was in use. A related form: the arm was checked against the record at its acceptance, and
       the start address was taken from the record one cycle later, at the schedule, so a new
       start recorded in between gave the hypothesis the new start's address. The record dated
       from release 1.0.
     - serious
     - each written word carries the last symbol start among its two samples through the live
       queue, and the record takes it at the word's live read. A live word that carries a start
       waits while the arm count runs, so the record holds from an arm's live read to its
       schedule (commit 69c8f27)
     - fixed. arm_record_func_b, arm_record_func_a, arm_record_no_round and
       arm_record_unallowed fail on the RTL of commit 95e7f0a and pass on the mended RTL

Findings in release 1.0's views and own checks
----------------------------------------------

A reading of release 1.0 as chip integration reads it found these faults in the hand-off views and
in the own checks that judge the flat design. None needed the layout to change. Release 1.0.1
corrects them (record *Release 1.0.1: timing views and own checks*).

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 27 17 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - V1
     - The lane's timing views created clk_scan after the other clocks were made propagated, so
       clk_scan had no tree inside the lane. Hold into a lane's scan_in read about 204 ps too easy
       at SS, and the top's shift view gave scan_out 173.5 ps early.
     - serious
     - clk_scan propagated in the views that sign-off, the hand-off package and the top's views
       read. The layout flow keeps release 1.0's views, so that the layout stays the release's.
     - ``compare-lane-views``, the top's sign-off in scan_shift, ``compare-views``
     - fixed. The lane's scan ports agree with the routed lane within 0.3 ps (was up to 203.7 ps).
       Top sign-off passes in the release run of 1.0.1
   * - V2
     - The top's views read the outputs up to 14.7 ps later than flat timing, which would hide hold
       at the chip's receiving register.
     - serious
     - None in the views. The flat side of the comparison had each output's own wire only, since
       the timer takes the larger of an annotated port's load and its set_load. With the 4 fF in
       the parasitics the views agree. The core clock's minimum period, which the top's view takes
       from the top's registers only, is given to integration as a margin.
     - ``compare-views`` (views_03), ``compare-lane-views``
     - closed for the outputs (views_03). The minimum period margin stands in the integration notes
   * - V3
     - The flat link left 1,686 drivers without parasitics and 1,908 with loads that had none,
       among them every net across a lane pin, so the flat insertion, lane-to-top skew and hold
       lacked the top's wire.
     - serious
     - One joined SPEF of the flat design, timed in sta, and every session fails on a driver with
       loads left without parasitics.
     - ``flat-timing``, ``check-clock-targets``, ``own-timing-checks-fail`` (u_lane3 left out)
     - fixed. No driver with loads lacks parasitics in any flat session. Every flat check passes in
       all three modes at SS and FF
   * - V4
     - check-clock-targets counted the replica SRAM u_rep1 as the latest sink of the core clocks,
       against its document.
     - minor
     - SRAMs left out as memories or macros, their arrivals printed apart, and all 16 core-clock
       SRAMs required to be found.
     - ``check-clock-targets``
     - fixed. Insertion to the flops 535.1 ps in func_a (limit 590)

Changes since the review
------------------------

These changes of the built design alter the plan's structure and have not had the same review: the
adder input register in the rewind loop (8 stages kept), the register stage on the buses from the
south band to the rows and on the replay commands, the per-row copies of the thresholds and of the
lanes' rst_n, the two ingress throttles, the replay word register and the replay request scheme with
its free-entry count, the 17-beat and 66-beat FIFO capacities, and the top's size.

Review of the release 1.1 plan
------------------------------

The plan of release 1.1, the replay lead-in made as a functional ECO on release 1.0's routed top,
was reviewed in the same way by a reader who had no part in it, with the requirements, the plan and
release 1.0's specification and interface notes. Each finding was checked against the interface
notes, the chain stitching script or the sign-off command's notes, and is fixed in the plan. Bench
results are for the patched copy of commit 0b93d64 (``make eco-bench``, all 23 runs pass), and
layout results for run top_lead_04 (record *Release 1.1: the lead-in ECO on the routed top*).

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 27 17 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - The lead-in breaks the published demodulator acceptance. With lead 127 and peak offset 0
       the writer laps sample S - 127 about 8.1 us after the first beat at clk_b, so a demodulator
       that holds rp_tready low for 10 us, which release 1.0 allows, gets the overrun end beat.
     - serious
     - The interface specification states the acceptance as a function of lead (12.0 us less
       lead x 32.55 ns, 7.86 us at lead 127) and restates the four-subband catch-up.
     - lead_ready_in, lead_ready_past (func_b)
     - fixed. lead_ready_in holds rp_tready low 7.8 us with no overrun, lead_ready_past 12.0 us
       and gets the overrun end beat, as the model predicts. Both pass
   * - E2
     - After a reset, TIMING (symbol 0), 20 sample-times and TIMING (symbol 1) make S = 20 with a
       block before it that counts as complete. With lead 127 the lead-in would replay words not
       written since the reset, or samples from before a fe reset, with no flag.
     - serious
     - Each subband counts the sample-times written since its last core or fe reset, saturating
       at 127, as it stood at the symbol start; the replay starts min(lead, count at S) before
       S + o_peak.
     - lead_reset_core, lead_reset_fe
     - fixed. In both runs the first replayed sample is the first one written since the reset.
       Both pass
   * - E3
     - Stitching the new flops into the nearest chain gives a fe, core, fe run with no lockup
       latch, since the lead register would sit beside the ingress FIFO's clk_fe flops.
     - serious
     - New flops join the core-clock run of a chain, between two core flops and ahead of the
       lane's lockup latch.
     - ``scan-shift-eco``, ``check-floorplan-eco`` (chain clock runs) on the ECO's layout
     - fixed. On the ECO's layout (top_lead_04) every chain keeps one run per clock with a lockup
       latch at each change and all 9,797 scan flops of the top are on a chain
       (``check-floorplan-eco``), and the scan shift passes through all eight chains (40,157 flops,
       5,635 shift cycles)
   * - E4
     - An 11-bit subtractor wraps at 2,048: S = 20 and lead 127 give 1,941, outside the buffer.
     - minor
     - The subtraction wraps at 1,536 sample addresses and takes the lap bit back; the base is
       12 bits.
     - lead_wrap
     - fixed. lead_wrap crosses the wrap from S = 20 and S = 100 with the lap bit going both
       ways, and passes
   * - E5
     - The demodulator cannot tell which lead a replay used when a LEAD beat arrives just after a
       round opened.
     - minor
     - LEAD is static configuration, written only while the ALLOWED mask has been 0 for a symbol
       and no replay is open. Outside that rule the round takes the lead at its opening arm.
     - lead_change
     - fixed. A LEAD beat during an open round and one during a replay are each used from the
       next round. lead_change passes
   * - E6
     - The router on a routed database also moves neighbours and the hand-built clock trunks, so
       the trunk rule and a nets-rerouted goal set from the touched nets can both break.
     - minor
     - Only the changed nets are routed, with every other net held as a special net, and their
       wiring is spliced in. The trunk report and the skew and insertion checks run again.
     - ``clock-trunks-eco``, ``own-checks-eco`` (check-clock-targets), the frozen check of
       top_lead, run eco_route_01
     - fixed. The router keeps a held net's own spacing
       rule only as the layer's minimum, so each wire of a held trunk gets a routing obstruction
       grown by the rule's spacing less the layer's, and the clock tree's upper nets the same on
       M4 and above (``flow/top/eco_route.tcl``). Clock nets and old nets with under 60 ps of
       release slack are routed again only to reach a new cell's pins or where no other held net
       is near a violation. Layout 22 still needed 311 held nets again (1,549 rerouted against
       the goal of 1,300), mostly where new cells stood under held M2 wires; new cells now go only
       onto sites whose inner M2 tracks carry no held wiring (``scripts/eco_route.py occupied``),
       and layout 32 routes with one held net again: 1,271 nets rerouted at sign-off
       (top_lead_32, and make_signoff_07). The trunk report finds no new wire closer than 64 nm on M6 and M7, the frozen check passes, and flat insertion is 552.2 / 552.8 / 542.2 ps in func_a / func_b / scan_shift (make_signoff_07).
