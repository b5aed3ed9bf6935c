Protocol models
===============

We checked the clock-switch and reset sequence and the buffer controller's pointer pipeline with two Murphi models before their RTL. ``make model`` translates each model with rumur (Debian package ``rumur``), compiles the verifier with ``cc -O2 -mcx16`` and runs it with a limit of 300 s. Any error, counterexample, crash or time-out fails the target. It runs outside CI.

.. list-table:: Results (4 threads)
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - run time
   * - model/clock_switch.m
     - top and two lanes (three muxes)
     - 414,558
     - 4,785,246
     - 17 s
   * - model/buffer_pipeline.m
     - one subband, 4 words, 2 passes of 2 words, 2 pages, 2-beat FIFO
     - 4,318,980
     - 65,181,590
     - 99 s

Clock switch and resets
-----------------------

The model holds the clock controller, the glitch-free mux of the top and of each lane (two enable flops per input on that input's clock), the top's two-flop synchronizers of every ``clk_ack``, of ``clk_sel`` and of ``rst_core_n``, the lanes' ``rst_n`` and an abstract pass that the controller drains. Each mux sees every clock edge as a separate event, so every skew between muxes and every order of a metastable capture is covered. The environment changes ``clk_sel`` at any step, starts ``clk_b`` and ``clk_scan`` at any step, and asserts or releases ``rst_core_n`` at any step. Power-up is a core reset with any select, ``test_mode`` and running clocks.

A controller state that sees a ``clk_ack`` it does not expect stops the check. The model also checks that:

- no mux enables two inputs at once,
- every mux passes the selected clock whenever lanes are out of reset and the controller does not hold them,
- a lane leaves reset on the clock that launched the ``rst_n`` release,
- a core reset puts every mux and the select on ``clk_a``,
- ``clk_scan`` is selected only with ``test_mode`` high,
- from every state a completed switch to the port's select can be reached.

Nine muxes did not fit. With three lanes the model has 1,980,072 states and takes 147 s, and each further lane multiplies the count by about five. We run the top and two lanes, which lets lanes disagree with each other as well as with the top. The model leaves out pulse widths and the clock-gate latch phase (a core reset asserted in a clock's high phase can cut that pulse, and every flop behind the mux is reset then), the ``clk_fe`` and ``clk_dm`` test muxes, and skew between the bits of ``clk_sel``. A skewed ``clk_sel`` sample only starts an extra switch, which the model already covers because the port may change at any step.

Buffer pointer pipeline
-----------------------

The model steps one subband's buffer controller cycle by cycle. Each cycle forms every request from the state before the edge, grants one access by the priority write, replay read, live read, correlator read, and returns read data in the next cycle. It contains the write pointer with its lap bit, the four-deep live queue, a hypothesis from arm through its passes to the rewind load, the declaration, the replay engine with its two-beat staging and the replay FIFO, the overrun check, and the replica page states with slot parity and takeover. The environment chooses when a word is ready, when the demodulator takes a beat, when a page word uses the replica port, and when arms, timing packets, slot steps, stop packets, fe resets and dm resets occur. The checker counts positions over four laps, so it sees an overwritten word even though the design keeps one lap bit.

The model checks ownership, data, order and progress:

- a hypothesis's page stays mapped with its parity from the arm to the rewind load,
- at most one page is mapped and at most one is filling or pending,
- every replay, live and correlator read returns the word of the lap it expects, so no read sees a word that was overwritten or not yet written,
- no write overwrites a word that an open replay still has to read,
- the live queue never overflows, and replay word data always finds room in the staging,
- from every state the replay can close with arming resumed, the live queue empty and the page slot free.

The model leaves out the clock-switch hold. One run with it took 226 s for 6,187,500 states without error, too close to the limit. A hold cycle stops ingress pops, live and correlator reads and the start of a pass, while writes of popped samples and replay reads go on. It grants a waiting live read in every cycle without a write or replay read, so neither a hold nor the wait of an allowed symbol start's live word for an owed first correlator word (the specification, Switch sequence) is in the model. The live queue's depth in those cycles is checked by the assertion ``live_queue_bound`` in every bench run instead. It also leaves out the bank select and read mux, live-word tags, the 8-sample shift between passes, thresholds, the eight-cycle rewind timing, other subbands and rounds, the configuration-error flag and a core reset. One allowed start symbol with two pages of one word each stands for seven symbols and eight pages. The writer is kept from lapping a running hypothesis's symbol start. At full size a hypothesis ends about 170 words before the writer reaches it, and the model cannot count that many cycles.

Decisions
---------

The models fixed these rules:

- ``clk_ack`` tells apart "no input enabled" from every input. The model keeps it one-hot on the mux's enable flops, all zero while no input is enabled. The RTL encodes the same four states in two bits (0 clk_a, 1 clk_b, 2 clk_scan, 3 none), so "none" never reads as clk_a. The controller takes a switch as complete when every synchronized ``clk_ack`` equals the select.
- The ``clk_ack`` synchronizers in the top are non-scan flops reset asynchronously to ``clk_a`` by ``rst_core_n``.
- The controller latches the new select when it raises hold and changes the mux select only after every ``clk_ack`` agrees. A ``clk_sel`` change during a switch is taken after that switch ends. In the RTL the select register itself is the latch: it is loaded under hold once every subband is quiet, and stays until the acks agree.
- ``rst_n`` is released once every ``clk_ack`` agrees after a core reset, and stays released through later switches. The release may fall on the cycle in which a switch begins, since the lanes still capture it on the launching clock.
- ``test_mode`` changes only while ``clk_sel`` does not name ``clk_scan`` and no mux passes or requests it.
- ``clk_b`` or ``clk_scan`` may stop only after ``clk_sel`` names another clock and that switch has completed.
- A buffer write is an overrun when the write pointer is exactly one lap ahead of the replay pointer. The RTL does this, and the flag belongs to the open replay (cleared at its start and stop). The rewind register carries a lap bit and gets the same check from its load until its replay opens. The RTL does the same from commit c66acf9: a write that laps the rewind word before the replay opens marks that replay overrun, and it then consists of the overrun end beat alone.
- The replay engine reads a word only when its staging is empty at the end of the cycle and the replay FIFO has room for two beats. The RTL keeps the point, no beat waiting for the FIFO, with another scheme: it requests at most one word every other cycle, up to four outstanding, while the FIFO's free entries cover every beat requested and two more. On a stop, overrun or abort the model writes the beats already read before the end beat. The RTL writes the beat offered in that cycle and drops the words behind it, so the packet is still an unbroken prefix. The interface specification states this as the behaviour at the port.
- An arm is accepted only when the mapped page's parity equals the current slot's parity. The RTL checks this from commit c66acf9, against the parity of the slot of the symbol start, and takes an arm only when slot timing was valid at that symbol start.
- A hypothesis holds its page from the arm to the rewind load.
- An fe reset frees a page that is still filling. The model does not show this to be needed, because its page source does not stop.
- Outside a hold a subband writes at most one word every three core cycles. The hold also stops the word assembly, so hold cycles do not count toward that spacing. With the four subbands interleaved on the ingress stream, a subband gets one word every eight cycles after a hold and one every 64 or more in steady state. The RTL meets this with two throttles on the ingress FIFO pops: a sample waits one cycle after a sample of its subband (so a word takes at least four cycles), and pops stop during hold and while any subband has two or more live words queued.

Counterexamples
---------------

Each counterexample below came from a variant of a model with one rule changed. The last column gives the bench run or RTL assertion that covers it in the built design. Three have no bench run.

.. list-table::
   :header-rows: 1

   * - case
     - changed rule
     - result
     - covered by
   * - clk_ack reads clk_a while no input is enabled
     - two-bit ``clk_ack`` code
     - In a switch from ``clk_b`` to ``clk_a`` every mux passes no clock but the controller sees agreement and releases hold, so lanes miss cycles.
     - ``clock_switch`` (b to a under traffic)
   * - select changes during a switch
     - controller follows ``clk_sel`` before the acks agree
     - An input whose request still sits in its first flop and the input re-requested both become enabled (two clocks on one output).
     - no bench run. ``clock_switch`` does not change ``clk_sel`` during a switch
   * - ``test_mode`` falls while a mux moves to ``clk_scan``
     - ``test_mode`` free
     - The same double enable as above.
     - no bench run. ``clock_switch`` visits ``clk_scan`` and returns to ``clk_a`` before ``test_mode`` falls, keeping to the rule. The rule is an integration rule
   * - overrun detected one write late
     - compare at one lap plus one word
     - A write overwrites a word that the open replay still has to read.
     - ``overrun``, last sample beat before the end beat
   * - page mapped before the first timing packet
     - arm ignores page parity
     - A hypothesis starts with the other slot's replica page (R1).
     - built in the RTL (commit c66acf9). No bench run arms against a page of the other parity. Every run writes its first pages before TIMING with the parity of the burst's slot, so only the accepting side is run
   * - page takeover under a hypothesis
     - takeover ignores a running hypothesis
     - The held page is freed under its hypothesis.
     - ``replica_window``, page completed during a hypothesis
   * - replay passes the writer
     - replay read without the distance check
     - The replay reads a word not yet written.
     - ``workload`` and ``two_subbands``, replay catching up with live samples
   * - words two cycles apart
     - write spacing of two cycles
     - Replay reads take every other cycle and the live queue overflows.
     - assertions ``samples_apart`` and ``live_queue_bound`` in every run, ``clock_switch`` with a full ingress FIFO
   * - hold cycles counted as write spacing
     - spacing counter runs during hold
     - After a hold the writer fills the live queue before it drains.
     - ``clock_switch``, assertion ``live_queue_bound``

Every bench run passes on the current RTL with the RTL assertions on (the specification's Testbench runs), so each counterexample with a bench run or assertion is shown not to occur in the cases that run covers.
