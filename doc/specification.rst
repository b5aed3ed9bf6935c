Hearthstone-BSD specification
=============================

Hearthstone-BSD finds the start of a gNB transmit burst while the demodulator of the NR-U handset
modem sleeps. The carrier is 80 MHz wide at 30 kHz subcarrier spacing, split into four 20 MHz LBT
subbands, and the handset has four receive antennas. A burst may start at any allowed start symbol
of a slot. When the block sees one, it declares the start symbol and the subbands in use, and it
replays the buffered samples of those subbands from that symbol to the demodulator. Release 1.1
can start the replay up to 127 samples earlier, with a lead-in set by the LEAD packet.

The design is built in ASAP7. It has eight identical lane partitions (module ``bsd_lane``, level
``lane``, instances ``u_lane0`` to ``u_lane7``) around a top (module ``bsd_top``, level ``top``) that
holds all 18 SRAM macros. The core runs on clk_a at 1,105.92 MHz or on clk_b at 983.04 MHz, chosen
by the modem. Lane 2s serves subband s with antennas 0 and 1 and sits west of the SRAM spine. Lane
2s+1 serves the same subband with antennas 2 and 3 and sits east of it.

The ports, packet formats, register behaviour and the exact arithmetic are given in the interface
specification. This document gives the structure, sizes, clocking, floorplan and budgets.

Data flow
---------

The channelizer sends one sample-time of one subband per beat (four antennas, 16-bit I and Q, 128
bits) on clk_fe. Each subband delivers 30.72 M sample-times/s, so the stream carries
4 x 30.72 = 122.88 M beats/s, half of the 245.76 M cycles/s of clk_fe. Configuration beats use the
same stream.

- The ingress FIFO moves the beats into the core clock. The configuration decoder in the south band
  registers each beat, and the sample bus carries it north along the spine with one register stage
  on the way to the four subband rows. The replica write bus, the slot timing, the thresholds and
  the replay engine's start, stop and request signals take the same stage, and the thresholds and
  the lanes' rst_n have one register copy per row.
- Two throttles keep the rows safe. A sample waits one cycle when its subband took a sample in the
  previous cycle, because the buffer controller builds words in place. FIFO pops stop while any
  subband has two or more live words queued, which bounds the words still in flight, so the
  four-deep live queue never overflows.
- Each row pairs two sample-times into a 256-bit word and writes it into its IQ buffer. A subband
  produces 15.36 M words/s, which is one write every 1,105.92 / 15.36 = 72 core cycles at clk_a and
  983.04 / 15.36 = 64 at clk_b.
- The buffer of a subband is three 256x256 banks, 768 words of two sample-times. It holds 1,536
  sample-times, which is 50.0 us of the subband, or 1.40 symbols of 1,096 samples.
- Every written word is read once more as a live word for the power-step detectors of the two lanes
  of the subband. The top's slot timer tags each live word with the slot timing, because the
  eighth-symbol blocks (139 samples in symbol 0, 137 in the others) do not fall on word edges.
- A lane that sees an energy step at an allowed symbol boundary arms a hypothesis for that symbol.
  Either lane's arm starts the hypothesis in both lanes of the subband.
- Once the symbol's first 1,088 samples are in the buffer, the subband's pass engine streams the
  window through both lanes. Each lane correlates its two antennas against the subband's replica
  of that symbol at NUM_OFFSETS timing offsets per pass, and streams one margin per offset.
- The top adds the margins of the two lanes offset by offset, finds the subband's peak, and loads the
  rewind address (symbol start plus peak offset, as a word address and a half bit) within 8 core
  cycles of the lanes' final sum.
- In release 1.1 the rewind address also steps back by the lead-in, which is the LEAD value limited
  to the samples the subband has written since its last core or fe reset (at most 127). Two cycles
  after an arm is accepted, ``bsd_replay_lead`` registers the subband's base, the symbol start less
  the lead-in, with its lap bit, and the rewind loop adds the peak offset to that base. With lead 0
  the base is the symbol start.
- When every subband of the round has finished, the subbands with a positive peak are declared in
  use. The replay engine reads them from their rewind addresses into the replay FIFO, which crosses
  to clk_dm and drives the AXI4-Stream port. Replay runs faster than the writer, so it catches up
  and then follows live samples until a stop packet, an overrun or an abort ends it.
- The engine requests at most one word every other cycle, and a word gives two beats, so it writes
  up to one beat a cycle. It requests a word only while the replay FIFO's count of free entries
  (wr_free) covers every beat already requested and the two of the new word, so a sample beat never
  waits for the FIFO. Each buffer controller reports how many written words are not yet requested,
  up to two (replay_words), and registers each replay word beside its banks, where it stays until
  the subband's next replay word lands. The engine takes words in request order, at most four
  requests outstanding.

Units and sizes
---------------

The planned cells are the figures of the plan. The synthesized figures come from synthesis of
commit 09611c5 (``make synth-lane`` and ``make synth-top``) with NUM_OFFSETS at 16. Synthesis reports
one count per level, so the top's units are not counted one by one.

.. list-table::
   :header-rows: 1
   :widths: 8 22 50 10

   * - level
     - unit (module)
     - function
     - cells
   * - top
     - ingress FIFO (``bsd_ingress_fifo``)
     - 16 entries of 131 bits in flops, 5-bit Gray pointers, clk_fe to core
     - 4,000
   * - top
     - configuration and slot timer (``bsd_config``)
     - packet decoding, slot timing per subband, allowed symbols, thresholds, live-word tags, stop
     - 1,400
   * - top
     - buffer controller, x4 (``bsd_buffer_ctrl``)
     - word assembly, arbitration, bank select, 3:1 read mux, pointers with lap bit, live-read queue,
       pass engine, rewind register
     - 5,000
   * - top
     - replica controller, x4 (``bsd_replica_ctrl``)
     - page writes with slot tags, page map, replica reads for the lanes
     - 600
   * - top
     - decision unit (``bsd_decision``)
     - lane-pair sums, subband peaks, rounds, declaration
     - 1,300
   * - top
     - replay engine and FIFO (``bsd_replay_engine``, ``bsd_replay_fifo``)
     - reads from the rewind addresses, beat tags, 7-bit Gray pointers, AXI4-Stream output register
     - 1,600
   * - top
     - clock controller, muxes, reset synchronizers
     - switch sequence, glitch-free mux, test muxes, resets
     - 500
   * - lane
     - input registers (``bsd_lane_input``)
     - buffer half-word, replica word, kinds and tags
     - 400
   * - lane
     - power-step detector (``bsd_power_step``)
     - block energies per antenna, step compare, noise level
     - 2,500
   * - lane
     - correlator (``bsd_correlator``)
     - NUM_OFFSETS offsets x 2 antennas, coherent sums over 64-sample segments, non-coherent sum
     - 18,500
   * - lane
     - threshold and result port (``bsd_threshold``)
     - margin per offset, result stream
     - 2,000
   * - lane
     - clock mux (``bsd_clock_mux``)
     - glitch-free three-input mux
     - 100

.. list-table:: Synthesized size, commit 09611c5
   :header-rows: 1
   :widths: 14 18 18 18 32

   * - level
     - planned cells
     - limit (cells)
     - synthesized cells
     - note
   * - lane
     - 24,000
     - 48,000
     - 23,682
     - 3,804 flops, NUM_OFFSETS 16, four passes
   * - top, own cells
     - 14,000
     - 28,000
     - 34,927
     - 9,575 flops, each with an inverter on its QN output. The 8 lane boxes and 18 macros are not
       counted

The top is 2.5 times its planned size and above the cells figure of its limits, 28,000. The
sign-off size check allows 1.5 times that figure, 42,000 cells, so it still passes. The excess is in
flops. The ingress FIFO (16 x 131 bits), the replay beat tags (64 x 15), the word assembly and replay
word registers (4 x 512 bits), the live queues and the register stages toward the rows were planned
as logic of a few thousand cells and are about 9,500 flops with their output inverters. With the
lanes the design has about 224,000 cells, against the 206,000 planned.

NUM_OFFSETS is the lane's sizing parameter. The range 16 to 24 was open until the first synthesis,
and 16 was kept because the lane came out at its estimate. A pass of N offsets reads 512 + N/2 words (N even), and
64 offsets take ceil(64/N) passes. N from 16 to 21 needs four passes (2,080 to 2,092 read cycles),
22 to 24 needs three (1,569 to 1,572). Fewer than 16 would break the 2,300-cycle target.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 6 22 12 46

   * - use
     - count
     - macro
     - size (um)
     - organisation
   * - IQ buffer
     - 12
     - fakeram7_256x256
     - 33.25 x 84
     - three banks (A, B, C) per subband, word w in bank w / 256 at row w mod 256
   * - replica table
     - 4
     - fakeram_256x64
     - 16.72 x 42
     - one per subband, eight pages of 32 words, each page 1,024 two-bit samples
   * - replay FIFO
     - 2
     - fakeregfile_64x64
     - 8.36 x 28
     - side by side as 64 entries of 128 bits, written on the core clock, read on clk_dm

- Every macro sits behind a wrapper (``bsd_sram_256x256``, ``bsd_sram_256x64``,
  ``bsd_regfile_64x64``) with our own behavioural model, because the kit's models OR the write data
  or have the wrong ports. Read data is defined only in the cycle after a read.
- The kit gives the macros a typical Liberty view only (218 ps clock to output). Sign-off derates
  them by 10%, but we budget them at 1.4 times typical (305 ps), the kit's cell ratio from TT to SS.
  Every SRAM timing figure in this document is an estimate.
- Seven of the eight replica pages are mapped to the seven allowed start symbols of the coming
  slot, and the eighth takes the next page write. This is the reason for "one page ahead".
- The replay FIFO carries sample data only. A 64 x 15 flop array beside the regfiles, written and
  read with the same pointers, carries every beat's tag (all of rp_tuser and rp_tlast).

Hypothesis timing
-----------------

A hypothesis for a symbol starting at sample S needs samples S to S + 1,087 (offsets 0 to 63 on a
1,024-sample replica, with the last word complete). The table counts the worst case from the ingress
handshake of sample S + 1,087 to the first beat on rp_tvalid, which is what the workload run reports
as bench_hypothesis_cycles. The fixed items are counted from the registers of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - item
     - clk_a (cycles)
     - clk_b (cycles)
   * - wait for sample S + 1,088 when S is odd (four beats of the stream)
     - 36
     - 32
   * - ingress crossing, decoder register, sample bus with its row stage, word assembly and write
     - 13
     - 12
   * - pass 0 goes on after the write (its first word is read at the schedule, and later passes
       start on the last word of the one before)
     - 1
     - 1
   * - correlator reads, 4 passes of 520 words less that first word
     - 2,079
     - 2,079
   * - buffer writes of the subband during the hypothesis (one per 72 or 64 cycles)
     - 32
     - 36
   * - live reads (one per written word)
     - 32
     - 36
   * - one replica page write during the hypothesis
     - 32
     - 32
   * - last word to the last margin at the lane port: read, lane input register, 4 cycles to finish
       the sums, 16 margins of the last pass, final sum and margin registers
     - 27
     - 27
   * - top input register, adder input register, pair sum, peak, round close and declaration
     - 6
     - 6
   * - replay start and first request through the row registers, replay read, replay word register,
       beat register and replay FIFO write
     - 11
     - 11
   * - replay FIFO crossing and output register (5 clk_dm cycles)
     - 8
     - 7
   * - total
     - 2,277
     - 2,279

The target is 2,300 core cycles at either clock, so the margin is 21 to 23 cycles. No replay read
competes, because a round opens only while no replay is open. A clock switch that falls inside a
hypothesis delays it by the switch time and is not counted here.

The workload run measured 2,221 cycles at clk_a on its last passing run, and the two hypotheses of
the overrun run 2,197 and 2,232.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 16 42

   * - clock
     - frequency
     - period (SDC, ps)
     - setup uncertainty (ps)
     - use
   * - clk_a
     - 1,105.92 MHz
     - 904.224
     - 27.13
     - core, modem PLL (36 x 30.72 MHz)
   * - clk_b
     - 983.04 MHz
     - 1,017.252
     - 30.52
     - core, second PLL output, exclusive with clk_a
   * - clk_fe
     - 245.76 MHz
     - 4,069.010
     - 122.08
     - ingress FIFO write side, asynchronous
   * - clk_dm
     - 737.28 MHz
     - 1,356.336
     - 40.70
     - replay FIFO read side and port, asynchronous
   * - clk_scan
     - 100 MHz
     - 10,000
     - 300
     - scan shift of every scan flop

SDC periods are rounded down to 1 fs and the setup uncertainty (3% of the period) is rounded up to
0.01 ps. Hold uncertainty is 8 ps for every clock.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - mode
     - case analysis
     - timed clocks
   * - func_a
     - test_mode 0, scan_en 0, every core mux on clk_a
     - clk_a, clk_b up to the mux flops, clk_fe, clk_dm
   * - func_b
     - test_mode 0, scan_en 0, every core mux on clk_b
     - clk_b, clk_a up to the mux flops, clk_fe, clk_dm
   * - scan_shift
     - test_mode 1, every mux on clk_scan, scan_en timed
     - clk_scan, clk_a and clk_b up to the mux flops

All three modes are closed on one layout.

Clock muxes
~~~~~~~~~~~

The top and every lane have their own glitch-free mux (``bsd_clock_mux``) of clk_a, clk_b and
clk_scan, followed by one clock tree. For each input, the enable request is true when the effective
select names that input and no other input is enabled. The request passes a two-flop synchronizer on
that input's own clock and then opens an ICG on that input. An OR3 joins the three gated clocks.

- The request passes two flops on its input's own clock to the ICG enable, and a third flop (the
  running flag) follows the enable one edge later. The other inputs wait for the running flag to
  fall, so a new input cannot start before the last pulse of the old one has ended, whatever the
  ratio of the periods. The ICG closes and opens only while its clock is low, so every output pulse
  is a whole high phase of one input (452 ps at clk_a, 509 ps at clk_b, 5 ns at clk_scan) and no
  pulse is shorter than half the clk_a period.
- The select must stay stable until clk_ack shows it, because a change while every gate is closed
  can decode to a third input on the way. The clock controller keeps to this.
- The synchronizer and enable flops are non-scan and reset asynchronously by rst_core_n to "clk_a
  enabled", so a mux never waits for a clock that is not running. clk_a must run while rst_core_n is
  asserted. A core reset can cut a pulse short at the mux outputs, while everything on them is in
  reset.
- The select value 2 (clk_scan) is honoured only while test_mode is 1, otherwise it counts as clk_a.
- clk_ack reports the input whose running flag is set (0 clk_a, 1 clk_b, 2 clk_scan) and 3 while
  no input runs. Its two bits change at different times, so a receiver trusts a code only after two
  equal samples. The mux cells are SLVT.
- The clk_fe and clk_dm domains have a test mux (``bsd_test_clock_mux``) that passes clk_scan while
  test_mode is 1.

Switch sequence
~~~~~~~~~~~~~~~

The clk_sel port is static between switches. The clock controller (``bsd_clock_ctrl``) runs on the
top's mux output and drives one select (mux_sel) to all nine muxes.

#. clk_sel passes a two-flop synchronizer, and a value counts once two samples in a row agree,
   because the two bits may be caught on different edges. A value other than 3 that differs from
   the current select starts a switch. Value 2 counts as 0 while test_mode is 0.
#. From then until hold is released, the buffer controllers issue no correlator read (switching),
   so a running pass pauses between two words. The controller waits until the results of every
   subband are quiet (results_idle): no pass can read, and 63 cycles have passed since the
   subband's last correlator word, so its last margin has reached the top. Writes, live reads,
   arms, cancel words and replay go on meanwhile, and they do not prolong this wait.
#. The controller raises hold, which stops live reads and cancel words, and waits until every
   subband is quiet (passes_idle): 12 cycles have also passed since its last live read or cancel
   word, the time from a live read to an arm at the top's register. It then loads the new select
   into mux_sel.
#. It waits until the nine clk_ack values, synchronized into the core clock, have equalled mux_sel
   in two consecutive samples. A change from 0 to 3 moves both ack bits and can be sampled half-way,
   so one matching sample is not enough.
#. Hold is released.

.. list-table:: Under hold
   :header-rows: 1
   :widths: 50 50

   * - stopped
     - continues
   * - ingress FIFO pops, live reads, cancel words, the start of a pass, correlator reads (from
       the request on)
     - buffer writes of samples already popped, replay reads and replay FIFO writes

mux_sel changes only in that one step. A clk_sel change before it returns the controller to its
steady state, and a new switch starts toward the new value (none if it names the current clock).
A change after the load is taken once the switch completes. Neither wait depends on the stream: no
correlator word is read from the cycle after the request on, and no live word under hold. The
results are quiet at most 64 cycles after the request and every subband at most 13 cycles after
hold rises, so the select is loaded at most 77 cycles after the request. Between clk_a and clk_b
the muxes then change over and the acks agree within about 10 cycles (7 in RTL simulation), so a
switch ends within about 90 core cycles of the request. We state 125 cycles, far inside the 3 us
that the integration notes allow. Out of clk_scan the waits count clk_scan cycles of 10 ns, so that
switch takes up to about 0.9 us. A fe reset does not lengthen a switch. Its cancel words go to the
lanes in every cycle outside hold, and none under hold, because the lanes' clocks may then be
changing over. A fe reset seen under hold owes one cancel, which is sent in the first cycle after
hold, ahead of any live or correlator word. The ingress FIFO absorbs the stream while pops stop. It
holds 17 beats (16 entries and the output register), 138 ns of stream.

A pass that runs or falls due during a switch pauses and goes on after it, with the lanes' state
kept, since the lanes take correlator words as they come. A hypothesis copies the lanes' pending
threshold and noise pair at its first correlator word (the first word of pass 0), and the live
word of any later allowed symbol start replaces the pending pair. The first word holds sample S,
which is written long before the arm, so it is read as soon as the hypothesis is scheduled, and
the rest of pass 0 waits until the word that holds sample S + 1,087 is written. A live word that
starts an allowed symbol waits in the live queue from any live read whose arm may still be on its
way (12 cycles, then the schedule) until that first word is read. The first word therefore takes
the pair of the symbol that armed, whether switches delay it or a TIMING beat places another
allowed start before S + 1,087. The queue holds the subband's later words meanwhile and, with two
of them waiting, the ingress pops stop, for at most the length of the switches that delay the
first word. The 2,300-cycle figure of Hypothesis timing holds for a hypothesis without a switch. A
switch adds its length.

The decision unit checks an arm against the subband's symbol start record, and the schedule copies
the start address from it a cycle later. Each written word carries the last symbol start among its
two samples through the live queue, and the record takes it when that word is read live. A word
that carries a start is read no earlier than 13 cycles after the previous live read, when that
read's arm has reached the top's register (7 cycles) and its schedule has taken the address. An
arm is therefore judged against, and its hypothesis started from, the start of the live word from
which the lanes armed, whatever the spacing of the beats or the backlog in the live queue.

Entering and leaving scan_shift go through the same sequence. test_mode may change only while
clk_sel does not name clk_scan, and clk_b or clk_scan may stop only after a switch away from it has
completed (see the integration notes).

The lanes' rst_n is released once after a core reset, in the first cycle in which all nine clk_ack
values agree with mux_sel and hold is low, so a lane is never released on one clock while the top
runs on another. A later switch does not assert it again.

Resets
------

rst_core_n, rst_fe_n and rst_dm_n are asynchronous and active low. Each domain has its own
synchronizer (``bsd_reset_sync``, asynchronous assertion and synchronous release) for its own reset,
and a foreign synchronizer (``bsd_reset_sync_foreign``, the same followed by two plain flops) for
each other reset that affects it. Only the fully synchronous output of a foreign synchronizer drives
running logic. The one exception is in_ready, which is also gated by the capture flop of the core
reset's synchronizer in the clk_fe domain, so it falls as soon as rst_core_n is asserted and rises
only after a clk_fe edge. The synchronizers are non-scan.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - domain
     - own reset
     - foreign resets
   * - core
     - rst_core_n
     - rst_fe_n, rst_dm_n
   * - fe
     - rst_fe_n
     - rst_core_n
   * - dm
     - rst_dm_n
     - rst_core_n

- The fe side of the ingress FIFO is reset by rst_fe_n or rst_core_n, and its core side by either
  too, so a reset of either side flushes both. in_ready is gated by the fe side's reset.
- The core side of the replay FIFO is reset by rst_core_n or rst_dm_n. Its dm side is cleared by
  rst_dm_n, output register included. A core reset seen in the dm domain flushes the read side but
  keeps a beat waiting in the output register, and closes an open packet with one abort end beat.
- The far side may clear its pointer only after the near side has left reset, and until then the
  synchronized pointer is stale. The read side of each FIFO therefore stays empty after a reset
  until it has seen the write side's reset go on and off again through a two-flop synchronizer.
  The dm side also waits until an open packet has been closed.
- No ASAP7 scan flop has an asynchronous reset, so the logic behind the synchronizers is reset
  synchronously.
- Each lane gets rst_core_n unsynchronized for its mux flops only, and rst_n for everything else.
  rst_n comes from a register on the core clock (see Switch sequence) through one copy per row,
  placed beside the row's two lanes. All four copies release in the same cycle.

What each reset alone does at the ports is stated in the interface specification. In short, a core
reset clears the configuration, a fe reset cancels detection and aborts a replay, and a dm reset ends
a replay without an end beat.

Crossings
---------

The two FIFOs follow the Gray-pointer practice of *Async FIFO Design with AI Assistance: An
Engineering Practice Guide* (section 4, Gray-Code Pointers, and section 5, Empty/Full Detection).
Pointers have one bit more than the address. Only registered Gray pointers cross, and the full and
empty flags come from the next pointer values. Reset of one side is part of the FIFO protocol
(section 6.2 of that guide), which is why each side is reset by both sides' resets.

.. list-table::
   :header-rows: 1
   :widths: 34 16 24 26

   * - signal
     - to
     - scheme
     - bound
   * - ingress write pointer (Gray, 5 bits)
     - core
     - two-flop synchronizer
     - 800 ps maximum delay, 120 ps bit-to-bit skew
   * - ingress read pointer (Gray, 5 bits)
     - clk_fe
     - two-flop synchronizer
     - as above
   * - replay write and read pointers (Gray, 7 bits)
     - clk_dm, core
     - two-flop synchronizer
     - as above
   * - FIFO words and beat tags
     - reading side
     - qualified by the synchronized pointer
     - 800 ps maximum delay
   * - clk_sel, clk_ack, mux requests, resets
     - their domains
     - synchronizer
     - 800 ps maximum delay

Crossings are bounded with set_max_delay that ignores clock latency, and are not checked for hold.
No clock groups are declared between the core clocks and clk_fe or clk_dm. clk_a and clk_b are
exclusive behind the muxes, and each mode times only the selected one beyond the mux flops.

RTL freeze
----------

The RTL was frozen at commit ac9f757. Later RTL changes need a reason from a report, a review or a
failing test. Release 1.2's RTL (commit 85385d9) adds the replay lead-in and the mends of the
design review's F1 to F3, release 1.3's (commit 524a458) the mends of H1 and H2, release 1.4's
(commit 95e7f0a) the mends of J1 and J2, and release 1.5's (commit 69c8f27) the mend of K1. The outlines at freeze, which join the locked limits,
are:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - level
     - die (width x height)
     - basis
   * - lane
     - 51.84 x 129.6 um
     - 62% utilization at placement, 2.5:1, pins on the spine edge
   * - top
     - 228.528 x 570.24 um
     - four rows of two lanes around the SRAM spine, replay register files in the south band

Both levels reached SIGNOFF PASS on these outlines, on the layouts of bd6ef57, of release 1.0
(make_signoff_04), of release 1.2 (make_signoff_08) and of release 1.3 (make_signoff_09).

Floorplan
---------

Lane
~~~~

The lane outline is derived from its cell area. At an average of 0.155 um² per cell (about one
SDFHx1 scan flop, 0.365 um², in seven cells, the rest averaging 0.12 um²) 24,000 cells take about
3,720 um². At 62% utilization that is 6,000 um², and a 2.5:1 outline gives 49.0 x 122.5 um. Rows
are 0.27 um and taken in pairs, so the first cut is 49 x 122.04 um (452 rows). The floorplan script
sizes the outline from the synthesized area after the scan swap, so the final figure follows the
netlist.

- The lane routes on M1 to M5 only. Its supply pins are M5 straps (0.12 um wide at a 2.592 um pitch)
  that the top joins from M6.
- Every signal pin is on the east long edge on M4, which faces the spine. East lanes are placed
  mirrored (MY), so their pin edge faces the spine too.
- The lane has 285 signal pins (240 inputs, 45 outputs). At 0.288 um (six M4 tracks) they take
  82 um, and with 1 um between the five groups 86 um of the 122 um edge. The buffer-read group
  (rd_data, rd_kind, tags and pass markers, 140 pins, 40 um) is centred on the banks of its row, so
  the read data crosses the 8 um channel straight.

Top
~~~

The die first cut is 228 x 570 um. The spine runs north through the die centre, with four subband
rows of 130 um above a south band.

.. list-table:: Die width, west to east
   :header-rows: 1
   :widths: 60 20

   * - item
     - um
   * - edge margin
     - 3.10
   * - west lane
     - 49.00
   * - lane channel
     - 8.00
   * - bank A (MY, pins east)
     - 33.25
   * - mux channel
     - 8.00
   * - bank B (R0, pins west)
     - 33.25
   * - bank C (MY, pins east)
     - 33.25
   * - lane channel
     - 8.00
   * - east lane (MY)
     - 49.00
   * - edge margin
     - 3.15
   * - total
     - 228.00

.. list-table:: Die height, south to north
   :header-rows: 1
   :widths: 60 20

   * - item
     - um
   * - south band (5 um edge and 40 um of cells)
     - 45
   * - four subband rows, 0 to 3
     - 4 x 130
   * - north margin
     - 5
   * - total
     - 570

- A spine row stacks a 2 um halo, a bank (84 um), and the band for the replica SRAM (42 um) and the
  buffer controller, with 2 um to spare, which is 130 um. The lane (122.04 um) is centred in the
  row, so lanes of adjacent rows are 7.96 um apart.
- The macros have their pins on one edge, on M4. Banks A and B face each other across the 8 um mux
  channel, and bank C faces the east lane channel. B and C abut, since neither has pins on the shared
  edge. The west half of the 3:1 read mux (bits 127:0) sits in the A-B channel and the east half
  (bits 255:128) in the channel east of C. Each half takes the far bank's bits over the banks on M5
  and M6, which the macros leave free.
- Every channel, between lanes and between a lane and the spine, is 8 um or less.
- The band above the banks has 107.75 x 42 um, of which the replica SRAM takes 16.72 x 42. Row 1's
  band also holds the decision unit and the top's clock mux, at the spine centre, which is the die
  centre (114, 285).
- The south band holds the ingress FIFO and the configuration decoder at the west edge, the clock
  ports and the clock controller at the centre, and the replay FIFO (two regfiles, 28 um high) and
  port at the east edge.
- Ingress pins (133) are on the west edge of the south band and replay pins (147) on its east
  edge, both on M4 at 0.24 um from y = 2 um. clk_a and clk_b enter at the south centre on M7, and
  clk_fe, clk_dm, clk_scan, the resets, clk_sel, the static and the scan pins on the south edge on
  M5. clk_fe and rst_fe_n sit 60 um west of the centre and clk_dm and rst_dm_n 60 um east of it.
- As built, each stream column runs into the lowest lanes, which start at y = 30.24 um. The pin
  placer moved the last pins (in_data[113:127], rp_tdata[99:127]) off the lanes onto the free M4
  tracks below, 0.048 um apart and out of bit order. The floorplan script's own bound is the
  south band's top, not the lanes' edge, so it did not stop this. The layout is kept as it is,
  and the integration notes give the pin positions.
- The top routes signals on M2 to M7, over the lanes on M6 and M7 only. M8 and M9 carry power from
  bump feed points at about 50 um pitch, which sign-off takes as the power sources. Each rail has
  its bumps on a 50 um grid in rows that both rails share, VSS 25 um west of VDD, and each 16 um
  pad feeds the M9 straps of its rail that pass under it. The M8 and M9 straps are 1.4 um wide and
  alternate VDD and VSS every 2.5 um.

Clock tree
----------

clk_a and clk_b run from the south-centre pins up the spine centre as matched trunks on M7, at the
default width and double spacing, and branch along the rows to the lane muxes. The kit's M6 and M7
width table has no double width, and the router writes such a rule at the default width. The top's mux sits at the spine
centre, so its tree spans about 285 um each way. Sink arrivals are balanced, not mux inputs, and one
tree after each mux serves both functional modes.

.. list-table:: Insertion delay at SS, port to flop, both functional modes
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - path
     - trunk (ps)
     - mux (ps)
     - tree (ps)
     - with 5% late derate (ps)
   * - lane
     - 280
     - 35
     - 200
     - 541
   * - top
     - 170
     - 35
     - 300, padded at its input to the lane's 515
     - 541

The limit is 590 ps, so 49 ps remain. Skew is held to 80 ps within a lane and 100 ps on lane-to-top
paths in both functional modes, with hold met at FF.

Budgets
-------

Buffer read path
~~~~~~~~~~~~~~~~

Read data leaves the SRAM unregistered, passes the bank mux and the lane channel, and is captured by
the lane input register in the cycle after the read. The clock paths to the SRAM and to the lane
register share only the trunk. About 560 ps on each side is unshared and takes 5% each way, which is
56 ps.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - clk_a (ps)
     - clk_b (ps)
   * - SRAM clock to output (1.4 x 218 ps, estimate)
     - 305
     - 305
   * - 3:1 bank mux
     - 40
     - 40
   * - wire and buffers, 80 in the top and 40 in the lane
     - 120
     - 120
   * - 5% late derate on the data path
     - 23
     - 23
   * - unshared clock
     - 56
     - 56
   * - lane input register setup
     - 25
     - 25
   * - lane-to-top skew
     - 100
     - 100
   * - setup uncertainty
     - 27.13
     - 30.52
   * - total
     - 696
     - 700
   * - period
     - 904.224
     - 1,017.252
   * - left
     - 208
     - 318

The kinds, tags, pass markers and the replica word are timed to arrive with the read data.

Rewind loop
~~~~~~~~~~~

From a hypothesis's final sum to the rewind address at the buffer takes at most 8 core cycles, port
registers included. The loop crosses the lane boundary and has exactly one register per stage.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - stage
     - where
     - register
   * - 1
     - lane
     - final non-coherent sum
   * - 2
     - lane
     - margin (sum minus threshold times noise)
   * - 3
     - lane
     - output port register (hyp_*)
   * - 4
     - top
     - input register beside the lanes of the row
   * - 5
     - top
     - adder input register beside the decision unit
   * - 6
     - top
     - lane-pair sum (33 bits), with the rewind sample address of its offset (base plus offset)
   * - 7
     - top
     - subband peak, loaded with its rewind address, and the rewind load pulse after the last offset
   * - 8
     - top
     - buffer address register (the buffer controller's rewind register)

The rows are too far from the decision unit for the top input register and the adder in one cycle,
so stage 5 was added, and the rewind address is formed with the pair sum and kept with the peak to
stay at 8 stages. The base is the symbol start less the lead-in of release 1.1. It is registered
two cycles after the arm is accepted, about 1,000 samples ahead of the rewind load, so the lead-in
adds no stage and no cycle to the loop or to the hypothesis. The rewind load pulse comes exactly 4
cycles after the lane's hyp_last, and an assertion in ``bsd_top`` checks that on every hypothesis
that no fe reset cancels.

Every subband loads its own rewind address, and the declaration follows once all armed subbands have
finished.

Lane boundary
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - lane pins
     - budget at the pin, from the mean clock arrival
     - basis
   * - rd_*, rep_*
     - input delay 605 ps
     - SRAM, bank mux and 80 ps of wire with derate, unshared clock and skew (602 ps)
   * - cfg_*, rst_n
     - input delay 350 ps
     - top register, 120 ps of wire, clock and skew
   * - hyp_*, pwr_arm
     - output delay 310 ps
     - top input register, 120 ps of wire, setup, clock and skew

Static IR drop
~~~~~~~~~~~~~~

The limit is 2.5% per rail, 15.75 mV at 0.63 V. The drops of the two levels add along the path from
the bumps through M9 to M6 of the top into a lane's M5 straps and down to its M1 rails. The lane
grid is short (49 um wide with straps every 2.592 um), while the top carries all macro current and
passes the lanes' current, so we give the lane 0.7% (4.41 mV) and the top 1.8% (11.34 mV).

.. list-table:: Macro power used for IR drop
   :header-rows: 1
   :widths: 34 12 18 18

   * - macro
     - count
     - mW each
     - mW
   * - fakeram7_256x256
     - 12
     - 4.0
     - 48.0
   * - fakeram_256x64
     - 4
     - 1.2
     - 4.8
   * - fakeregfile_64x64
     - 2
     - 0.8
     - 1.6
   * - total
     - 18
     -
     - 54.4

The macros draw 86 mA at 0.63 V, and a spine row concentrates 13.2 mW in 108 x 126 um. Cell power
comes from the workload's activity once the netlists exist.

Threshold voltage
~~~~~~~~~~~~~~~~~

SLVT cells may be at most 32% of the cells of each lane and of the top. Synthesis and repair use RVT
and LVT cells. SLVT is kept for the clock mux cells, which need it for their 35 ps.

Test
----

Every flop except the synchronizers and the clock-mux flops is a scan flop (SDFHx1, whose QN output
makes the chains invert). Clock gates are ICGx1 behind a wrapper, with their test enable on scan_en.

- Each lane has two chains (scan_in[1:0], scan_out[1:0]).
- The top has eight chains. Chain i runs through a share of the top's flops, lane i's chain 0, lane
  i's chain 1, and the rest of its share.
- A lockup latch (DLLx1, transparent while its clock is low, clocked by the launching side) sits where
  a chain leaves the top's tree for a lane's and where it comes back, two per lane and 16 in all.
  Lane chain 0 joins chain 1 through top wiring only, since both are on the lane's tree.
- In scan_shift every core mux passes clk_scan and the clk_fe and clk_dm domains take it through
  their test muxes. The scan ports have 4 ns of input and output delay.

A lane holds about 3,400 flops (1,700 per chain) and the top about 4,500 (560 per share), so a chain
is about 4,000 flops long, 40 us of shift at 100 MHz. These counts are estimates until scan
insertion. The synchronizer and clock-mux flops are not covered by scan.

Verification plan
-----------------

The specification and the bit-accurate reference model (model/) come before the RTL. The
self-checking testbench is written from the specification by an engineer other than the RTL's
author.

Model checking
~~~~~~~~~~~~~~

Two Murphi models run by ``make model``: the clock switch and reset messages of the controller and
the muxes, and the buffer controller's pointer pipeline cycle by cycle. Both have run without error.
Their sizes, results, what their writer had to decide and what they leave out are in the protocol
model notes, which also list where the RTL departs from a model's rule.

Testbench runs
~~~~~~~~~~~~~~

The testbench (``tb/bsd_tb.sv``) runs with ``+test=NAME``. The design's bench is the first twelve
runs below. Sign-off runs the lead-in runs and the last seventeen as three further benches of the
same testbench, and ``make bench`` runs all 40. Each case is written by ``tests/gen_cases.py`` from the reference model into tests/cases/, where the
testbench reads the stream, the expected samples and the packet checks. The generator also checks
each case against what-if runs of the model, for example that a replica with its first half
replaced by its second would leave the subband out of use.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it drives and checks
   * - workload
     - func_a, all four subbands timed one symbol ahead of allowed symbol 2, bursts at offsets 4,
       37, 63 and 26 (two on an odd symbol start address). Each burst reaches one lane of its pair
       only (west in subbands 0 and 2, east in 1 and 3), with full-band replicas and a threshold
       that leaves subband 3 just above zero, so a lane that loses half of its correlation drops its
       subband. Block 6 of symbol 1 is 12 dB louder, so a noise level from any block but block 7
       would miss. Unused opcodes are ignored, all four are declared and replayed while the replay
       follows live samples, and bench_hypothesis_cycles must stay within 2,300
   * - func_b
     - clk_b from reset. Subband 0 is timed once and runs through six slot wraps. ALLOWED sets eight
       bits, so symbol 13 does not count and a burst there with a mapped page must not arm. The page
       for symbol 0 of the coming slot is written in the slot before, and a symbol 0 burst follows
       the sixth wrap. Subband 3 joins with its burst on the east lane only. A page for symbol 3 is
       written for parity 0 before the timing is valid and keeps that parity, so a burst at symbol 3
       of a parity-1 slot arms the lanes and must be ignored
   * - reset_core
     - a 3 ns core reset in mid-traffic in func_b with a replay beat waiting. The waiting beat held
       and taken unchanged, one abort end beat, and the configuration sent again from the first
       clk_fe edge after the fall, so a second burst is replayed only if no beat handshaked after
       the fall is lost. in_ready must not rise before the fifth clk_fe edge after the release. The reset falls in block 0 of an allowed
       symbol, and the first block start after it is an allowed symbol start with a mapped page,
       where no lane may arm
   * - reset_fe
     - a 3 ns fe reset during a replay of subbands 0 and 2 with a STOP already presented. The abort
       end beat, the STOP ignored, and a TIMING beat of subband 2 sent just before the reset
       invalidated (its later burst does not join). Subband 0 is timed again straight at allowed
       symbol 5, where a matching burst must not arm because the block before it was never counted,
       and is declared alone at symbol 6
   * - reset_dm
     - a 3 ns dm reset during a replay of subband 1. rp_tvalid low at once, no end beat, nothing of
       the packet after it, rp_tready high in the first clk_dm cycle after it, then a second burst
       replayed in full
   * - replica_window
     - subband 2, symbol 6, with four pages of other symbols written first. The current slot's page
       and, right after the boundary, the next slot's page, which stays pending while the hypothesis
       holds the first, so the burst is found. A third page while one is pending and a page outside
       the window are dropped and set the error flag. After a TIMING beat to the other parity a
       second burst is found with the pending page. Every wrong page would miss its burst
   * - overrun
     - all four subbands at exactly 30.72 M sample-times/s around the replays. Subband 2 at offset
       63 with rp_tready low until 20 us after the first beat: an unbroken prefix and an overrun end
       beat, and an error flag set while the FIFO is full only on later beats. Then all four
       subbands, two at offset 0, with rp_tready low for 12 us: no overrun. Both first beats within
       2,300 cycles of the last sample the hypothesis needs
   * - two_subbands
     - subbands 0, 1 and 3 arm at symbol 6, only 1 and 3 in use (offset 37 on an even symbol start,
       offset 20 on an odd one). Subband 0 steps from a silent block to a constant level on every
       antenna, against a replica with as many -1 as +1 signs in every segment, so all 64 of its
       margins are exactly 0 and a lane that adds anything to any offset puts it in use. Subband 3
       arms only with the lowered step ratio of its THRESHOLD beat. rp_tready random at 60%, and
       every beat's subband, order and tags
   * - threshold
     - a THRESHOLD beat during a hypothesis of subbands 0 and 1, used from the next hypothesis (the
       peak stays at offset 5 and subband 1 stays out), and an ALLOWED beat used from the next
       boundary. A third THRESHOLD beat and a block 7 with an exact noise level leave subband 1's
       peak pair margin at symbol 5 at exactly 1 (offset 13), so a lane that loses one unit of that
       sum leaves it out of use. A TIMING beat during that hypothesis moves subband 1 to a symbol
       that is not allowed, and the lanes must keep the threshold and noise level of symbol 5
   * - second_burst
     - a burst on subband 1 during the replay of subband 2, not armed. After the end beat subband 0
       arms at symbol 5 and subband 1 joins about 500 samples later, so subband 0's writer overwrites
       its rewind word before the replay opens and the replay is one overrun end beat alone. Exactly
       two packets
   * - one_lane
     - all four subbands at symbol 6 of a parity-1 slot, each burst on the other lane of its pair
       from the workload (east in subbands 0 and 2, west in 1 and 3), so that lane alone arms and
       carries the peak and both lanes run the hypothesis. Subband 0 starts with a full-scale sample
       at the symbol start (the block split), and subband 2's symbol 6 page is its eighth page
   * - clock_switch
     - with test_mode 1 the core visits clk_scan and returns to clk_a before any beat, then
       test_mode returns to 0. Subbands 0 and 1 burst at symbol 2. clk_b during the hypothesis, a
       return with clk_sel 2 and test_mode 0 (taken as clk_a) during the replay, a switch to clk_b
       held stopped for 1.5 us that fills the ingress FIFO, and back to clk_a. Every sample exactly
       once, in order. After the STOP both subbands burst at symbol 2 again, and block 7 of symbol 1
       is loud on antennas 0 and 1 of subband 0, so the pair latched at S leaves subband 0 out of
       use. A TIMING beat places a start of symbol 3, which is not allowed, at S + 139, followed by
       six beats with an unused opcode in the backlog of a switch to clk_b held stopped for 1 us.
       The generator checks that subband 0 would be in use if the west lane or both lanes took the
       pair of that start. Only subband 1 may be declared
   * - lead_one, lead_max, lead_wrap, lead_lapped, lead_change, lead_reset_core, lead_reset_fe,
       lead_ready_in, lead_ready_past, workload_lead, workload_lead_b
     - the replay lead-in: lead 1 and 127, across the buffer's wrap, a lead-in lapped before the
       replay opens, LEAD during a round and a replay, core and fe resets, rp_tready held low from
       the first beat at lead 127 inside and past its bound, and the workload in func_a and func_b
       with a lead. Each case file opens with what it drives
   * - reset_core_ingress
     - five core resets with the stream idle (3 ns pulses at three phases of clk_fe, 5 ns at two).
       From the first clk_fe edge after each fall the stream offers ALLOWED, LEAD, THRESHOLD and
       the replica pages, then TIMING and bursts at symbol 3 on all four subbands. Each beat
       changes the result, so every subband must be replayed with that round's lead
   * - clock_switch_staggered_two, clock_switch_staggered_four
     - two or four subbands timed 55 samples apart, bursts at symbol 3, clk_sel from 0 to 1 right
       after subband 0's sample S + 1,090 while passes run, and clk_a stopped for good 3 us later.
       The replay must arrive complete on clk_b. ``make bench`` also fails any switch that takes
       over 3 us
   * - reset_fe_passes_early, reset_fe_passes_late
     - eight rounds each, rst_fe_n pulsed for 3 to 5 ns at 1,800 to 1,815 core cycles after the
       last needed sample, inside the last pass, one core cycle apart. No assertion may fail, and
       after each cancel a second burst must be found and replayed on all four subbands
   * - imaginary_peak
     - subband 2 bursts at symbol 3 on antennas 2 and 3 only, its carrier a quarter turn from the
       replica's, so the peak at offset 32 (the first offset of pass 2) rests on the east lane's
       C_im sums alone. The generator checks that the peak would move to a neighbouring offset
       without them, and the replay must start at offset 32
   * - clock_switch_held_beats
     - all four subbands timed to symbol 0, each at exactly 30.72 M sample-times/s. Samples 300 to
       515 of every subband are held back by 864 clk_fe cycles and then sent at one beat a cycle, a
       word of each subband in turn, so some subband completes a word every second clk_fe cycle for
       3.5 us. 20 cycles into that run clk_sel moves from 0 to 1, and clk_a stops for good 3 us
       later. in_ready must stay 1 throughout, and bursts at symbol 3 on all four subbands must be
       replayed complete on clk_b
   * - clock_switch_first_word_four, clock_switch_first_word_two
     - subband 0 bursts at allowed symbol 5 over noise of +-80, and block 7 of that symbol is noise
       of +-30,000, so the pair of allowed symbol 6 would leave subband 0 out of use, which the
       generator checks. clk_sel moves from 0 to 1 just before sample S + 1,087, while held-back
       samples sent at one beat a clk_fe cycle bring S + 1,096, the start of symbol 6, soon after
       it. The first run holds back S + 1,080 to S + 1,119 of all four subbands. The second holds
       back only subband 0's S + 1,084 to S + 1,099 while subband 1, which also bursts, runs its
       passes. Subband 0, and subband 1 in the second run, must be replayed as without the switch
   * - clock_switch_reset_fe
     - all four subbands timed to symbol 0 stream noise at exactly 30.72 M sample-times/s each
       until rst_fe_n is asserted alone at about 8.2 us for 4.46 us. 0.24 us after the fall
       clk_sel moves from 0 to 1, and clk_a stops for good 3 us later, before the release. The
       switch must complete within 3 us of the clk_sel change (``make bench`` times it), a TIMING
       beat offered from just before the release must be taken in the first cycle that in_ready
       allows, and in_ready must stay 1 from then on. Bursts at symbol 3 on all four subbands
       must then be replayed complete on clk_b
   * - timing_realigned_start
     - subbands 0 and 1 burst at allowed symbol 2 over uniform noise of +-80, and their samples
       S + 822 to S + 951 are uniform noise of +-32,000. A TIMING beat on subband 0 alone places
       an allowed start of symbol 3 at S + 952, after the arm and before S + 1,087, and the
       generator checks that the threshold and noise pair of that start would leave subband 0 out
       of use. Both hypotheses must keep the pair latched at S, so both subbands must be in use
       and replayed from their peaks
   * - live_reads_after_hold
     - only subbands 0 and 1 stream, each at exactly 30.72 M sample-times/s. Both burst at allowed
       symbol 2, and block 7 of symbol 1 is uniform noise of +-3,000, so the pair latched at S
       leaves both out of use. A TIMING beat right after sample S + 137 of each places an allowed
       start of symbol 3 at the next word, and the generator checks that the pair of that start
       (sample S + 137 alone) would put both in use. clk_sel moves from 0 to 1 just before
       S + 133 while clk_b is held stopped for 1 us, so the ingress FIFO fills and the backlog is
       popped at one beat a cycle, and the live word of the new start is queued a few cycles
       after the word that arms. The round for symbol 2 must close with nothing, and bursts at
       symbol 5 must then be declared and replayed
   * - arm_record_func_b
     - func_b, ALLOWED symbols 6 and 7 with the reset THRESHOLD and lead 0. After 200 untimed
       samples every subband is timed to symbol 5 and streams uniform noise of +-80, a sample of
       each subband every 8 clk_fe cycles. Subbands 0 and 1 burst with
       amplitude 3,000 for the whole of allowed symbol 6 (S at address 1,296). Subband 0's samples
       S + 122 to S + 146 are held back and sent one clk_fe cycle apart, and a TIMING beat right
       after S + 137 (half 1 of its word, the first sample of block 1) places an allowed start of
       symbol 7 at S + 138. S + 137, the TIMING beat and S + 138 come at consecutive clk_fe
       edges, so the new start reaches the buffer a few core cycles after the live read from
       which subband 0 arms. The generator checks this timing and that no held sample comes
       before its evenly spaced cycle. Subband 0 must join subband 1's round for symbol 6 at its
       own S, both must be replayed from their peaks, and every first beat must come within
       2,300 core cycles. The run fails on the RTL of commit 95e7f0a with ``MISMATCH packet 0:
       subbands in use 0010, expected 0011``
   * - arm_record_func_a
     - as arm_record_func_b in func_a with symbols 7 and 8, and the held samples two clk_fe
       cycles apart (S + 137, the TIMING beat and S + 138 still at consecutive edges). The run
       fails on the RTL of commit 95e7f0a with ``MISMATCH packet 0: first beat 7158 core cycles
       after the last needed sample, the limit is 2300``
   * - arm_record_no_round
     - as arm_record_func_b with symbols 2 and 3 and subband 1 carrying noise alone, so subband
       0's arm opens the round and only subband 0 is replayed. The run fails on the RTL of commit
       95e7f0a with ``MISMATCH packet 0: first beat 6617 core cycles after the last needed
       sample, the limit is 2300``
   * - arm_record_unallowed
     - as arm_record_func_b in func_a with ALLOWED symbol 6 alone, so the start of symbol 7 at
       S + 138 is not allowed. Right after S + 130 clk_sel moves from 0 to 1 while clk_b is held
       stopped for 1 us, so the ingress FIFO fills and the backlog brings the live word of
       S + 138 a few core cycles after the arming word. The generator checks that the switch
       comes between S + 130 and S + 137 and that its backlog up to S + 139 fits the ingress
       FIFO. Subband 0 must join the round for symbol 6 at its own S, and both subbands must be
       replayed from their peaks within the hypothesis limit. The run fails on the RTL of commit
       95e7f0a with ``MISMATCH packet 0: subbands in use 0010, expected 0011``
   * - clock_switch_unallowed_pair
     - func_a, ALLOWED symbol 2 alone. Subbands 0 and 1 burst at symbol 2, subband 1 timed five
       samples after subband 0, over uniform noise of +-80, and block 7 of symbol 1 is loud on
       antennas 0 and 1 of subband 0, so the pair latched at S leaves subband 0 out of use. A
       TIMING beat places a start of symbol 3, which is not allowed, at S + 139, and clk_sel moves
       from 0 to 1 right after S + 138. The switch request falls between subband 1's first
       correlator word and subband 0's schedule, so subband 0's first correlator word waits for
       the switch while the live word of the new start is read. The generator checks the order
       and clk_fe spacing of both arming samples, the clk_sel change and the TIMING beat, and
       that subband 0 would be in use if the west lane or both lanes took the pair of that start.
       Only subband 1 may be declared. The run passes on the RTL of commit 95e7f0a

All 40 runs pass on the RTL of commit 69c8f27 in ``make bench``, and all but the four
arm_record runs pass on that of commit 95e7f0a. clock_switch_reset_fe,
timing_realigned_start and live_reads_after_hold fail on release 1.3's RTL (commit 524a458), where
the other 32 runs up to live_reads_after_hold pass, clock_switch with its second phase included,
and clock_switch_held_beats and the two clock_switch_first_word runs fail on release 1.2's RTL
(commit 85385d9). In
make_signoff_13 the twelve runs of the design's bench passed sign-off's bench check at both
levels (42 s of simulation together at the top and 47 s at the lane, over the 40 s that the
command advises for its repeated runs). Its coverage and mutant checks ran all 40 runs at the
top and the twelve with clock_switch_unallowed_pair at the lane, and they passed there too. The workload's figure is given in
Hypothesis timing. Sign-off measured the coverage of both levels over all its runs:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - lines
     - branches
   * - lane
     - 99.2% (352 of 355)
     - 97.0% (164 of 169)
   * - top
     - 99.3% (1,278 of 1,287)
     - 98.6% (544 of 552)

Assertions in the RTL check the rewind loop on every hypothesis (``rewind_in_time``,
``rewind_from_last``), the lane pair's alignment (``lanes_aligned``), the live queue bound, the
spacing of samples of one subband, the replay engine's word hand-over and that no sample beat waits
for the replay FIFO, and in the lane the arm latency, the result order and latency, and the pass
length. ``make bench`` builds with them on, and sign-off's bench build stops on them too (it stopped
on the lanes' ``a_replica_kind`` before the fe reset mend).

Mutants
~~~~~~~

Sign-off draws the mutants of each level from that level's RTL and runs them in the top testbench.
The lane's are drawn in ``bsd_lane`` and its units, and because every lane instance shares the
module, a lane mutant is present in all eight lanes of a run. The bars are 26 of 30 mutants (85%)
and 14 of 20 in control logic (70%). The figures of both levels are make_signoff_13's, on the RTL
of commit 69c8f27. The lane's draw runs clock_switch_unallowed_pair as a further bench besides the
design's, and the top's the lead-in runs and the later runs as three further benches.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - all
     - control
   * - lane
     - 29 of 30
     - 17 of 20
   * - top
     - 26 of 30
     - 17 of 20 (14 by the design's own bench alone)

Four lane survivors change nothing that the interface specification lets the ports show:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - survivor
     - why no run can see it
   * - clock input of the clk_b gate inverted (``bsd_clock_gate``)
     - on clk_b every lane then runs on the falling edge. Its inputs come from top registers and
       SRAM outputs that hold for the whole period, and its outputs go to top registers, so it
       computes the same values and the top takes them one cycle earlier. A hypothesis is then one
       cycle shorter on clk_b, and its time is specified only as a bound
   * - before-noise taken at every counted block, not only at symbol starts
     - the value reaches only the pending pair of an allowed symbol start, and there it is the
       same block 7 unless that block was not counted. A block is uncounted only after a cancel or
       a reset, and both set the before-noise to 0 first
   * - margin valid set by a reset or a cancel
     - hyp_valid then shows for one cycle after the reset or cancel ends. The decision unit takes
       margins only while the subband's hypothesis waits, and the same reset has just returned it
       to idle with slot timing invalid, so no hypothesis can wait yet
   * - final-last flag not cleared by the lane reset
     - hyp_last can then show for one cycle after the reset without hyp_valid, and the decision
       unit reads hyp_last only together with hyp_valid

Five survivors of the top's draw (make_signoff_13) change nothing that this specification or the interface
specification lets the ports show:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - survivor
     - why no run can see it
   * - before-noise taken from an uncounted block (lane 0)
     - the value reaches only the pending pair of a symbol that follows an incomplete block. No lane
       arms there, both lanes see the same tags, and the next allowed symbol start replaces it
       before a hypothesis copies it
   * - ingress FIFO ``fe_reset_seen`` kept set while the FIFO runs
     - the flag is cleared in the first cycle of every read-side reset and set again while that
       reset lasts, because the write side's reset is seen for longer than one cycle, so the read
       side waits exactly as before
   * - timing-valid tag stuck at 1 (lane 7)
     - timing becomes invalid only through a core or fe reset, which already clear the detector's
       block state, and an untimed word carries no block start, so nothing it adds is counted
   * - result stream switched on by reset or cancel (lane 1)
     - the decision unit takes margins only while the subband's hypothesis runs, and a reset or
       cancel ends that hypothesis
   * - arm count's term in the pair wait stuck at 0 (buffer 1)
     - a word that starts an allowed symbol also carries a symbol start, and the wait of every
       word that carries a start already holds it while the arm count runs. The term changes no
       live read

The arm count's non-zero condition inverted in buffer 0 makes the count run 12, 0, 15, 0 after a
live read. A switch can then load its select before that word's arm has reached the top's register
(7 cycles), which RTL simulation cannot show because all nine muxes change in the same instant. The
count also holds back the live word of a symbol start until the schedule, and there the
live_reads_after_hold run sees it: in make_signoff_13 that run fails with this mutant, since the
live word of the new start is then read before the first correlator word and a round with its
pair is declared.

The other two survivors of the top's draw (make_signoff_13) are not caught by any run, and no
reason has been shown why they would be invisible: bit 19 of a west margin stuck at 1 in the pair
sum, and one energy bit of lane 6's power-step detector. The rewind lap check of subband 0, a
survivor before, is caught by the second_burst run.

The pass setup condition of subband 0 inverted for its pass index (the pass index register loads
the next index in every cycle except a pass setup) is caught by clock_switch's second phase in
make_signoff_13. In a copy of the RTL of commit 69c8f27 with that mutant, clock_switch fails
with ``replay of packet 1 did not reach 0 1774 0 0 samples in 50 us``, since no beat of the second
phase's replay arrives, while the first phase alone (clock_switch_netlist) passes. clock_switch_unallowed_pair also fails with it (``subbands in use 0011, expected 0010``).

A live word that carries a symbol start waits 13 cycles after the previous live read, so that the
symbol start record does not move before that read's arm has been judged and scheduled. For an
allowed start the pair wait holds the word longer, so only a start that is not allowed shows this
wait, and arm_record_unallowed gives that. In a copy of the RTL of commit 69c8f27 without the term
``(arm_count != 4'd0) & live_start`` in the live word's condition, the run fails with
``MISMATCH packet 0: subbands in use 0010, expected 0011``, and the other three arm_record runs
pass.

The correlator word condition of lane 5's even imaginary negate register, inverted, survived
make_signoff_08. The imaginary_peak run, added after it, catches it in sign-off's mutant check
(top_mutants_97 and make_signoff_09), where the replay of subband 2 starts at offset 33. The register
then loads only in cycles without a correlator word, so within a run of back-to-back words the
imaginary signs of offsets 0, 16, 32 and 48 stay those of the run's first word. Of the earlier runs
only lead_max and lead_wrap put a subband 2 peak on one of those offsets (offset 0), and there the
west lane's sum and the east lane's C_re terms keep it at offset 0 even without the east lane's
C_im terms.

``rd_tag_allowed_q`` of the lane's input register stuck at 1 makes the lane latch the pending
pair at every symbol start in the live words, allowed or not, and arm for each, which the decision
unit ignores for symbols that are not allowed. Only a start that is not allowed and is read live
between the schedule and the first correlator word can show it. Without a switch the first word is
read right after the schedule, and the live word of any start waits 13 cycles after the arming
live read, so a switch must hold the first word back:

- A switch request stops correlator reads at once, while live reads go on until hold.
- Hold rises no earlier than 63 cycles after the last correlator word of any subband.
- In clock_switch_unallowed_pair the request reaches the buffer controllers 4 cycles after
  subband 0's arming live read, between subband 1's first correlator word (3 cycles before that
  read) and subband 0's schedule (8 cycles after it).
- The live word of the start of symbol 3 is then read 18 cycles after the arming read, hold rises
  at 62 and subband 0's first correlator word is read at 80.

With the mutant the run fails with ``MISMATCH packet 0: subbands in use 0011, expected 0010``, and
without it the run passes. In make_signoff_13 the lane's draw counts the mutant caught by this
run. On the RTL of commit 95e7f0a clock_switch_unallowed_pair passes, and with the mutant it fails
with the same line.

The window is narrow. Moving the clk_sel change by one beat of subband 0 either way (two clk_fe
cycles), or timing subband 1 four, seven or eight samples after subband 0 instead of five or
six, leaves the mutant passing. A change of the arm latency, the switch's waits or the pass setup
can therefore leave the run passing without testing the lanes' pair.

In clock_switch's second phase the start of symbol 3 lies in the word after the arming word. On
the RTL of commit 69c8f27 that word is read live 13 to 14 cycles after the arming live read, after
the first correlator word (10 to 11 cycles). With four, five or six spacers the phase passes, its
hypothesis starts at S (sample address 1,144), and it passes with the lane mutant too, so the
phase tests the symbol start record and not the lanes' pair. Seven spacers put 17 beats between
the switch and S + 139, more than the ingress FIFO holds, and the generator refuses that case.
Written without that check, it passes in the same way.

Own scripts
~~~~~~~~~~~

Our own checks cover what the sign-off command does not measure. Their method and figures are in the
notes *Hearthstone-BSD own checks*, *Hearthstone-BSD own timing and Vt checks* and *Clock switch
netlist simulation*. Each check has a target that runs it on a damaged input, where it must fail.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - check
     - make target
     - state
   * - floorplan and scan rules
     - ``check-floorplan-lane``, ``check-floorplan-top`` (CI), ``check-floorplan-routed``
     - passes on the placed lane and top and on the routed top. Seen to fail with
       ``own-checks-fail``
   * - four-state reset
     - ``reset-check``, ``reset-check-stitched`` (CI), ``reset-check-routed``
     - passes on the RTL, the synthesized, the stitched placed and the routed netlists with
       clk_sel 0 and 2. Seen to fail with ``reset-check-fail``
   * - scan shift through every chain
     - ``scan-shift`` (CI), ``scan-shift-routed``
     - passes on all eight chains of the placed and the routed netlists. Seen to fail with
       ``scan-shift-fail``
   * - insertion delay and skew
     - ``check-clock-targets``
     - passes on the routed lane and the flat routed design
   * - Gray pointer buses
     - ``check-gray-skew`` (CI on the placed top)
     - passes on the placed top with estimated wires and on the routed top
   * - Vt mix
     - ``check-vt-mix`` (CI on the placed layouts)
     - passes on the placed and the routed lane and top
   * - flat timing
     - ``flat-timing``
     - passes in every mode at SS and FF on the routed layouts
   * - clock-switch netlist simulation
     - ``clock-switch``, ``clock-switch-routed``
     - passes on the synthesized and routed netlists outside core resets, with no sample lost or
       duplicated. A core reset can cut a low phase short, which the Clock muxes section allows.
       Seen to fail with ``clock-switch-fail``

``make signoff`` runs every check above on the routed layouts (make_signoff_13, where each
passed), and CI runs those marked so on the placed layouts, whose figures are estimates. The
damaged-input runs of the clock targets, Gray buses, Vt mix and flat timing are
``own-timing-checks-fail``.
