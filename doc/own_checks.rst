Hearthstone-BSD own checks
==========================

The sign-off command does not simulate the design from an unknown state, and it does not shift the
scan chains. We cover both with simulations of our own, run by ``make reset-check`` and
``make scan-shift``. The make fragments and the simulator they call are listed with the tools
(``tools/reset_check.mk``, ``tools/scan_shift.mk``). Everything they write goes to
``build/own_checks_sim/``.

Four-state reset check
----------------------

The testbench (``tests/reset_check/bsd_reset_check_tb.sv``) powers up ``bsd_top`` with every
register and memory unknown. clk_a, clk_fe and clk_dm run, while clk_b and clk_scan stay low, so
only clk_a can bring up the core. test_mode and scan_en are 0, no beat is offered and rp_tready is
high. rst_core_n, rst_fe_n and rst_dm_n are asserted together for 64 clk_a cycles and released
together, 0.37 of a clk_a period after a rising edge. Each run is made with clk_sel 0 and again
with clk_sel 2 (test_mode 0), the power-up case of review finding R6.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - signals
     - window (clk_a cycles)
     - rule
   * - in_ready, rp_tvalid
     - from cycle 16 of reset to the release
     - exactly 0
   * - in_ready, rp_tvalid, rp_tlast, rp_tuser, scan_out, clk_ack of the top mux and of the eight
       lane muxes
     - 1,024 cycles, from cycle 48 after the release
     - no X or Z
   * - the nine clk_ack values
     - the same
     - 0 (clk_a)
   * - the nine mux outputs
     - a quarter period into every clk_a phase, the same cycles
     - equal to clk_a

The limit of 48 cycles covers the slowest release, that of the ingress write side. It passes a
foreign synchronizer of four clk_fe cycles, about 18 clk_a cycles. The top's clk_ack has no port,
so the testbench reads it from the mux's running flags.

The netlists keep LVT and SLVT cells, for which the PDK has no simulation models.
``scripts/vt_wrappers.py`` writes a wrapper for each such cell around its RVT model into the build
folder. The SRAM macros run on the project's own behavioural models in tb/models/. Cell delays are
off.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - design
     - clk_sel
     - result
   * - RTL of commit c66acf9
     - 0 and 2
     - pass, every output known from the release on
   * - synthesized lane and top netlists (RTL of commit 8b5bfda)
     - 0 and 2
     - pass, every output known from the release on
   * - stitched netlists written from the placed lane and top (``make reset-check-stitched``,
       flow of c575cf9, in CI)
     - 0 and 2
     - pass, every output known from the release on

In every passing run the outputs are unknown at the start and known by the first clk_a cycle of
reset. Each run takes under a second.

``make reset-check-fail`` runs the check on two damaged copies of the RTL in the build folder, and
both must fail:

- The reset of the replay output register's tag is removed. rp_tlast and rp_tuser stay unknown,
  and the check fails from cycle 49 (``rp_tlast x rp_tuser 00xxxxxxxxxxxxxx``).
- The clock mux flops reset to "clk_scan enabled", the R6 fault. No mux output ever follows clk_a,
  in_ready stays unknown and every clk_ack reads 2.

What the check leaves out:

- On the stitched netlists each chain ends on a lane flop with no functional reset. The top gates
  every scan_out with test_mode, so the port is 0 outside test. Before that gate was added
  in c575cf9, scan_out stayed unknown for the whole run.
- clk_b runs in no case, and clk_sel 1 at power-up is not run.
- Resets of one domain alone, and resets in mid-traffic, are covered by the testbench runs of the
  verification plan, not here.
- With cell delays off, glitches and synchronizer timing are not modelled.

Scan shift simulation
---------------------

The check runs on the stitched netlists of the placed lane and top, written from
``build/lane/3_place.odb`` and ``build/top/3_place.odb`` by ``scripts/write_netlist.tcl``.
``scripts/scan_chains.py`` then traces each top chain from scan_out back to scan_in. It passes scan
flops, buffers, inverters, lockup latches and the lane instances, counts flops and inversions, and
fails on any other cell, a constant, the wrong scan_in or a loop. It also fails unless every scan
flop of the top and of all eight lanes lies on a chain. The lengths and parities go to the testbench
(``tests/scan_shift/bsd_scan_shift_tb.sv``).

The testbench powers up on clk_a as the reset check does, with every clock running but clk_scan. It
sets test_mode to 1 while clk_sel is 0, starts clk_scan and then sets clk_sel to 2, so the switch
goes through the clock controller and the glitch-free muxes. All nine clk_ack values read 2 after 41
clk_a cycles. With scan_en at 1 it then shifts 5,489 bits at 100 MHz, the longest chain plus 512,
into all eight chains at once. Each chain gets its own pseudo-random pattern, so a swapped chain
would show. Bit s at scan_out must equal bit s - L + 1 of the pattern at scan_in, where L is the
chain's flop count, and inverted when the chain inverts an odd number of times. SDFHx1 has only a
QN output, so every flop inverts, and the inverters on the chain links count as well.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 16 18 16 14

   * - chain
     - lane
     - flops
     - top flops
     - inverts
     - bits checked
     - result
   * - 0
     - 0
     - 4,990
     - 1,195
     - no
     - 515
     - pass
   * - 1
     - 1
     - 4,991
     - 1,196
     - yes
     - 514
     - pass
   * - 2
     - 2
     - 4,991
     - 1,196
     - yes
     - 514
     - pass
   * - 3
     - 3
     - 4,992
     - 1,197
     - no
     - 513
     - pass
   * - 4
     - 4
     - 4,990
     - 1,195
     - no
     - 515
     - pass
   * - 5
     - 5
     - 4,992
     - 1,197
     - no
     - 513
     - pass
   * - 6
     - 6
     - 4,989
     - 1,194
     - yes
     - 516
     - pass
   * - 7
     - 7
     - 4,991
     - 1,196
     - yes
     - 514
     - pass

The table gives the run on the routed lane and the ECO database of the top, from the layouts of release
1.0 (``make scan-shift-routed`` in make_signoff_04). CI runs the same check on the placed
databases. Each lane holds 3,795 scan flops, 1,897 on its chain 0 and 1,898 on its chain 1. The
top holds 9,566. All 39,926 scan flops are on the chains. A full load takes about 50 us at
100 MHz. The run takes about 20 seconds.

Each top chain runs through a share of the top's clk_fe flops, then of its clk_dm flops, then of
its core flops near its lane, and last through the lane's two chains. A lockup latch stands at
each of the three changes of clock, 24 in all, and the chain leaves through a gate on test_mode
at the scan_out pin. The chains are about 5,000 flops long, against an estimate of 4,000, because
the top has 9,566 scan flops rather than 4,500.

``make scan-shift-fail`` damages a copy of the top netlist so that the first chain of lane 3 takes a
constant 0 instead of the top's share of chain 3. The trace fails with ``chain 3: net 1'b0 has no
driver``.
The shift with the lengths of the good netlist fails on chain 3 alone (``261 of 513 bits wrong at
length 4977, pattern not seen at any length``), and the other seven pass.

What the check leaves out:

- Cell delays are off, so the shift proves connectivity, inversion and the clock switch, not hold
  on the chain links or the lockup latch timing. Those belong to the scan_shift mode of static
  timing.
- Capture is not exercised. scan_en stays at 1 for the whole shift.
- It runs on the placed databases. The routed netlists, with their clock trees, are not run yet.
- The synchronizer and clock mux flops are outside the chains by design.
