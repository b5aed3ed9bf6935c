# Hearthstone-BSD

Hearthstone-BSD is the transmit-burst start detector of an NR-U handset modem. While the
demodulator sleeps, it watches four 20 MHz LBT subbands on four receive antennas, finds the start
symbol of a gNB burst, and replays the buffered samples from that symbol to the demodulator. It is
built in ASAP7 at 1,105.92 MHz (clk_a) or 983.04 MHz (clk_b) as eight hardened lane partitions
(`bsd_lane`) and a top (`bsd_top`) with 18 SRAMs, in three modes (func_a, func_b, scan_shift) on one
layout.

<img src="doc/images/top_layout.png" height="480" alt="routed top"> <img src="doc/images/lane_layout.png" height="360" alt="routed lane">

The top (left, first routed run, not closed) and one lane (right, routed), drawn by
`flow/common/picture.tcl` and reduced by `make doc/images/top_layout.png`.

**The design is not signed off.** No level has a SIGNOFF PASS yet. The lane is routed and passes
every sign-off check but its own mutant draw; the top is routed and misses its scan_out bound
and its drop limit. Open items are listed below and in `signoff/pending`.

## Targets and measured results

Figures come from the runs named; the runs table and records are in `runs/`.

| target | specification | measured | run (RTL commit) |
|---|---|---|---|
| hypothesis time, 64-offset window | at most 2,300 core cycles | 2,223 (ingress to first replay beat, an upper bound) | bench workload (13fc520) |
| bench | every run passes | 12 of 12, assertions on | `make bench` (ac9f757) |
| coverage | 90% lines and branches | 99.25% lines, 98.0% branches | fn_tbmut2 (13fc520) |
| mutants, top draw | 85% of 30, 70% of 20 | 26 of 30, 14 of 20 | mut_tbmut2 (13fc520) |
| mutants, lane draw | 85% of 30, 70% of 20 | 24 of 30, 13 of 20 (missed) | signoff_lane_04 (ac9f757) |
| lane setup, SS, worst of func_a, func_b, scan_shift | not negative | +22.7 ps | signoff_lane_04 (ac9f757) |
| lane hold, FF, every mode (8 ps uncertainty) | not negative | +10.9 ps | signoff_lane_04 |
| top setup, SS, func_a / func_b | not negative | -67.3 ps / -67.8 ps, only on scan_out[4..7] (open) | top route_02 sign-off timing and layout (6ee0da8) |
| top hold, FF | not negative | +10.35 ps | top route_02 |
| top insertion delay, lane-to-top skew | 590 ps, 100 ps | 532 ps worst, lanes 29 to 68 ps after top registers (extracted, SS) | top route_02 |
| insertion delay, port to flop through the mux | at most 590 ps | lane part 229.6 ps (its share 296 ps); flat not measured | check-clock-targets-lane |
| skew within a lane / lane to top | 80 ps / 100 ps | 9.4 ps / not measured | check-clock-targets-lane |
| Gray pointer buses | 800 ps, 120 ps bit to bit | 129.5 ps, 30.0 ps (placed top, estimated wires) | check-gray-skew (6ee0da8) |
| SLVT share | at most 32% per level | lane 2.65% (routed), top 0.14% (placed) | check-vt-mix |
| lane utilization, outline | 62%, 2.5:1, M1 to M5 | 61.9%, 51.84 x 129.6 um, M2 to M5 | signoff_lane_03 (13fc520) |
| channels at the top | at most 8 um | 6.48 um between lanes | check-floorplan-top |
| static drop, lane share | 0.7% | 0.155% at 7.46 mW (7.42 mW in signoff_lane_04) | signoff_lane_03 (13fc520) |
| static drop, top share | 1.8% | 11.46% VDD, 4.49% VSS at the replay register files (missed) | top route_02 |
| clock mux pulses during switches | none under 452.112 ps | none at any of the nine muxes, core resets included (synthesized netlists) | clock-switch (b695415) |
| samples across a functional switch | none lost or duplicated | 0 of 11,518 | clock-switch (b695415) |
| control outputs after reset, from X | none unknown | none unknown (RTL and synthesized netlists) | reset-check |
| scan chains | every flop on a chain | 39,810 flops on 8 chains, each shifts its pattern | scan-shift (placed netlists) |
| top size | about 14,000 own cells | 35,753 cells (9,691 registers) | synthesis (ac9f757) |

signoff_lane_04 is a whole sign-off run of the lane rebuilt from a clean checkout of ac9f757: 25
checks pass and only mutants fail (SIGNOFF FAIL, listed as pending). signoff_lane_03 is the same run
on the RTL before the clock-mux reset change; its gate simulation failed on an assertion that fired
before reset, fixed in ac9f757. SRAM timing and power rest on the kit's typical-only macro
views and are estimates.

## What is closed and what is open

Closed: the specification, interface notes and review table (`doc/`), the reference model and
Murphi models, the RTL of both levels at full size, the self-checking bench with its mutant and
coverage bars at the top, constraints for the three modes of both levels, synthesis and
equivalence of both levels, the flow through placement with its floorplan and early sign-off
checks (all in CI), the lane through routing and GDS, the clock-switch measurement.

Open:

- The top's sign-off timing and layout run fails two items: scan_out[4..7] miss their mission-mode
  800 ps bound by 67 ps, and the static drop at the replay register files is 11.46% against 1.8%.
  Its whole sign-off (bench, gate simulation, DRC, LVS and the rest) has not run. The clock trunks
  carry the double-width rule but were routed at default width.
- The lane's own mutant draw (24 of 30, 13 of 20) is under its bars.
- Flat timing of the placed top with the lanes fails (-137.7 ps func_a, hold -12.3 ps at FF) with
  estimated wires and ideal clocks; flat insertion delay and lane-to-top skew wait for the top's
  closed tree.
- On the stitched netlists, scan_out is unknown after reset, since each chain ends on a lane flop
  with no reset.
- The top has 35,753 cells of its own against a planned 14,000; the locked figure is 28,000 and
  sign-off's size check allows 42,000.
- Hand-off views (Liberty of the routed lane per corner, top GDS with fill, SPEF, SDC per mode) are
  built by the flow but not released.

## Building

    make ci            # what continuous integration runs (.ci/run calls it)
    make bench         # the testbench, all runs, assertions on
    make model         # the Murphi models (needs the Debian package rumur; not in CI)
    make final-lane    # the lane through routing and GDS
    make signoff       # whole sign-off of lane and top (outside CI)

The project needs the installed sign-off command `signoff`, Verilator, OpenROAD, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, four-state
simulation and equivalence tools, with their versions and the steps each runs, are described in
`tools/README.rst`. `rumur` is installed from Debian for `make model`.
