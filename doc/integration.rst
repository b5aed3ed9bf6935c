Hearthstone-BSD integration notes
=================================

Hearthstone-BSD is handed over as one hard macro (``bsd_top``) that contains its eight lanes and 18
SRAMs. It sits between the channelizer (ingress stream on clk_fe, west edge) and the demodulator
(replay stream on clk_dm, east edge), and takes its core clock from the modem's two PLL outputs at
the south centre of the die. These notes list what the chip must provide and what it gets. The port
behaviour is in the interface specification, and the floorplan and budgets in the specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 54

   * - clock
     - frequency
     - entry
     - requirement
   * - clk_a
     - 1,105.92 MHz
     - south centre
     - must run whenever rst_core_n is asserted and whenever it is selected
   * - clk_b
     - 983.04 MHz
     - south centre
     - must run whenever it is selected. May stop otherwise
   * - clk_fe
     - 245.76 MHz
     - west edge, with the ingress pins
     - asynchronous to the core. Must run for the ingress port to move
   * - clk_dm
     - 737.28 MHz
     - east edge, with the replay pins
     - asynchronous to the core. Must run for the replay port to move
   * - clk_scan
     - 100 MHz
     - south edge
     - tester clock. Stopped (low) in func_a and func_b

Jitter and duty-cycle error of every clock must fit in its setup uncertainty, 3% of the period
(27.13 ps at clk_a, 30.52 ps at clk_b, 122.08 ps at clk_fe, 40.70 ps at clk_dm), with hold at 8 ps.
clk_a and clk_b enter on matched M7 trunks, so their pins should be driven with matched insertion on
the chip side. Insertion from the clk_a and clk_b pins to every core flop is at most 590 ps in both
functional modes.

Resets
------

rst_core_n, rst_fe_n and rst_dm_n are asynchronous and active low. The block synchronizes each of
them into every domain it affects, so the chip needs no reset sequencing beyond these rules:

- Every reset pulse must be at least 3 ns long.
- At power-up, hold rst_core_n asserted with clk_a running. clk_sel may have any value, and clk_b and
  clk_scan may be stopped.
- The three resets may be released in any order, and each may be asserted alone at any time.
- After rst_core_n, the modem must send for each subband a TIMING packet, the ALLOWED mask,
  THRESHOLD if the defaults (T = 2.0, R = 4.0) do not suit, and a replica page for each allowed start
  symbol. Nothing arms before that. A page written without valid slot timing is mapped whatever its
  parity and then serves only slots of that parity, so pages written before TIMING must carry the
  parity of the slot in which their symbol will be used.
- After rst_fe_n alone, each subband needs a TIMING packet again. Configuration is kept. An open
  replay ends with an abort end beat.
- After rst_dm_n alone, nothing needs to be sent. An open replay ends without an end beat, and the
  next replay starts with a first beat.

Clock switching
---------------

The modem picks clk_a or clk_b per RF channel. The block has no status output for the switch, so the
modem keeps to fixed times. The controller waits for a moment when no pass runs, at most one
hypothesis (2.34 us at clk_b), and then needs about 40 core cycles for the mux handshakes.

#. Make sure the target clock is running.
#. Change clk_sel (0 clk_a, 1 clk_b).
#. Keep clk_sel stable and both clocks running for at least 3 us.
#. The clock that was left may then stop. clk_b and clk_scan must not stop before the switch away
   from them has completed.

While the core clock stops the ingress FIFO absorbs the stream (17 beats). A target clock that does
not run leaves the core without a clock, the FIFO fills and in_ready falls until the clock starts.

The ingress and replay ports keep running through a switch, and no sample is lost or duplicated. A
hypothesis is delayed by about 40 core cycles at most.

Scan
~~~~

#. Stop the stream traffic and assert rst_fe_n and rst_dm_n, because test_mode switches the clk_fe
   and clk_dm domains to clk_scan through plain test muxes.
#. Set test_mode to 1, start clk_scan, then set clk_sel to 2 and wait 3 us.
#. Shift with scan_en, scan_in[7:0] and scan_out[7:0] on clk_scan (4 ns of input and output delay).
   The eight chains are about 4,000 flops each, and they invert.
#. To leave, set clk_sel to 0 or 1 while test_mode is still 1, wait 3 us, then set test_mode to 0,
   release rst_fe_n and rst_dm_n, and assert rst_core_n to clear the core.

test_mode may change only while clk_sel does not name clk_scan. Lowering test_mode while clk_sel is
still 2 moves every mux to clk_a without the controller's hold and can enable two inputs of a mux at
once, so that order must be kept.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers. An input delay is the
time the chip may take outside the block up to the input pin, and an output delay the time it needs
after the output pin. Every input is characterized with a BUFx2_ASAP7_75t_R
driver and every output with a 4 fF load.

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

The demodulator must accept the replay as the interface specification states. rp_tready may be held
low for 12 us from the first beat of a replay without an overrun, and on average the demodulator must
take 30.72 M beats/s for each subband in use.

Hand-off views
--------------

``make views`` builds every view of both levels from a clean checkout into build/views/, after the
flow has reached a routed and signed-off database. ``make signoff`` runs the whole flow and sign-off
first.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - levels
     - content
   * - GDS
     - lane, top
     - top GDS with the lane and the kit's cells and macros merged
   * - LEF
     - lane, top
     - abstracts with pins and obstructions. The top's supply pins are on M9
   * - Liberty
     - lane, top
     - timing models at SS and FF for func_a, func_b and scan_shift
   * - netlist
     - lane, top
     - routed Verilog netlists, scan stitched
   * - SPEF
     - lane, top
     - parasitics extracted from the routed layouts
   * - SDC
     - lane, top
     - one file per mode (func_a, func_b, scan_shift) from constraints/

SRAM timing in every view rests on the kit's typical-only macro models, so it is an estimate.

Power
-----

The top takes its supply from bumps on M8 and M9 at about 50 um pitch. The core supply is 0.63 V at
the slow corner. Static IR drop is limited to 2.5% per rail, shared as 0.7% in a lane and 1.8% in the
top.

.. list-table:: SRAM power used for IR drop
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

Cell power is not yet known. It will come from the workload run's activity on the routed netlists.

What is open
------------

- The lane is routed and has passed sign-off's timing and layout checks. The top is placed and has
  no clock tree in its recorded runs, so every top and flat timing figure is an estimate, and flat
  timing fails on it today. The design is not signed off.
- The top is 2.5 times its planned size and above the cells figure of its limits, though within the
  sign-off size check. The specification gives the figures.
- NUM_OFFSETS stays at 16. The lane outline (49 x 122.04 um) follows the synthesized area.
- SRAM timing rests on typical-only models, budgeted at 1.4 times typical.
- The configuration-error flag is cleared only by rst_core_n. There is no packet to clear it.
- An incomplete replica page blocks the subband's page writes until a fe or core reset.
- There is no status output for a clock switch, so the modem waits the fixed 3 us.
- Only scan shift is constrained. The synchronizer and clock-mux flops are not on the chains.
