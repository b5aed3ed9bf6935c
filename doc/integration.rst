Hearthstone-BSD integration notes
=================================

Hearthstone-BSD is handed over as one hard macro, ``bsd_top``, 228.528 x 570.24 um. It holds the
eight hardened lanes (``bsd_lane``, 51.84 x 129.6 um, u_lane0 to u_lane7) and all 18 SRAM macros,
so the chip places and connects a single block. The channelizer's stream enters on the west edge,
the replay stream to the demodulator leaves on the east edge, and every clock, reset, static and
scan pin is on the south edge, with the PLL clocks at its centre.

Release 1.5 is signed off by run make_signoff_13, one ``make signoff`` on a clean checkout of
commit f0b78dd. It gave SIGNOFF PASS on the lane and on the top, and its own checks ran on the
same layouts. Every figure below names its run. Figures of make_signoff_04 (release 1.0) are of
parts that releases 1.2 to 1.5 did not change: the pins, which the floorplan script places, the
lane, and the layers over the lanes. The port behaviour is in the interface
specification, and the floorplan, clocking and budgets are in the specification.

Pins
----

We counted the pins on the routed top's DEF of make_signoff_04. Positions are pin centres in um
from the macro's lower left corner, with the macro in R0.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 7 7 26

   * - group
     - ports
     - edge
     - layer
     - pins
     - position (um)
   * - ingress stream
     - in_valid, in_ready, in_config, in_subband[1:0], in_data[127:0]
     - west
     - M4
     - 133
     - y 1.98 to 30.11
   * - replay stream
     - rp_tvalid, rp_tready, rp_tlast, rp_tuser[15:0], rp_tdata[127:0]
     - east
     - M4
     - 147
     - y 1.98 to 30.11
   * - core clocks
     - clk_a, clk_b
     - south
     - M7
     - 2
     - x 113.30, 115.28
   * - channelizer clock and reset
     - clk_fe, rst_fe_n
     - south
     - M5
     - 2
     - x 54.30, 55.26
   * - demodulator clock and reset
     - clk_dm, rst_dm_n
     - south
     - M5
     - 2
     - x 174.30, 173.29
   * - test clock, core reset, static
     - rst_core_n, test_mode, clk_scan, clk_sel[0], clk_sel[1], scan_en
     - south
     - M5
     - 6
     - x 106.28, 107.29, 108.30, 120.30, 121.26, 122.27
   * - scan chains
     - scan_in[7:0], scan_out[7:0]
     - south
     - M5
     - 16
     - scan_in[0] at x 94.28 down to scan_in[7] at 80.27, scan_out[0] at 134.27 up to
       scan_out[7] at 148.28, 2 um apart
   * - supply
     - VDD, VSS
     - whole macro
     - M9
     - 45 VDD and 46 VSS straps
     - see Power grid

That makes 308 signal pins, none of them on the north edge. The die centre is at x 114.26, so
clk_a and clk_b stand about 1 um either side of it. The edge pins on M4 and M5 are 0.024 um wide
and reach 0.084 um into the macro, and the two M7 pins are 0.032 by 0.070 um. The abstract gives
every shape.

The stream pins run upward in port order at 0.24 um, five M4 tracks apart. The lowest lanes start
30.24 um above the south edge, so the top of each column would have run into them, and the pin
placer moved those pins down into free tracks between their neighbours. in_data[113] to
in_data[127] (15 pins) now lie between y 29.24 and 30.11, and rp_tdata[99] to rp_tdata[127] (29
pins) between y 28.43 and 30.11. These pins are out of bit order and only one M4 track (0.048 um)
from their neighbours, so the chip's router has to reach them on adjacent tracks.

Lane pins
~~~~~~~~~

The lanes are connected inside the macro. Their pins matter only to a user of the lane views. All
285 signal pins of ``bsd_lane`` are on its east long edge on M4 at 0.288 um, and the east lanes
are placed mirrored (MY) so that every pin edge faces the spine. The figures come from the routed
lane's DEF of make_signoff_04, with y counted from the lane's south edge.

.. list-table::
   :header-rows: 1
   :widths: 30 50 10 10

   * - group
     - ports
     - pins
     - y (um)
   * - buffer read
     - rd_data[127:0], rd_kind[1:0], rd_tag_*, rd_pass_*
     - 140
     - 23.77 to 63.80
   * - replica
     - rep_data[63:0], rep_valid
     - 65
     - 65.10 to 83.53
   * - configuration
     - cfg_threshold[15:0], cfg_step_ratio[7:0]
     - 24
     - 84.83 to 91.45
   * - results
     - hyp_margin[31:0], hyp_offset[5:0], hyp_valid, hyp_last, pwr_arm
     - 41
     - 92.75 to 104.27
   * - clocks, resets and test
     - clk_a, clk_b, clk_scan, clk_sel[1:0], clk_ack[1:0], rst_core_n, rst_n, test_mode,
       scan_en, scan_in[1:0], scan_out[1:0]
     - 15
     - 105.56 to 109.60

The lane's supply pins are its 20 VDD and 20 VSS straps on M5, the full height of the lane.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 24 50

   * - clock
     - frequency
     - pin
     - requirement
   * - clk_a
     - 1,105.92 MHz
     - south centre, M7
     - must run whenever rst_core_n is asserted and whenever it is selected
   * - clk_b
     - 983.04 MHz
     - south centre, M7
     - must run while it is selected, and may stop once a switch away from it has completed
   * - clk_fe
     - 245.76 MHz
     - south edge, 60 um west of the centre, M5
     - asynchronous to the core, must run for the ingress port to move
   * - clk_dm
     - 737.28 MHz
     - south edge, 60 um east of the centre, M5
     - asynchronous to the core, must run for the replay port to move
   * - clk_scan
     - 100 MHz
     - south centre, M5
     - tester clock, held low in func_a and func_b

clk_a and clk_b enter at the south centre and run up the spine centre on M7 to the nine muxes.
clk_fe and clk_dm have trees of their own, with a test mux to clk_scan at their root. The setup
uncertainty of every clock is 3% of its period and the hold uncertainty 8 ps (the specification,
Clocks and modes), and the chip's jitter and duty-cycle error must fit in them. The switching
simulation drove clocks with an exact 50% duty cycle. A clk_a or clk_b high phase shorter than
half the clk_a period (452.112 ps) at the pin reaches the mux output as it is.

Insertion delay and skew are measured on the flat design, the top with its eight lanes linked in
and one joined extraction, by the own checks of make_signoff_13 (``make own-checks-routed``, method in
*Hearthstone-BSD own timing and Vt checks*, section Insertion delay and skew). The sinks are the
flops behind the muxes; the SRAMs' clock arrivals are given apart. In scan_shift clk_scan runs
through the same muxes and tree, and is held to the same figures.

.. list-table:: Clock targets, own checks of make_signoff_13 (ps)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - figure
     - func_a (clk_a)
     - func_b (clk_b)
     - scan_shift (clk_scan)
     - limit
   * - insertion, clock pin through the mux to the latest flop, SS late
     - 555.0
     - 554.5
     - 540.6
     - 590
   * - latest flop arrival, FF
     - 353.9
     - 354.7
     - 352.7
     - none
   * - SRAM clock arrivals, SS, earliest to latest
     - 444.5 to 533.8 (16)
     - 444.6 to 533.3 (16)
     - 408.2 to 509.0 (18)
     - none
   * - the lane alone, from its clock pin
     - 231.1
     - 231.5
     - 231.4
     - 296
   * - skew within a lane, SS and FF
     - 8.4
     - 8.4
     - 8.4
     - 80
   * - skew on lane-to-top paths, over 2,168 lane pins
     - 23.7
     - 25.2
     - 65.0
     - 100
   * - hold on lane-to-top paths, FF
     - 61.4
     - 58.0
     - 38.3
     - at least 0

The port budgets count from the mean clock arrival at the top's own registers. The top's sign-off
in make_signoff_13 measured that mean for each clock, and how far the farthest port register lies
from it. A chip register at the far end of a stream should be clocked when the clock has reached
the macro's pin and this mean has passed.

.. list-table:: Mean clock arrival, top sign-off of make_signoff_13
   :header-rows: 1
   :widths: 22 34 44

   * - clock (mode)
     - mean arrival, SS / TT / FF
     - farthest port register from the mean, SS
   * - clk_a (func_a)
     - 485.8 / 369.4 / 303.1 ps
     - no port on clk_a
   * - clk_b (func_b)
     - 488.4 / 372.6 / 306.5 ps
     - no port on clk_b
   * - clk_fe (func_a, func_b)
     - 344.5 / 250.7 / 198.2 ps
     - 7.5 ps over 2,110 registers
   * - clk_dm (func_a, func_b)
     - 214.5 / 156.8 / 124.2 ps
     - 5.0 ps over 321 registers
   * - clk_scan (scan_shift)
     - 451.7 / 344.6 / 284.1 ps
     - 32.1 ps over 10,013 registers

Modes and static pins
---------------------

The three modes func_a, func_b and scan_shift run on one layout. The chip holds the static pins as
follows.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - pin
     - func_a
     - func_b
     - scan_shift
   * - test_mode
     - 0
     - 0
     - 1
   * - clk_sel[1:0]
     - 0
     - 1
     - 2
   * - scan_en
     - 0
     - 0
     - timed on clk_scan, 4 ns input delay
   * - clk_scan
     - low
     - low
     - 100 MHz
   * - scan_in[7:0]
     - static
     - static
     - timed on clk_scan, 4 ns input delay
   * - scan_out[7:0]
     - 0
     - 0
     - timed on clk_scan, 4 ns output delay
   * - in_*, rp_*
     - timed on clk_fe and clk_dm
     - timed on clk_fe and clk_dm
     - clocked by clk_scan, held quiet by the chip
   * - rst_core_n, rst_fe_n, rst_dm_n
     - asynchronous
     - asynchronous
     - asynchronous

- test_mode, scan_en and clk_scan are set by case analysis in the constraints of each mode.
  clk_sel is not. The constraints hold every mux on the mode's clock by case analysis on the inputs
  of its OR gate and on the lanes' idle clock pins, so the chip must drive clk_sel to the mode's
  value and keep it there.
- clk_sel 3 keeps the current clock, and clk_sel 2 counts as clk_a while test_mode is 0.
- The three resets and clk_sel in every mode, and scan_in outside scan_shift, are bounded like
  asynchronous inputs (800 ps of maximum delay, no hold check). scan_out is gated by test_mode, so
  it is 0 outside test.
- In scan_shift the ingress and replay registers run on clk_scan and keep their functional
  budgets. No capture mode is constrained.

Clock switching
---------------

The modem picks clk_a or clk_b per RF channel and moves the core with clk_sel. The clock
controller synchronizes clk_sel, pauses the correlator passes until their results have drained,
stops the ingress pops and live reads until their arms have reached the top, drives the new
select to the nine muxes at once and releases hold when all nine acknowledge it (the
specification, Switch sequence). No wait depends on the stream or on rst_fe_n. The block has no
status output for the switch, so the modem keeps to fixed times:

#. Make sure the target clock runs.
#. Set clk_sel (0 clk_a, 1 clk_b).
#. Keep clk_sel stable and both clocks running for at least 3 us.
#. The clock that was left may then stop.

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - part of a switch
     - time
     - source
   * - wait for the correlator results, then under hold for the arms, to the select's load
     - at most 77 core cycles after the request
     - specification, Switch sequence
   * - mux change-over and acks between clk_a and clk_b, after the load
     - about 10 core cycles (7 in RTL simulation)
     - specification, Switch sequence
   * - whole switch between clk_a and clk_b after a clk_sel change
     - about 95 core cycles, stated as at most 130 (0.13 us at clk_b), within 3 us
     - specification, Switch sequence
   * - switch out of clk_scan
     - up to about 0.9 us (the waits count clk_scan cycles)
     - specification, Switch sequence
   * - switch through a core reset, to the eighth whole pulse of the new clock
     - 94.8 to 99.0 ns
     - *Clock switch netlist simulation*, Results (release 1.5's netlists)

The ingress FIFO absorbs the stream while the pops stop. It holds 17 beats, 138 ns of stream. If
the target clock does not run, the core has no clock, the FIFO fills and in_ready falls until the
clock starts. The ingress and replay ports keep running through a switch, and a hypothesis is
delayed by the switch at most, up to about 125 core cycles. It keeps the threshold and noise pair
of its own symbol however long it is delayed.

The switching results are given in *Clock switch netlist simulation* (sections Sequence and
Results). On the routed netlists of make_signoff_13 (its clock-switch-routed step) no mux output
pulse was shorter than 452.112 ps at any of the nine muxes, core resets included, and none of
11,516 replayed samples was lost or duplicated across the functional switches. A change of clk_sel
during a switch, and a switch straight between clk_scan and the other functional clock, were not
simulated.

Entering and leaving test
~~~~~~~~~~~~~~~~~~~~~~~~~

#. Stop the stream traffic and assert rst_fe_n and rst_dm_n, because test_mode hands the clk_fe
   and clk_dm domains to clk_scan through plain test muxes.
#. Set test_mode to 1, start clk_scan, then set clk_sel to 2 and wait 3 us.
#. Shift with scan_en, scan_in[7:0] and scan_out[7:0] on clk_scan.
#. To leave, set clk_sel to 0 or 1 while test_mode is still 1 and wait 3 us. Then set test_mode
   to 0, release rst_fe_n and rst_dm_n, and assert rst_core_n to clear the core.

test_mode may change only while clk_sel does not name clk_scan. Lowering test_mode while clk_sel is
still 2 moves every mux to clk_a without the controller's hold and can enable two inputs of a mux
at once. rst_core_n must not fall while clk_scan is high, because a 5 ns clk_scan phase can outlast
a short reset. That case was not simulated.

The scan shift simulation on the routed netlists of make_signoff_13 (its scan-shift-routed step)
found all nine muxes on clk_scan 41 clk_a cycles after the change of clk_sel. It shifted eight
chains of 5,045 to 5,048 flops, and chains 0, 3, 4, 5 and 6 invert (method in *Hearthstone-BSD own
checks*, section Scan shift simulation). A full load takes about 50 us at 100 MHz. That
simulation keeps rst_fe_n and rst_dm_n released while test_mode rises, so it does not run steps 1
and 2 as written.

Resets
------

rst_core_n, rst_fe_n and rst_dm_n are asynchronous and active low. The block synchronizes each of
them into every domain that it affects, so the chip needs no sequencing beyond these rules:

- Every reset pulse is at least 3 ns long.
- At power-up, hold rst_core_n asserted with clk_a running. clk_sel may have any value, and clk_b
  and clk_scan may be stopped.
- The three resets may be released in any order, and each may be asserted alone at any time.
- After rst_core_n the modem sends, for each subband, a TIMING packet, the ALLOWED mask, THRESHOLD
  if the defaults (T = 2.0, R = 4.0) do not suit, and a replica page for each allowed start
  symbol. Nothing arms before that. A page written before TIMING is taken with any parity and then
  serves only slots of that parity.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 16 28 28 28

   * - reset
     - ports
     - inside
     - the modem then
   * - rst_core_n
     - in_ready falls and both FIFOs are flushed. A beat waiting on the replay port stays until it
       is taken, and an open replay ends with an abort end beat
     - configuration and detection cleared, every mux back to clk_a, lanes held in reset until the
       nine muxes agree
     - sends the whole configuration again
   * - rst_fe_n
     - in_ready falls and the ingress FIFO is flushed. Beats in the replay FIFO leave, then an open
       replay ends with an abort end beat
     - hypotheses cancelled, an open round closed, word assembly cleared, slot timing invalid, a
       filling replica page freed, the rest of the configuration kept
     - sends a TIMING packet for each subband
   * - rst_dm_n
     - rp_tvalid falls at once, and an open replay ends without an end beat
     - the replay FIFO is cleared, arming resumes
     - sends nothing. The next replay starts with a first beat

The exact cycles at the ports are given in the interface specification (section Resets). Every
reset alone in mid-traffic with a 3 ns pulse, followed by a transfer in the first cycle that
allows one, is covered by the bench runs reset_core, reset_fe and reset_dm. They pass on the RTL
and on the final netlists in make_signoff_13's sign-off of both levels.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers (see Clocks). An input
delay is the time the chip may take outside the block up to the input pin, and an output delay the
time it needs after the output pin. Every input is characterized with a BUFx2_ASAP7_75t_R driver
and every output with a 4 fF load.

.. list-table::
   :header-rows: 1
   :widths: 40 12 28 20

   * - ports
     - clock
     - budget
     - modes
   * - in_valid, in_data[127:0], in_subband[1:0], in_config
     - clk_fe
     - 1,830 ps input delay
     - func_a, func_b
   * - in_ready
     - clk_fe
     - 1,830 ps output delay
     - func_a, func_b
   * - rp_tvalid, rp_tdata[127:0], rp_tuser[15:0], rp_tlast
     - clk_dm
     - 680 ps output delay
     - func_a, func_b
   * - rp_tready
     - clk_dm
     - 610 ps input delay
     - func_a, func_b
   * - scan_en, scan_in[7:0], scan_out[7:0]
     - clk_scan
     - 4 ns input and output delay
     - scan_shift
   * - clk_sel, test_mode
     - none
     - static, synchronized or case analysis
     - all
   * - rst_core_n, rst_fe_n, rst_dm_n
     - none
     - asynchronous, synchronized inside
     - all

The demodulator must accept the replay as the interface specification states (section
Demodulator acceptance). rp_tready may be held low for 12.0 us less lead x 32.55 ns (7.86 us at
lead 127) from the first beat of a replay without an overrun, and on average the demodulator must take 30.72 M beats/s for each subband in
use.

Power grid
----------

The top's grid is built for a supply taken from bumps on M9. Its straps are:

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - layer
     - width (um)
     - pitch of a net (um)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows of the top's cells
   * - M5
     - 0.120
     - 5.4
     - core straps. Over each replay register file 1.08 um, and inside a lane the lane's own
       straps every 2.592 um
   * - M6
     - 0.288
     - 5.4
     - core straps, joining the lanes' M5 straps. Over each replay register file 1.08 um
   * - M7
     - 0.544
     - 10.8
     - core straps
   * - M8
     - 1.4
     - 5
     - horizontal, VDD and VSS alternating every 2.5 um
   * - M9
     - 1.4
     - 5
     - vertical, VDD and VSS alternating every 2.5 um, the full height of the macro

The supply pins are the 45 VDD and 46 VSS straps on M9. VDD straps are centred at x = 5 + 5k um
and VSS straps at x = 2.5 + 5k um. The SRAM macros take their supply from M4 bars under the M5
straps.

The limit is 2.5% per rail, split by the specification as 0.7% in a lane and 1.8% in the top.
The top's sign-off feeds the grid at bump points, not along the whole strap. Each rail has its
bumps on a 50 um grid, in rows at y = 25 + 50k um that both rails share, with VDD bumps at
x = 25 + 50k um and VSS bumps at x = 50k um. Each bump is taken as a 16 um pad that feeds the M9
straps of its rail passing under it, at three points 7 um apart (scripts/bump_sources.py writes
them into the sign-off configuration). In make_signoff_13 that gave 462 feed points on VDD and
594 on VSS. The chip's bumps must be at least this dense over the macro. The worst VSS point lies
in the south-east corner, at the replay register files, about 25 um from the nearest VSS bump, and
the worst VDD point nearby, at an SRAM clock buffer near (212.7, 26.7) um, about 12 um from the
nearest VDD bump. The chip's bumps must be no farther from them. A sparser bump
map needs a new drop analysis.

The analyses ran at 0.7 V with the power of the workload at the typical corner, 191.47 mW for the
whole macro with each lane at 7.36 mW (make_signoff_13). The SRAM share of that power is an
estimate (see SRAM views).

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - level
     - limit
     - VDD
     - VSS
     - run
   * - lane, fed along its M5 straps
     - 0.7%
     - 0.168% (1.18 mV)
     - 0.151% (1.06 mV)
     - make_signoff_13
   * - top, fed at the bumps, with its lanes and macros as loads
     - 1.8%
     - 1.074% (7.52 mV)
     - 1.236% (8.65 mV)
     - make_signoff_13
   * - worst of both added
     - 2.5%
     - 1.242% (8.70 mV)
     - 1.387% (9.71 mV)
     - make_signoff_13

The specification's split hands the whole 2.5% to the two levels, so it leaves no drop for the
chip between its bumps and the macro's M9 straps. The sum of the two worst drops overstates the
total, because the worst points of the two levels are not on one path. The chip may use the
margin left on the measured figures only if the split is changed. No analysis ran at the slow
corner's 0.63 V.

Keep-outs and routing
---------------------

The macro uses every metal layer of the kit. Its signals route on M2 to M7, and over the lanes on
M6 and M7 only. Its grid covers M1, M2 and M5 to M9, and it carries no signal on M8 or M9. The
top's sign-off in make_signoff_13 found no signal net above M7 (routing). We read the layers
over the lanes from the final DEF of make_signoff_04, and the top's routing scripts have not
changed since. Its own cells, taps and rails reach the outline
on every side. We therefore ask the following of the chip.

- The chip routes no signal over the macro on any layer. It reaches the macro only at the edge
  pins and joins its supply to the M9 straps. The macro has no feedthroughs.
- The abstract blocks every layer that the macro uses, M1 to M9, over the whole outline, so the
  chip's router finds no gap between the macro's own shapes. Our top once routed through such gaps
  in a lane abstract and shorted to the lane's wiring (*First route of the top*, section Fourth
  route (route_04) and the ECO stage). A chip that builds its own abstract from the GDS must block
  the layers in the same way.
- The chip must keep its cells off the outline. Inside the top we keep 1 um between the top's
  cells and every macro and lane. No chip-level halo has been checked.

SRAM views
----------

The kit gives the three SRAM macros a typical Liberty view only (218 ps clock to output for the
256x256 banks) and no layout.

- Sign-off and our constraints derate the macros by 1.1 late and 0.9 early, where the cells take
  1.05 and 0.95, because the views are typical only. The specification budgets the slow corner at
  1.4 times typical (305 ps), the kit's cell ratio from TT to SS. Every timing figure through an
  SRAM, in sign-off, the own checks and the timing views, is therefore an estimate.
- The SRAM power in the IR analysis is each macro's Liberty power plus the specification's figure
  (4.0, 1.2 and 0.8 mW for a 256x256, 256x64 and 64x64 macro), also an estimate.
- The GDS holds empty cells for the macros, so DRC and LVS did not see inside the memories, and
  a layout of them must be merged into the GDS before manufacture.
- Simulation of the netlists uses our own behavioural models of the macros.

SRAM read path at 1.4 times typical
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification budgets the macros' access at SS as 1.4 times typical. Run sram_derate_06
timed release 1.5's layout flat at SS with the macros' late delay at 1.1, as sign-off does, and
at 1.4 (``make sram-derate``, record *SRAM read path under a 1.4 macro derate*). The top's ECO
stage repairs setup with the macros at 1.4. No macro path is negative at 1.4. The worst read keeps
36.0 ps, and the worst path into a macro, the replay write data, 64.9 ps. These are estimates on
the typical-only views.

.. list-table:: Worst setup slack at SS, sram_derate_06 (ps)
   :header-rows: 1
   :widths: 46 18 18 18

   * - group
     - func_a at 1.1
     - func_a at 1.4
     - func_b at 1.4
   * - bank reads into the lanes
     - 101.4
     - 36.0
     - 148.6
   * - bank reads into the top
     - 170.4
     - 105.0
     - 214.7
   * - replica reads into the lanes
     - 127.9
     - 62.5
     - 174.7
   * - replay reads (clk_dm)
     - 700.8
     - 635.4
     - 635.4
   * - addresses, enables and write data into every macro
     - 64.9
     - 64.9
     - 174.6

Hand-off package
----------------

``make handoff`` writes the package into build/handoff/lane/ and build/handoff/top/ from the
routed databases of the lane (its routing stage) and the top (its ECO stage), and builds them
first when they are out of date. The package is not committed. In the file names below LEVEL is
lane or top and DESIGN is ``bsd_lane`` or ``bsd_top``.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - file
     - what it is for
     - how it is made
   * - DESIGN.gds
     - routed layout. The top's has the lane's GDS merged in, and its SRAM cells are empty
     - the flow's final GDS, streamed from the final DEF with the kit's cells. The top's is then
       merged with the lane's
   * - DESIGN.lef
     - abstract with the pins, and every layer that the level uses blocked over its outline, for
       the chip's floorplan and routing
     - written from the routed database
   * - DESIGN.v
     - routed netlist without physical cells (no fill, tap or decap), for simulation,
       equivalence and timing. The top's netlist holds the lanes as ``bsd_lane`` instances
     - written from the routed database
   * - DESIGN_physical.v
     - routed netlist with the physical cells, for LVS and physical checks
     - the flow's final netlist
   * - DESIGN_SS.spef, DESIGN_TT.spef, DESIGN_FF.spef
     - parasitics of the level's own wires. For flat timing the lane's file is read once for each
       u_lane instance. The kit's extraction rules hold a single process corner, so the three
       files are one extraction under the names that sign-off reads
     - extracted from the final DEF with the extraction that sign-off uses, then copied under the
       TT and FF names
   * - DESIGN_func_a.sdc, DESIGN_func_b.sdc, DESIGN_scan_shift.sdc
     - constraints of each mode as read on the layout, with the port delays counted from the
       registers nearest the mean clock arrival
     - the project's constraints, read on the routed database with its final extraction and
       written out
   * - bsd_lane_SS.lib, bsd_lane_TT.lib, bsd_lane_FF.lib
     - timing view of the lane at each corner. One view serves every mode of the top (the three
       mux inputs open, scan_en free), with every lane clock, clk_scan included, through the
       lane's tree
     - written from the routed lane one corner per session, without port drivers or derates. The
       top is signed off with these views
   * - bsd_top_func_a_SS.lib, bsd_top_func_a_TT.lib, bsd_top_func_a_FF.lib
     - timing view of the top in func_a at each corner, for the chip's timing
     - written from the top's routed database, its extraction and the lane views, one corner per
       session, without port drivers or derates, which the chip applies itself
   * - bsd_top_func_b_SS.lib, bsd_top_func_b_TT.lib, bsd_top_func_b_FF.lib
     - timing view of the top in func_b at each corner
     - as for func_a
   * - bsd_top_scan_shift_SS.lib, bsd_top_scan_shift_TT.lib, bsd_top_scan_shift_FF.lib
     - timing view of the top in scan_shift at each corner, which times the tester's ports
     - as for func_a

The sizes below are those of the package that make_signoff_13's hand-off step wrote (release
1.5), without its logs. The lane's files have the sizes they had in release 1.0.1. The three SPEF
files of a level are the same extraction, and they are equal byte for byte.

.. list-table:: File sizes in bytes, hand-off step of make_signoff_13
   :header-rows: 1
   :widths: 52 24 24

   * - file
     - lane
     - top
   * - DESIGN.gds
     - 37,145,424
     - 190,725,896
   * - DESIGN.lef
     - 128,250
     - 105,694
   * - DESIGN.v
     - 3,210,084
     - 8,111,008
   * - DESIGN_physical.v
     - 6,882,807
     - 42,178,412
   * - DESIGN_SS.spef, DESIGN_TT.spef, DESIGN_FF.spef, each
     - 41,097,826
     - 138,881,803
   * - DESIGN_func_a.sdc
     - 142,374
     - 564,912
   * - DESIGN_func_b.sdc
     - 142,374
     - 564,912
   * - DESIGN_scan_shift.sdc
     - 145,621
     - 142,214
   * - bsd_lane_SS.lib, bsd_lane_TT.lib, bsd_lane_FF.lib
     - 1,954,421, 1,990,982, 1,994,844
     - none
   * - bsd_top_func_a_SS.lib, bsd_top_func_a_TT.lib, bsd_top_func_a_FF.lib
     - none
     - 758,987, 761,500, 755,024
   * - bsd_top_func_b_SS.lib, bsd_top_func_b_TT.lib, bsd_top_func_b_FF.lib
     - none
     - 758,978, 761,536, 755,052
   * - bsd_top_scan_shift_SS.lib, bsd_top_scan_shift_TT.lib, bsd_top_scan_shift_FF.lib
     - none
     - 765,784, 768,033, 752,286

The top has a shift view, because the functional views have no arcs for clk_scan, scan_en and
scan_out, so a chip timing shift with them would leave the tester's ports untimed. In release 1.0
the lane views carried clk_scan ideal inside the lane, so the shift view gave scan_out 173.5 ps
early at SS (views_02). Since release 1.0.1 the lane views propagate clk_scan through the lane's
tree, and the top's views are written with them. The layout flow keeps release 1.0's lane views,
so the top's tree and ECO stage are made with the older views, and its sign-off judges the layout
with the new ones.

Timing view against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We read the SS and FF views of every mode in the package against flat timing of the release
layout, the top's netlist with its eight routed lanes, both with the package's extraction of the
top (run views_07 on release 1.5's layout, *Timing views against flat timing*). The flat side reads one joined SPEF of the
flat design and carries the 4 fF output load in its parasitics, as a chip reads the view at its
load plus the pin's capacitance. The table gives the difference of each port group, the view's
figure less the flat one, which is the error that the chip's timing carries when it reads the
views. TT and derated timing were not compared.

.. list-table:: Difference, view less flat, views_07 (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - port group and figure
     - func_a, func_b at SS
     - func_a, func_b at FF
     - scan_shift at SS
     - scan_shift at FF
     - the view is
   * - stream inputs, setup and hold
     - -0.8 to +0.8
     - -0.2 to +0.3
     - -0.7 to +0.9
     - -0.2 to +0.3
     - within 0.9 ps. rp_tready's hold is 0.7 to 0.8 ps optimistic at SS
   * - stream outputs, latest
     - -0.8 to +0.9
     - -0.1 to +0.8
     - -0.3 to +1.1
     - 0.0 to +0.9
     - within 1.1 ps. rp_tvalid, rp_tuser and rp_tdata are up to 0.8 ps optimistic at SS in func_a
       and func_b
   * - stream outputs, earliest
     - -0.8 to 0.0
     - -0.2 to +0.1
     - -0.9 to -0.1
     - -0.5 to 0.0
     - at most 0.1 ps later
   * - minimum period of the mode's core clock
     - -20.8
     - -0.7
     - no core clock
     - no core clock
     - optimistic
   * - minimum period of the idle core clock
     - +4.7 to +6.5
     - +2.3 to +3.0
     - +4.7 to +6.5
     - +2.3 to +3.0
     - pessimistic
   * - insertion of the mode's core clock
     - 0.0 to +0.1
     - 0.0
     - no core clock
     - no core clock
     - the same
   * - latest insertion of the idle core clock
     - +280.0 to +282.8
     - +187.7 to +190.3
     - +280.0 to +282.8
     - +187.7 to +190.3
     - read by no check
   * - clk_fe and clk_dm, insertion and minimum period
     - -0.8 to +0.8
     - -0.2 to +0.5
     - not in shift
     - not in shift
     - within 0.8 ps
   * - scan_in and scan_en, setup and hold
     - static
     - static
     - -0.2 to +0.3
     - -0.1 to +0.1
     - within 0.3 ps
   * - scan_out, latest and earliest
     - static
     - static
     - +0.8, -0.5
     - +0.4, -0.2
     - pessimistic
   * - clk_scan insertion
     - static
     - static
     - -0.1 to 0.0
     - 0.0
     - the same
   * - clk_scan minimum period
     - static
     - static
     - +36.3
     - +315.1
     - pessimistic

The margins that integration adds, measured in views_07:

.. list-table:: Margins to add to the views, views_07
   :header-rows: 1
   :widths: 22 26 26 26

   * - mode
     - setup, SS
     - setup, FF
     - hold, SS and FF
   * - func_a
     - the block's minimum period on clk_a is 845.5 ps, 20.8 ps over the view's 824.7 ps. Add
       0.8 ps to the latest output times of rp_tvalid, rp_tuser and rp_tdata
     - the block's minimum period on clk_a is 494.5 ps, 0.7 ps over the view's 493.8 ps
     - add 0.8 ps to rp_tready's hold at SS. No output's earliest figure is later than flat timing
       by more than 0.1 ps
   * - func_b
     - the block's minimum period on clk_b is 848.9 ps, 20.8 ps over the view's 828.1 ps. Add
       0.8 ps to the replay outputs, as for func_a
     - the block's minimum period on clk_b is 495.8 ps against the view's 495.2 ps, 0.7 ps before
       rounding
     - as for func_a
   * - scan_shift
     - none (clk_scan's period in the view is larger)
     - none
     - add 0.7 ps to rp_tready's hold at SS, otherwise as for func_a

The minimum period figure cannot stand in the top's view: its writer takes the top's registers'
paths, and the worst path of the core clock lies inside a lane at SS (u_power_step.square_a[92] to
energy_accumulator[26]) and ends in one at FF (a bank read into lane 7's input register). In
release 1.0's comparison (views_02) the outputs read up to 14.7 ps late and scan_out 173.5 ps
early. The first came from that comparison's flat side, which lacked the 4 fF, and the second from
the lane views' ideal clk_scan, which 1.0.1 corrects.

Open points
-----------

- Sign-off runs the DRC deck on a draw of windows. All 78 of the lane's windows have been checked,
  in 16 runs of the check that held 14 different draws. Release 1.5's top has been checked in
  267 of its 1,334 windows, the draw of make_signoff_13. The 799 windows of the record *DRC window
  draws* were checked on release 1.0's layout. Markers in rules that stock blocks break too were
  not judged.
- The SRAM views are typical only, so every figure through an SRAM is an estimate. The read path
  passes at 1.4 times typical, and its worst path keeps 36.0 ps (sram_derate_06, release 1.5's
  layout on the joined flat parasitics).
- The top's views take the core clock's minimum period from the top's registers, 20.8 ps under
  the block's at SS and 0.7 ps at FF, and read the replay port up to 0.8 ps optimistic at SS
  (views_07). See Timing view against flat timing for the margins.
- The top's layout is closed with lane views that leave clk_scan ideal inside the lanes, and
  signed off with the corrected views.
- Flat timing gives 14.0 ps of setup at SS in func_a, where the top's sign-off with the lane views
  gives 23.0 ps, and 9.8 ps of hold at FF in every mode, against 9.0 ps in the top's sign-off
  (own checks and sign-off of make_signoff_13). Both find the worst func_a path inside the
  decision unit (u_decision.sum_value[1][1] to peak_value[1][30] flat, peak_value[1][29] in
  sign-off). Flat timing reads the joined extraction of the top and its lanes, and we have not
  traced the 9.0 ps between the two.
- in_data[113] to in_data[127] and rp_tdata[99] to rp_tdata[127] are out of bit order and one M4
  track (0.048 um) from their neighbours (see Pins).
- The configuration-error flag is cleared only by rst_core_n, since no packet clears it.
- No drop analysis ran at the slow corner's 0.63 V.
- No chip-level halo has been checked.
