Hearthstone-BSD interface
=========================

This is what is seen at the ports of ``bsd_top`` and ``bsd_lane``, and the exact arithmetic of the
detector and correlator. The testbench and the reference model are written from it. All cycle counts
are core cycles unless a clock is named. Numbers are decimal unless written in hexadecimal (0x).

This is release 1.5. Release 1.1 added a replay lead-in, set by the LEAD configuration packet
(opcode 6, which release 1.0 ignored). Release 1.2 changed in_ready at a core reset and the clock
switch, release 1.3 bounds the switch, release 1.4 keeps a switch within its bound during a fe
reset and reads a hypothesis's first correlator word at its schedule (sections Power-step detector,
Rounds and declaration and Clock switch), and release 1.5 judges each arm against the symbol start
of the live word from which the lanes armed (Rounds and declaration, Buffer port arbitration). With lead 0, the value after a core reset, the ports
otherwise behave beat for beat as in release 1.0.

Ports of bsd_top
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk_a
     - in
     - 1
     -
     - core clock, 1,105.92 MHz
   * - clk_b
     - in
     - 1
     -
     - core clock, 983.04 MHz, exclusive with clk_a
   * - clk_fe
     - in
     - 1
     -
     - channelizer clock, 245.76 MHz
   * - clk_dm
     - in
     - 1
     -
     - demodulator clock, 737.28 MHz
   * - clk_scan
     - in
     - 1
     -
     - tester clock, 100 MHz
   * - clk_sel
     - in
     - 2
     - static
     - core clock select: 0 clk_a, 1 clk_b, 2 clk_scan (only with test_mode 1, else clk_a), 3 keep
       the current clock
   * - test_mode
     - in
     - 1
     - static
     - 1 in test, lets the muxes pass clk_scan
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - rst_fe_n
     - in
     - 1
     - async
     - channelizer-side reset, active low
   * - rst_dm_n
     - in
     - 1
     - async
     - demodulator-side reset, active low
   * - in_valid
     - in
     - 1
     - clk_fe
     - a beat is offered
   * - in_ready
     - out
     - 1
     - clk_fe
     - the beat is accepted when in_valid and in_ready are both 1
   * - in_data
     - in
     - 128
     - clk_fe
     - sample-time or configuration packet
   * - in_subband
     - in
     - 2
     - clk_fe
     - subband of the beat
   * - in_config
     - in
     - 1
     - clk_fe
     - 1 for a configuration beat, 0 for a sample beat
   * - rp_tvalid
     - out
     - 1
     - clk_dm
     - AXI4-Stream valid
   * - rp_tready
     - in
     - 1
     - clk_dm
     - AXI4-Stream ready
   * - rp_tdata
     - out
     - 128
     - clk_dm
     - replayed sample-time, zero in the end beat
   * - rp_tuser
     - out
     - 16
     - clk_dm
     - beat tag (see Replay port)
   * - rp_tlast
     - out
     - 1
     - clk_dm
     - end beat of a replay
   * - scan_en
     - in
     - 1
     - clk_scan
     - scan shift enable
   * - scan_in
     - in
     - 8
     - clk_scan
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - clk_scan
     - scan chain outputs (0 in the RTL, connected by scan insertion)

Ingress stream
--------------

A beat transfers on a rising edge of clk_fe at which in_valid and in_ready are both 1. A sample beat
(in_config 0) carries one sample-time of subband in_subband. Samples are 16-bit two's complement.
Beats may come in any clk_fe cycle. The figures of Hypothesis timing and Demodulator acceptance
assume each subband's samples evenly spaced at 30.72 M sample-times/s.

.. list-table:: Sample-time, 128 bits
   :header-rows: 1
   :widths: 30 70

   * - bits
     - content
   * - [32a+15 : 32a]
     - I of antenna a (a = 0 to 3)
   * - [32a+31 : 32a+16]
     - Q of antenna a

A configuration beat (in_config 1) carries an opcode in in_data[127:124]. Unlisted opcodes and
unlisted bits are ignored.

.. list-table:: Configuration packets
   :header-rows: 1
   :widths: 8 12 40 40

   * - op
     - name
     - fields
     - effect
   * - 1
     - TIMING
     - symbol [3:0] (0 to 13), parity [4], subband from in_subband
     - the next sample beat of that subband is sample 0 (the first cyclic-prefix sample) of that
       symbol in a slot of that parity. The subband's slot timing becomes valid. A TIMING beat may
       realign the timing at any time. A symbol above 13 makes the beat ignored
   * - 2
     - ALLOWED
     - mask [13:0], bit k for symbol k
     - allowed start symbols. Only the seven lowest set bits count. Applies from the next symbol
       boundary of each subband
   * - 3
     - THRESHOLD
     - T [15:0] (unsigned, 8 fraction bits), R [23:16] (unsigned, 4 fraction bits)
     - threshold factor and step ratio for all lanes, taken at each allowed symbol start and used
       from the next hypothesis
   * - 4
     - REPLICA
     - data [63:0] (32 two-bit samples), word [68:64] (0 to 31), symbol [75:72], parity [80],
       subband from in_subband
     - one word of a replica page write (see Replica pages). A symbol above 13 drops the word and
       sets the configuration-error flag
   * - 5
     - STOP
     - none
     - ends an open replay. Ignored when no replay is open. No sample beat that follows the STOP on
       the stream is replayed
   * - 6
     - LEAD (release 1.1)
     - lead [6:0] (0 to 127 sample-times), for all subbands
     - replay lead-in. A replay then starts up to lead sample-times ahead of the peak (see Replay
       lead-in). Each round uses the value in force when its first arm is accepted

Slot timing
~~~~~~~~~~~

A slot has 14 symbols and 15,360 samples. Symbol 0 has 1,112 samples (88 of cyclic prefix and
1,024), symbols 1 to 13 have 1,096 (72 and 1,024). The parity toggles every slot. Eighth-symbol
block b (0 to 7) of a symbol of L samples covers samples b*L/8 to (b+1)*L/8 - 1 of the symbol, so
blocks are 139 samples in symbol 0 and 137 in the others. The slot timer counts the sample beats of
each subband from its last TIMING beat.

Configuration state
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - state
     - value after core reset
     - cleared or changed by
   * - allowed mask
     - 0 (nothing allowed)
     - ALLOWED, core reset
   * - T, R
     - 0x0200 (2.0), 0x40 (4.0)
     - THRESHOLD, core reset
   * - slot timing per subband
     - invalid
     - TIMING makes it valid, core and fe resets make it invalid
   * - replica pages per subband
     - all free
     - REPLICA, core reset (a fe reset frees a filling page only)
   * - configuration-error flag
     - 0
     - set by a dropped REPLICA word, cleared by core reset only
   * - lead (release 1.1)
     - 0 (no lead-in, as release 1.0)
     - LEAD, core reset. fe and dm resets leave it

LEAD is static configuration. The host writes it only while the ALLOWED mask has been 0 for at
least one symbol and no replay is open, because rp_tuser does not carry the lead and the
demodulator must know the lead of every replay. Outside this rule the behaviour is still defined.
A round takes the lead once, in the core cycle in which the arm that opens the round is accepted,
and a LEAD beat decoded in that same cycle already counts. Every subband of the round uses that
value, also one that joins the round later. A LEAD beat decoded while a round is open (so also
during any hypothesis, since every hypothesis belongs to a round) or while a replay is open is used
from the next round.

IQ buffer
---------

Each subband has a circular buffer of 768 words, 1,536 sample-times. Sample address a (0 to 1,535)
lies in word a / 2 (rounded down) at half a mod 2, and word w lies in bank w / 256 (A, B, C) at row
w mod 256. The write pointer is {lap, word} and its lap bit toggles when the word wraps from 767 to
0. Sample-times are written in arrival order, two to a word. The first of a pair is half 0.

.. list-table:: Buffer word, 256 bits
   :header-rows: 1
   :widths: 20 50 30

   * - bits
     - content
     - lane
   * - [63:0]
     - antennas 0 and 1 of the first sample-time (its bits [63:0])
     - west, rd_data[63:0]
   * - [127:64]
     - antennas 0 and 1 of the second sample-time
     - west, rd_data[127:64]
   * - [191:128]
     - antennas 2 and 3 of the first sample-time (its bits [127:64])
     - east, rd_data[63:0]
   * - [255:192]
     - antennas 2 and 3 of the second sample-time
     - east, rd_data[127:64]

Inside a lane, rd_data[64t + 32k + 31 : 64t + 32k] is sample-time t (0 first, 1 second) of local
antenna k, as {Q, I}. Local antennas 0 and 1 are antennas 0 and 1 in the west lane and 2 and 3 in
the east lane.

Detection
---------

Power-step detector
~~~~~~~~~~~~~~~~~~~

Each lane works on the live words of its subband that carry valid slot timing. A live word without
valid timing, a cancel and a reset clear the block state, and samples before the next block start
are not counted. A block is complete when the next block start arrives. A block start at half 0 of
a word whose half 1 starts a symbol (a TIMING beat between them) is not counted, so its sample
belongs to the block before, or is not counted if that block was not.

For each block, with the arithmetic shift >>> and exact integers::

    E_k = sum over the block's samples of (I_k >>> 4)^2 + (Q_k >>> 4)^2      local antenna k = 0, 1
    N   = sum over the block's samples and both local antennas of |I| + |Q|  (|-32768| = 32768)

E_k fits 32 bits unsigned and N 26 bits.

- At every symbol start, allowed or not, the block just completed (block 7 of the previous symbol)
  is kept as E_before_k and N_before.
- At every allowed symbol start the lane latches the pending pair {T, N_before} and the ratio R from
  the current THRESHOLD values.
- When block 0 of an allowed symbol completes, the lane arms (a one-cycle pwr_arm) if, for either
  local antenna, ``16 * E_after_k > R * E_before_k``, with E_after_k the energy of block 0. There is
  no arm when the block before was not complete. The arm leaves the lane within 8 cycles of the live
  word in which block 1 starts.
- The first correlator word of pass 0 copies the pending pair into the active pair, which the whole
  hypothesis uses. That word is read in the cycles after the schedule (see Rounds and declaration),
  and the buffer controller reads no live word of an allowed symbol start from a live read whose
  arm may still reach the top until that first word has been read, however long a clock switch
  delays it. So the pair copied is always that of the symbol that armed.

Both lanes of a subband see the same words and tags, so both always hold a pending pair, and either
lane's arm starts the hypothesis in both.

Correlator
~~~~~~~~~~

A hypothesis for symbol k at symbol start sample S runs NUM_PASSES = ceil(64 / NUM_OFFSETS) passes.
Pass p starts at sample P = S + p * NUM_OFFSETS and reads words P / 2 to
(P + NUM_OFFSETS + 1022) / 2 (rounded down). When P is odd the stream starts at half 1 of the first
word. The replica r[n], n = 0 to 1,023, is the page mapped to symbol k. Bit 2i of replica word m
gives the sign of the real part of r[32m + i] and bit 2i+1 the sign of its imaginary part (0 is +1,
1 is -1). Replica word m reaches the lanes with pass word 16m.

Here yI_k[a] and yQ_k[a] are the I and Q of local antenna k at sample address a, counted in stream
order across the wrap of the buffer. For offset o = p * NUM_OFFSETS + o_local (o_local from 0 to
NUM_OFFSETS - 1, and only o below 64 counts), local antenna k and segment g (0 to 15)::

    C_re = sum over n = 64g .. 64g+63 of  yI_k[P + o_local + n] * rI[n] + yQ_k[P + o_local + n] * rQ[n]
    C_im = sum over n = 64g .. 64g+63 of  yQ_k[P + o_local + n] * rI[n] - yI_k[P + o_local + n] * rQ[n]
    S_o  = sum over g = 0 .. 15 and k = 0, 1 of |C_re| + |C_im|
    M_o  = S_o - ((T * N) >> 8)

T and N are the active pair. C_re and C_im lie in -2^22 to 2^22. Only their magnitudes are used, so
a 23-bit signed sum is exact (the single value 2^22 wraps to -2^22, which has the same magnitude).
S_o is at most 2^28 (29 bits unsigned). M_o is the low 32 bits of the exact difference, taken as
signed. It is exact while (T * N) >> 8 stays below 2^31 - 2^28, which holds at full-scale noise
(N up to 18,219,008) for T up to 0x6700 (103.0). Larger thresholds are not supported.

Each lane streams its margins one per cycle in offset order, pass by pass, with hyp_last on offset 63.
A margin leaves the lane port register exactly 2 cycles after its final non-coherent sum is
registered. A pass accepts the next pass's words while its own results stream out.

Rounds and declaration
~~~~~~~~~~~~~~~~~~~~~~

- An arm is for the last symbol start in or before the live word from which the lanes armed, and
  symbol k, its S and its slot are those of that start. The buffer controller records a start when
  it reads the live word that carries it, and it reads no such word while an arm from an earlier
  live read may still reach the top, so a start in a later word never changes an arm, however
  closely the beats follow each other.
- An arm for symbol k of a subband is accepted when the slot timing was valid at the start of symbol
  k, symbol k is allowed, the page mapped to symbol k carries the parity of the slot in which that
  symbol start lies, no replay is open, and the subband is not already in the round. Otherwise it is
  ignored. Either lane's arm counts for the subband.
- A page taken over while slot timing was invalid keeps the parity it was written with. It serves
  only slots of that parity, and in slots of the other parity arms for its symbol are ignored until
  a page of that parity takes over.
- The first accepted arm opens a round for symbol k. Accepted arms for symbol k of other subbands
  join it until it closes. Arms for other symbols are ignored while a round is open. The round
  closes in the first cycle in which no subband of it still waits for its rewind load and no arm
  joins.
- A subband's hypothesis is scheduled in the cycle after its arm is accepted. The first word of
  pass 0 (word S / 2) is read then, and the other words once the write pointer has passed
  S + 1,087 (samples S to S + 1,087 are in the buffer).
- Per subband, the pair sum ``A_o = M_west_o + M_east_o`` is 33 bits signed. The peak is the largest
  A_o, the lowest offset on ties. Within 8 cycles of the lanes' final sum the subband loads its
  rewind address S + o_peak - m (word address and half bit), where m is the subband's lead-in of
  release 1.1 (see Replay lead-in), 0 at lead 0.
- When every subband of the round has finished, the subbands with a peak above 0 are in use. If none
  is, the round closes without a declaration. Otherwise symbol k and the in-use mask are declared and
  the replay opens.
- From the declaration until the replay's end beat is written into the replay FIFO, every arm is
  ignored on every subband (see Where requests meet).
- A TIMING beat during an open round changes the tags of later live words only. A running or armed
  hypothesis keeps its S and the pair latched at S, wherever the new tags put the next allowed
  symbol start.

Replica pages
-------------

Each subband's replica SRAM holds eight pages of 32 words (page q is words 32q to 32q + 31). A page
is FREE, FILLING (symbol, parity), PENDING (symbol, parity) or MAPPED (symbol). At most one page of a
subband is FILLING or PENDING at a time, and at most one is mapped to each symbol.

- Word 0 of a REPLICA packet allocates the lowest FREE page as FILLING. Words 1 to 31 must follow in
  order with the same symbol and parity. Word 31 makes the page PENDING.
- Window. With valid slot timing, a page for symbol k is accepted only if its parity is that of the
  slot in which the boundary of symbol k next occurs: the current slot when the slot timer's current
  symbol is below k, the next slot otherwise. The window is checked at word 0 against the slot
  timer, whose current symbol and parity are those of the subband's next sample beat (after a
  TIMING beat, those that it sets). Without valid slot timing any parity is accepted.
- Drops. A word 0 with no FREE page, with a page PENDING, with a symbol above 13 or with a parity
  outside the window is dropped. A word that does not continue the FILLING page in order, symbol
  and parity is dropped, and so is a word 0 while a page is FILLING. Either drop during a fill also
  ends the fill and frees that page, so the rest of its words are dropped too. Every dropped word
  sets the sticky configuration-error flag, which rides in rp_tuser[13].
- Takeover. A PENDING page for (k, p) becomes MAPPED(k), and the page mapped to k before becomes FREE,
  as soon as no hypothesis for symbol k holds a page in the subband and one of these holds: slot
  timing is invalid, the slot timer's parity is p and its symbol is below k, its symbol is above k,
  or its symbol is k and its block is 2 or later. So the next slot's page for
  symbol k takes over from block 2 of the current slot's symbol k, after any arm for it has reached
  the top.
- A hypothesis holds the page mapped to its symbol from the cycle after its arm is accepted until
  its rewind load, and a page held that way is never taken over or freed.
- A fe reset frees a FILLING page. A core reset frees every page.

The source can write the coming slot's page for symbol k any time after the boundary of the current
slot's symbol k, and at most one page per subband at a time. The page waits as PENDING until it can
take over. A pending page for k waits until block 2 of symbol k, or, while a hypothesis for k holds
the mapped page, until its rewind load, up to 100 samples into symbol k + 1. The source writes the
next page of that subband only after that.

Replay port
-----------

The replay port is AXI4-Stream on clk_dm. A beat transfers on a rising edge of clk_dm at which
rp_tvalid and rp_tready are both 1. While rp_tvalid is 1 and rp_tready is 0, rp_tdata, rp_tuser and
rp_tlast do not change, whatever happens in the core (reset, clock switch). rp_tvalid falls without a
transfer only on rst_dm_n.

.. list-table:: rp_tuser
   :header-rows: 1
   :widths: 15 85

   * - bits
     - content
   * - [1:0]
     - subband of the beat (0 in the end beat)
   * - [5:2]
     - declared start symbol
   * - [9:6]
     - subbands in use (bit s for subband s)
   * - [10]
     - first beat of the replay
   * - [11]
     - end reason overrun (end beat only)
   * - [12]
     - end reason abort (end beat only)
   * - [13]
     - configuration-error flag at the time the beat was written into the replay FIFO
   * - [15:14]
     - 0

Every bit of rp_tuser and rp_tlast travels with its beat through the FIFO.

Start and follow
~~~~~~~~~~~~~~~~

- After a declaration, each subband in use is replayed from its rewind address, one sample-time per
  beat, strictly in order, with no gap and no repeat. The engine writes at most one beat per core
  cycle into the replay FIFO.
- The interleaving of the subbands is free, and each beat carries its subband. The first sample beat
  written has rp_tuser[10] = 1, and no other beat has.
- The replay never passes the write pointer. Once it has caught up, it follows live samples, and a
  sample-time is replayed only after its word has been written.

Replay lead-in (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The demodulator's timing acquisition wants samples ahead of the detected start, because a start
found a few samples late would otherwise cut the head of the first cyclic prefix. Release 1.1
therefore starts each replayed subband up to lead sample-times ahead of the address release 1.0
used.

- Each subband counts the sample beats written into its buffer since its last core or fe reset,
  whichever came later. The count saturates at 127 and does not depend on slot timing. The count at
  S is its value just before sample S was written, which is the number of samples of the subband
  written ahead of S since that reset (0 to 127).
- The lead-in of a subband is m = min(lead, count at S), where lead is the value its round took. The
  subband is replayed from sample address S + o_peak - m, counted in stream order, so its first
  replayed sample is the one written m sample-times before sample S + o_peak. When 127 or more
  samples were written ahead of S since the reset, m equals lead.
- The base S - m wraps at 1,536 sample addresses. When S is below m, the base is S + 1,536 - m and
  carries the lap bit before that of S. Adding o_peak then wraps forward as in release 1.0, so the
  rewind word and lap bit are those with which sample S + o_peak - m was written.
- The rest of the replay is unchanged. rp_tuser[5:2] carries the declared symbol, and rp_tuser[10]
  marks the first beat written, which is the first sample of the lead-in when m is above 0.

The count keeps every lead-in inside the samples written since the subband's last reset. After a
core reset the write pointer starts at word 0, and after a fe reset the first sample starts half 0
of the word at the write pointer. While fewer than 127 samples precede S, the count c is therefore
exactly the number written since the reset, and they lie at addresses S - c to S - 1 with the first
of them at half 0 of its word. With 127 or more, the 127 samples before S were all written since the
reset. The replay starts at S + o_peak - m, and since o_peak is at least 0 and m at most c, it never
starts before S - c. So every word the replay reads was written after the reset, and no sample from
before a fe reset is replayed. For example, a core reset followed by TIMING for symbol 0, 20 sample
beats and TIMING for symbol 1 gives S = 20 with a count of 20, and a replay at lead 127 and peak
offset 0 starts at sample address 0.

The lead-in brings the rewind word up to 64 words closer to being lapped, and the overrun rule
remains the protection. The rewind word is overwritten on the next lap, at the earliest, when sample
S + o_peak - m + 1,536 is written (an odd rewind address shares its word with the sample before
it). That sample arrives 449 + o_peak - m sample periods after S + 1,087. The declaration comes at
most 2,258 core cycles after the handshake of S + 1,087 at clk_a and 2,261 at clk_b (the
specification's Hypothesis timing without its replay items), which is 62.7 and 70.7 sample periods.
The writer's margin at the declaration of a single-subband round is therefore 386 + o_peak - m
samples at clk_a and 378 + o_peak - m at clk_b. The write itself comes 12 to 13 cycles after its
handshake, which only adds to these.

.. list-table:: Writer margin at the declaration, one subband, peak offset 0
   :header-rows: 1
   :widths: 30 35 35

   * - lead
     - clk_a
     - clk_b
   * - 0 (release 1.0)
     - 386 samples (12.6 us)
     - 378 samples (12.3 us)
   * - 127
     - 259 samples (8.4 us)
     - 251 samples (8.2 us)

In a round that a subband joins late, the declaration waits for the last subband's hypothesis. When
that subband's symbol start arrives d sample periods after the first subband's, the first subband's
margin at the declaration is d smaller. Its rewind word is lapped before the replay opens once d
exceeds 386 + o_peak - m at clk_a or 378 + o_peak - m at clk_b. That is about 380 samples without
lead-in and about 255 at lead 127 (259 at clk_a, 251 at clk_b), at peak offset 0. A clock switch
during the round delays the declaration by the switch, up to about 130 core cycles (4 sample
periods), and lowers these limits by as much.

In normal operation the overrun rule can therefore fire only when the demodulator holds rp_tready
low for longer than the acceptance below allows, or when subbands whose symbol starts lie more than
about 380 - lead samples apart meet in one round. Both limits are lead sample periods tighter than
in release 1.0.

End of a replay
~~~~~~~~~~~~~~~

A replay ends on a STOP packet, on an overrun, or on an abort (a fe reset, or a core reset seen by
the dm side). The engine then writes no further sample beat, and writes exactly one end beat when the
FIFO has room. A beat offered to the FIFO in the cycle of the end is written, and words read but not
yet offered are dropped, so the replay stays an unbroken prefix. The beats already in the FIFO leave
first.

.. list-table:: End beat
   :header-rows: 1
   :widths: 30 70

   * - field
     - value
   * - rp_tdata
     - 0
   * - rp_tlast
     - 1
   * - subband, first
     - 0, 0
   * - start symbol, in use
     - those of the replay
   * - overrun, abort
     - 1, 0 for an overrun, 0, 1 for an abort, 0, 0 for a STOP
   * - configuration error
     - the flag when the end beat is written (for the end beat made by the dm side after a core
       reset, the value of the last beat sent)

- The end beat is not a sample. When a replay ends before its first sample beat was written, the end
  beat alone forms the replay.
- When two end causes fall in one core cycle, abort wins over overrun and overrun over STOP.
- Overrun: the replay ends when a buffer write is granted while the subband's write pointer is
  exactly one lap ahead of its replay pointer, the next word that the replay still has to read. That
  word is not replayed. The overrun flag of a subband belongs to the open replay and is cleared when
  the replay stops.
- The rewind address keeps the lap bit of its word from the rewind load, and the same check applies
  to it until the replay opens. A buffer write that laps the rewind word in that time marks the
  subband overrun, and the replay then consists of the overrun end beat alone. This needs the round
  to stay open about (386 - m) / 2 words of the subband after the rewind load (190 words or 13,700
  cycles at clk_a without lead-in, 130 words at lead 127), which only a subband that joins the round
  late can cause (see Replay lead-in). Otherwise the replay pointer starts at the rewind word with
  that lap.
- After the end beat has been written, the replay is closed and arming resumes.
- A dm reset ends the replay with no end beat (see Resets).

Demodulator acceptance
~~~~~~~~~~~~~~~~~~~~~~

The writer of a subband advances 30.72 M sample-times/s whatever the demodulator does. An overrun
therefore comes when the samples written since a subband's next unread sample reach the 1,536 of the
buffer. We derive the bounds from the sample S + 1,087 whose handshake starts the hypothesis clock,
with the first beat at most 2,300 core cycles later (2.08 us at clk_a, 2.34 us at clk_b) and at
least about 2,100. A clock switch during the hypothesis adds its length, up to about 130 cycles
(0.13 us), which the bounds below still cover. The lead-in m of release 1.1 shortens each hold-low bound by m sample periods
of 32.55 ns. Since m is at most lead, the bound that promises no overrun is stated with lead.

- The earliest overrun, with peak offset 0 and nothing read, is due when sample S - m + 1,536
  arrives, 449 - m samples after S + 1,087 (14.62 us without lead-in). That is 12.28 us less
  m x 32.55 ns after the latest first beat at clk_b, and 0.26 us more at clk_a. So rp_tready may be
  held low for 12.0 us less lead x 32.55 ns from the first beat and no overrun occurs, with any
  subbands in use, any offset and either core clock. This keeps the 0.28 us that release 1.0 left.
- The latest, with one subband in use and the FIFO filled (66 beats with its skid and output
  registers), is due at sample S + o_peak - m + 1,603 (S + 1,666, 18.8 us after S + 1,087, at offset
  63 without lead-in). So rp_tready held low from the first beat for 17 us less
  (63 - o_peak + m) x 32.55 ns or more always ends the replay with an overrun, and 17 us less
  m x 32.55 ns is enough at any offset.
- Once the replay follows live samples with a backlog of b sample-times in a subband, rp_tready may
  be held low for (1,534 - b) sample periods of 32.55 ns, about 49 us.
- On average the demodulator must accept u x 30.72 M beats/s with u subbands in use. It can take
  one beat per clk_dm cycle, 614.4 M beats/s more than four subbands write, so a replay of four
  subbands catches up from about 1,150 + m sample-times each in about 7.5 us plus 6.5 ns per sample
  of lead-in.

.. list-table:: Acceptance by lead, m equal to lead
   :header-rows: 1
   :widths: 12 12 16 16 14 16 14

   * - lead
     - lead-in (us)
     - earliest overrun after S + 1,087, offset 0 (us)
     - left after the latest first beat at clk_b (us)
     - rp_tready may be held low (us)
     - held low this long always overruns, any offset (us)
     - four-subband catch-up (us)
   * - 0 (release 1.0)
     - 0
     - 14.62
     - 12.28
     - 12.0
     - 17.0
     - 7.5
   * - 1
     - 0.03
     - 14.58
     - 12.24
     - 11.96
     - 16.97
     - 7.5
   * - 64
     - 2.08
     - 12.53
     - 10.19
     - 9.91
     - 14.92
     - 7.9
   * - 127
     - 4.13
     - 10.48
     - 8.14
     - 7.86
     - 12.87
     - 8.3

Buffer port arbitration
-----------------------

Each subband's buffer has one port. In each core cycle the buffer controller issues at most one
access, with this priority:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - rank
     - access
     - rule
   * - 1
     - write
     - one word per two sample-times of the subband, in arrival order
   * - 2
     - replay read
     - the next word of the subband's replay, once the replay engine has requested it (see the
       specification's data flow for when it requests). The word is registered beside the banks
   * - 3
     - live read
     - each written word exactly once, in order, from a 4-deep queue of written addresses and their
       tags. It may be delayed, and waits during a clock-switch hold. Only a fe reset drops the
       queue. A word that carries a symbol start is read no earlier than 13 cycles after the previous
       live read or cancel word, when that read's arm has reached the top (see Rounds and
       declaration). A word
       that starts an allowed symbol also waits from a live read whose arm may still reach the
       top until the subband's next owed first correlator word is read (see Power-step detector)
   * - 4
     - correlator read
     - the next word of the running pass. A word that carries a replica word (pass word 16m) waits
       while a page write takes the replica port

A read and a write of the same word never meet. Live reads follow their write. The first
correlator word of a hypothesis was written before its arm, and the other words are read once the
word of S + 1,087 is written, at least 544 words behind the writer. The writer advances about 32
words during a hypothesis, 224 short of the lap. The replay is protected by the overrun rule.

On the replica port a page write wins over a replica read, and the pass waits one cycle. A page write
only ever goes to a FREE or FILLING page, and a page in use by a hypothesis is never FREE, so a write
and a read never meet on one page.

FIFOs full and empty
--------------------

- Ingress FIFO, 17 beats (16 entries and the output register). in_ready is 0 while the 16 entries
  are full, and a beat offered then is not taken. The fe side sees space late by up to three clk_fe
  cycles (the synchronized read pointer), so in_ready may stay 0 that long after the core has taken
  a beat. The core takes nothing while the FIFO is empty, during a clock-switch hold, while any
  subband has two or more live words queued, and for one cycle after a sample beat of the same
  subband. At 122.88 M beats/s it does not fill while the core clock runs.
- Replay FIFO, 66 beats (64 entries, a skid register and the output register). The replay engine
  requests a word only while the free entries cover every beat already requested and the two of the
  new word, so its sample beats never wait. When the FIFO is empty, rp_tvalid is 0. A beat written
  into an empty FIFO appears on rp_tvalid 5 or 6 clk_dm edges after the core writes it. With
  rp_tready held low it fills to 64 to 66 beats, since the engine requests whole words.
- After a reset, the read side of each FIFO stays empty until it has seen the write side's reset go
  on and off again, and the replay FIFO's read side also until an open packet has been closed.

Resets
------

Each reset may be asserted at any time, alone or with others, for 3 ns or longer. The effects of
several resets together are the union of their effects, and with rst_dm_n among them no end beat is
sent.

.. list-table::
   :header-rows: 1
   :widths: 14 29 29 28

   * - what
     - rst_core_n alone
     - rst_fe_n alone
     - rst_dm_n alone
   * - in_ready
     - falls as soon as rst_core_n is asserted, so no beat is taken at a clk_fe edge from then on.
       It rises only just after a clk_fe edge, at the fifth edge after the release. A beat offered
       meanwhile is not taken and is offered again
     - falls at once, 1 again at the third clk_fe edge after the release
     - unaffected
   * - ingress FIFO
     - flushed on both sides
     - flushed on both sides
     - unaffected
   * - rp_tvalid and beat
     - a beat waiting in the output register stays until accepted. The rest of the FIFO is dropped.
       An open replay then gets one end beat: zero data, rp_tlast, abort, subband 0, and the start
       symbol, subbands in use and error flag of the last beat sent
     - the beats in the FIFO leave, then the abort end beat of an open replay
     - falls at once. Output register and FIFO cleared. rp_tvalid stays 0 until the next replay's
       first beat
   * - configuration
     - cleared to the reset values
     - kept, except that slot timing becomes invalid and a FILLING page is freed
     - kept
   * - detection
     - everything cleared, lanes held in rst_n
     - hypotheses cancelled (cancel to all lanes, sent after the hold when a clock switch holds
       the lanes), an open round closed, the word assembly cleared
       (a half word is dropped). Detection resumes per subband at its next TIMING beat
     - unaffected
   * - replay
     - closed
     - ended with the abort end beat
     - ended without an end beat, arming resumes. A replay declared while the core sees rst_dm_n
       asserted is dropped without a beat, and arming resumes
   * - core clock
     - every mux back to clk_a at once. After the release a clk_sel other than 0 starts a switch.
       The lanes' rst_n is released once the nine acks agree, before that switch
     - unaffected
     - unaffected

In the dm domain, a replay is open from the moment its first beat enters the output register until
a beat with rp_tlast does.

After every reset, a transfer in the first cycle in which the port allows one is taken normally. The
first sample beat after a fe reset starts half 0 of a new word, and the buffer pointers keep their
values. The sample count that limits a lead-in restarts from 0 after a core or fe reset. After a
core reset nothing arms until TIMING, ALLOWED and the replica pages are written again.

Clock switch
------------

A change of clk_sel runs the switch sequence of the specification and completes within 3 us,
whatever the stream and the resets other than rst_core_n do. At the ports:

- in_ready stays 1 unless the ingress FIFO fills, which it does not at the stated stream rate while
  both clocks of the switch run.
- Beats on the replay port keep their order. rp_tvalid may drop between beats while the core clock
  stops, as AXI4-Stream allows.
- No sample-time is lost or duplicated, in the buffer or in a replay.
- From the cycle after the request (the clk_sel value counted after its synchronizer, 3 to 5
  cycles after the port changes) until hold is released no correlator read is issued, so a running pass pauses and goes
  on after the switch. Under hold the core also takes no beat from the ingress FIFO
  and issues no live read. Buffer writes and replay reads go on, and arms are still taken.
- A further change of clk_sel before the new select is loaded starts the switch again toward the
  new value, or ends it if the value names the current clock. A change after the load is taken
  once the switch completes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - several accesses to one buffer port in one cycle
     - write, replay read, live read, correlator read, in that order
   * - page write and replica read in one cycle
     - the write, and the pass waits
   * - both lanes of a subband arm for one symbol, in any cycles
     - one hypothesis in both lanes
   * - arms of several subbands for one symbol
     - one round, the order is free
   * - an arm for another symbol while a round is open
     - ignored
   * - an arm whose mapped page carries the other slot parity
     - ignored
   * - a second burst during a replay (any arm from the declaration until the end beat is written
       into the replay FIFO)
     - ignored. No hypothesis needs to be cancelled at the declaration, because the declaration
       comes only when the round closes, when no subband of it still waits, and arms for another
       symbol cannot open a second round while one is open. So no other hypothesis exists then
   * - an arm and a page takeover for one symbol
     - cannot meet while slot timing is valid, since the takeover point (block 2) lies a whole block
       after the arm. Once the arm is accepted, the takeover waits until the rewind load
   * - a REPLICA word 0 while a page is filling
     - the word and the filling page are dropped, the page is freed and the error flag is set
   * - THRESHOLD during a hypothesis
     - used from the next hypothesis
   * - THRESHOLD within three sample beats of the subband after an allowed symbol start's sample 0
     - taken at that symbol start or at the next, free
   * - LEAD during an open round (so during any hypothesis) or during a replay
     - used from the next round
   * - LEAD and the arm that opens a round in one cycle
     - the round uses the new lead
   * - ALLOWED during a symbol
     - used from the next symbol boundary
   * - TIMING during an open round
     - later live words only, hypotheses keep their S and their pair
   * - STOP with no replay open
     - ignored
   * - a declaration while the core sees rst_dm_n asserted
     - the replay is dropped without a beat, and arming resumes
   * - STOP, overrun and abort in one cycle
     - abort, then overrun, then STOP
   * - beats of several subbands in one replay
     - interleaving free, each subband in order
   * - full ingress FIFO and a beat
     - in_ready 0, the beat waits
   * - full replay FIFO and a replay
     - no word is requested, an overrun may follow
   * - buffer write and the replay's next word in one cycle
     - the write. If it is the word one lap ahead of the replay pointer, the replay ends with an
       overrun
   * - core reset and a waiting replay beat
     - the beat stays until accepted
   * - rst_dm_n with any other reset
     - no end beat
   * - clk_sel change during a switch
     - before the new select is loaded, the switch starts again toward the new value (none if it
       names the current clock); after it, taken once the switch completes

Ports of bsd_lane
-----------------

All inputs except the clocks, clk_sel, rst_core_n, rd_data and rep_data are launched by top registers
on the core clock, and cfg_threshold, cfg_step_ratio and rst_n by copies of those registers in the
lanes' row. rd_data and rep_data come straight from the SRAMs in the cycle after the read. Every
input is captured by the lane input register, and every output comes from a lane register. Both
lanes of a subband receive the same control and produce their results in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 68

   * - port
     - dir
     - width
     - meaning
   * - clk_a, clk_b, clk_scan
     - in
     - 1
     - mux inputs
   * - clk_sel
     - in
     - 2
     - select from the clock controller: 0 clk_a, 1 clk_b, 2 clk_scan, 3 keep. Asynchronous to the
       mux inputs
   * - clk_ack
     - out
     - 2
     - enabled mux input: 0 clk_a, 1 clk_b, 2 clk_scan, 3 none. Changes asynchronously
   * - test_mode, scan_en
     - in
     - 1
     - test
   * - scan_in, scan_out
     - in, out
     - 2
     - scan chains (scan_out 0 in the RTL)
   * - rst_core_n
     - in
     - 1
     - asynchronous, mux flops only
   * - rst_n
     - in
     - 1
     - synchronous reset, active low
   * - rd_data
     - in
     - 128
     - buffer half-word
   * - rd_kind
     - in
     - 2
     - 0 none, 1 live word, 2 correlator word, 3 cancel (ends the pass and hypothesis and clears
       the detector's block state)
   * - rd_tag_valid
     - in
     - 1
     - live word: slot timing valid
   * - rd_tag_blk
     - in
     - 1
     - live word: an eighth-symbol block starts in this word
   * - rd_tag_pos
     - in
     - 1
     - live word: the sample-time (0 or 1) at which that block starts
   * - rd_tag_sym
     - in
     - 1
     - live word: that block is block 0 of a symbol
   * - rd_tag_allowed
     - in
     - 1
     - live word: that symbol is an allowed start symbol
   * - rd_pass_first, rd_pass_last
     - in
     - 1
     - correlator word: first and last word of a pass
   * - rd_pass_phase
     - in
     - 1
     - with rd_pass_first: P is odd, the stream starts at half 1
   * - rd_pass_index
     - in
     - 2
     - with rd_pass_first: pass number p
   * - rep_data
     - in
     - 64
     - replica word m, with correlator word 16m of the pass
   * - rep_valid
     - in
     - 1
     - rep_data is valid
   * - cfg_threshold
     - in
     - 16
     - T
   * - cfg_step_ratio
     - in
     - 8
     - R
   * - pwr_arm
     - out
     - 1
     - one-cycle pulse: a power step at an allowed symbol boundary
   * - hyp_valid
     - out
     - 1
     - a margin is on hyp_margin
   * - hyp_margin
     - out
     - 32
     - signed margin of offset hyp_offset
   * - hyp_offset
     - out
     - 6
     - offset 0 to 63
   * - hyp_last
     - out
     - 1
     - with hyp_valid: the final margin of the hypothesis (offset 63)

A cancel or rst_n clears pass state, accumulators, pending results and detector blocks.
