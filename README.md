# Hearthstone-BSD

Hearthstone-BSD is the transmit-burst start detector of an NR-U handset modem. While the
demodulator sleeps, it watches four 20 MHz LBT subbands on four receive antennas, finds the start
symbol of a gNB burst, and replays the buffered samples from that symbol to the demodulator. It is
built in ASAP7 at 1,105.92 MHz (clk_a) or 983.04 MHz (clk_b) as eight hardened lane partitions
(`bsd_lane`) and a top (`bsd_top`) with 18 SRAMs, in three modes (func_a, func_b, scan_shift) on one
layout.

<img src="doc/images/top_layout.png" height="480" alt="routed top"> <img src="doc/images/lane_layout.png" height="360" alt="routed lane">

The routed top (left) and one routed lane (right), drawn by `flow/common/picture.tcl` from the
layouts of commit bd6ef57 and reduced by `make doc/images/top_layout.png`.

**Both levels are signed off on the layouts of commit bd6ef57.** A clean checkout of bd6ef57 was
rebuilt from synthesis to GDS and hand-off views, and `signoff run --record` gave SIGNOFF PASS for
`bsd_lane` (26 checks) and for `bsd_top` (29 checks, its lanes' run included), in func_a, func_b
and scan_shift at the slow and fast corners. The own checks of `make signoff` passed on the same
layouts. The routed scan shift and reset check ran with the netlist writer of 6f32747, which
leaves out filler cells. The steps of `make signoff` were run one by one in that checkout, not
as one `make signoff` call. Later commits change checks, CI and documents, and ab67f73 moves
repeated steps of the layout scripts into shared procs; rebuilt from the release's placement,
that commit gave the same DEF, netlist and SPEF byte for byte and the same GDS by stream
comparison (`verify_ab67f73` in `runs/runs.csv`).

## Targets and measured results

Figures come from the runs named; the runs table and records are in `runs/`. `release` is the
sign-off of a clean checkout of bd6ef57, rebuilt from synthesis to GDS (`signoff run --record`
on each level, then the own checks of `make signoff` on the same layouts).

| target | specification | measured | run |
|---|---|---|---|
| hypothesis time, 64-offset window | at most 2,300 core cycles | 2,223 (ingress to first replay beat, an upper bound) | bench workload, release |
| bench | every run passes | 12 of 12, RTL and netlists (gate simulation 24 of 24 at each level) | release |
| coverage | 90% lines and branches | lane 99.16% / 97.04%, top 99.26% / 98.08% | release |
| mutants, lane draw | 85% of 30, 70% of 20 | 29 of 30, 17 of 20 | release |
| mutants, top draw | 85% of 30, 70% of 20 | 26 of 30, 15 of 20 | release |
| lane setup, SS, every mode | not negative | +22.7 / +132.3 / +537.5 ps (func_a / func_b / scan_shift) | release |
| lane hold, FF, every mode (8 ps uncertainty) | not negative | +10.9 ps | release |
| top setup, SS, func_a / func_b / scan_shift | not negative | +16.5 / +75.2 / +92.3 ps | release |
| top hold, FF, every mode | not negative | +10.9 ps | release |
| insertion delay, port to flop through the mux (flat, SS) | at most 590 ps | 521.6 ps func_a, 525.1 ps func_b (lane part 231.1 ps of its 296 ps share) | release, check-clock-targets |
| skew within a lane / on lane-to-top paths (flat, SS) | 80 ps / 100 ps | 8.4 ps / 49.1 ps func_a, 57.3 ps func_b (hold across the lane pins at FF at least 34.5 ps) | release, check-clock-targets |
| flat timing, top with eight lanes, every mode, SS and FF | not negative | setup +15.2 / +68.6 / +109.9 ps (SS), hold +9.7 ps (FF) | release, flat-timing |
| Gray pointer buses | 800 ps, 120 ps bit to bit | 301.3 ps, 43.3 ps (top final netlist, extracted) | release, check-gray-skew |
| SLVT share | at most 32% per level | lane 2.71%, top 0.09% (routed) | release, check-vt-mix |
| lane utilization, outline | 62%, 2.5:1, M1 to M5 | 61.4% (sign-off's count), 51.84 x 129.6 um, M2 to M5 | release |
| top outline, channels | floorplan, at most 8 um | 228.528 x 570.24 um, 6.48 um between lanes | release, check-floorplan-top |
| static drop, lane share | 0.7% | 0.169% at 7.42 mW | release |
| static drop, top share | 1.8% | 1.26% on the worst rail, lanes and macros included | release |
| power (workload, typical, macros as estimates) | reported | lane 7.42 mW, top 191.2 mW (173.6 mW of it in lanes and macros, estimates) | release |
| DRC, LVS | clean | both levels: no marker in a judged rule, 0 shorts, 0 opens (the deck runs on a draw of windows: 36 of 78 in the lane, 267 of 1,334 in the top) | release |
| clock mux pulses during switches | none under 452.112 ps | none at any of the nine muxes, core resets included (routed netlists) | release, clock-switch-routed |
| samples across a functional switch | none lost or duplicated | 0 of 11,518 | release, clock-switch-routed |
| control outputs after reset, from X, clk_scan stopped | none unknown | none unknown on RTL, synthesized, placed and routed netlists | reset-check, release |
| scan chains | every flop on a chain | 39,926 flops on 8 chains, each shifts its pattern (routed netlists) | release, scan-shift-routed |
| top size | about 14,000 own cells | 35,727 cells (locked figure 28,000, size check passes at 1.5 times) | release |

SRAM timing and power rest on the kit's typical-only macro views and are estimates. Sign-off
charges each macro its Liberty power plus the specification's figure.

## RTL freeze

The RTL is frozen at commit ac9f757 (the files in `rtl/`). Later RTL changes need a reason from a
report, a review or a failing test. The outlines at freeze are:

| level | die width x height | utilization |
|---|---|---|
| `bsd_lane` | 51.84 x 129.6 um | 62% of the core at placement (61.4% by sign-off's count) |
| `bsd_top` | 228.528 x 570.24 um | 77% with the macros |

## What is closed and what is open

Closed: the specification, interface notes and review table (`doc/`), the reference model and
Murphi models, the RTL of both levels at full size (frozen), the self-checking bench with its mutant
and coverage bars met at both levels, constraints for the three modes of both levels, synthesis and
equivalence, the flow of both levels to GDS with the top's ECO stage, the hand-off views
(`make views`), whole sign-off of both levels, and the own checks (flat timing, insertion and
skew, Gray buses, Vt mix, floorplan and chains, scan shift, four-state reset, clock switch). CI runs
the function checks and both mutant draws, the flow through placement with its early sign-off and
own checks, and the runs that show the own checks failing on damaged inputs.

Open and noted:

- The DRC deck runs on a draw of windows, so parts of each die were not checked in this run;
  `signoff run --seed` draws others. Markers in rules that stock blocks break too are not judged.
- SRAM timing and power rest on typical-only views, and sign-off charges each macro its Liberty
  power plus the specification's figure. Figures through the SRAMs are estimates.
- The top has 35,727 cells of its own against a planned 14,000. The locked figure is 28,000, and
  sign-off's size check passes at 1.5 times that.
- The read path through the SRAMs has been timed with the constraints' 10% macro derate only.
  The review's case for a 1.4 times typical derate at SS (R14) has not been run.
- Flat hold at FF is 9.7 ps, 1.2 ps under the top's own figure with the lanes' views.
- The top's timing view is that of func_a. Whether the router kept the double-width rule on the
  clock trunks was not measured.
- Mutant survivors within the bars: 1 of 30 and 3 of 20 in the lane draw, which the specification
  lists with the reason that no port shows them, and 4 of 30 and 5 of 20 in the top draw.
- The hand-off views are built, not committed, so sign-off's rebuilt check has nothing to compare.

## Building

    make ci            # what continuous integration runs (.ci/run calls it)
    make bench         # the testbench, all runs, assertions on
    make final-lane    # the lane through routing and GDS
    make final-top     # the top through routing, its ECO stage and GDS (builds the lane first)
    make views         # hand-off views of both levels in build/views/LEVEL
    make signoff       # every level to GDS, the sign-off command on each, and the own checks
    make model         # the Murphi models (needs the Debian package rumur; not in CI)

The hand-off views are the GDS, abstract (LEF), netlist, SPEF, the constraints of each mode as
read on the layout, and a Liberty view for each corner (SS, TT, FF), each written in a session of
its own from constraints without port drivers. The top's Liberty view is that of func_a.

The project needs the installed sign-off command `signoff`, Verilator, OpenROAD, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, four-state
simulation and equivalence tools, with their versions and the steps each runs, are described in
`tools/README.rst`. `rumur` is installed from Debian for `make model`.
