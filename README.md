# Hearthstone-BSD

Hearthstone-BSD is the transmit-burst start detector of an NR-U handset modem. While the
demodulator sleeps, it watches four 20 MHz LBT subbands on four receive antennas, finds the start
symbol of a gNB burst, and replays the buffered samples from that symbol to the demodulator. It is
built in ASAP7 at 1,105.92 MHz (clk_a) or 983.04 MHz (clk_b) as eight hardened lane partitions
(`bsd_lane`) and a top (`bsd_top`) with 18 SRAMs, in three modes (func_a, func_b, scan_shift) on one
layout. It is handed to chip integration as one hard macro, the top with its lanes inside.

<img src="doc/images/top_layout.png" height="420" alt="routed top with its eight lanes">

The routed top of release 1.0 and 1.0.1 (the same layout), 228.528 x 570.24 um, with the eight
lanes in four rows around the SRAM spine. Drawn by `flow/common/picture.tcl` from the layout of
make_signoff_04 and reduced by `make doc/images/top_layout.png`.

## Release 1.1

Release 1.1 adds a configurable replay lead-in. A LEAD configuration packet (opcode 6, lead in
in_data[6:0], 0 to 127 sample-times) makes each subband in use replay from S + o_peak less
min(lead, count at S), where the count is the samples written into its buffer since its last core
or fe reset (interface specification, section Replay lead-in). Lead 0, the value after a core
reset, gives release 1.0's output. The change is a functional ECO on release 1.0's routed top. The
RTL, model and testbench changes are patches in `eco/` that make applies to a copy
(`make eco-source`, in `build/eco/src`), the ECO is a script on the routed database
(`make eco-lead final-top-lead`, in `build/top_lead`), and `signoff/top_lead.toml` signs it off
against the release layout with the top's locked limits, a `[frozen]` table and goals on cells
added, cells moved and nets rerouted. The lanes, ports, memories and release 1.0's sources are
unchanged, so make still builds release 1.0 first, and release 1.0 stays buildable from its tag.
`make signoff` now also builds top_lead and its hand-off package (`make handoff-lead`), signs it
off and runs the own checks on its layout.

**Release 1.1 is commit 4cc4de9.** Its release run, make_signoff_07 (`make signoff` on a clean
clone of 4cc4de9 beside the locked limits, `build/` linked to an empty folder, one call,
137 minutes; record *Release sign-off with make signoff*, `runs/release_signoff.rst`, section
Release 1.1), passed all 18 steps:

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS top_lead: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's layout in make_signoff_07 is layout 32 of the fourth ECO round (record *Release 1.1:
the lead-in ECO on the routed top*, `runs/eco_lead.rst`, section The fourth round), made and
signed off as top_lead_32 on the working build with the same scripts; the release run's final DEF and netlist of top_lead are byte-identical to layout 32's. What passes:
setup (worst +19.2 ps over every mode and corner) and hold (worst +9.4 ps), electrical and the
clock checks (worst clock slew 37.9 ps, at most 60), bench (all 23 runs, the 12 of release 1.0
as the design's bench and the 11 lead-in runs as a second one), coverage, mutants, gate
simulation, equivalence of the ECO netlist with the patched copy's synthesis and with the patched
RTL, the frozen table (ports, pins, pin order, outline, placement and clock tree, with the new
flops and leaf buffers listed), LVS, DRC, routing, grid, IR drop, levels, record and the rest, and
the goals: cells added 1,104 (at most 1,500), moved 0, and nets rerouted 1,271 (at most 1,300).
`signoff/pending` had no row left and has been taken out (4cc4de9).

The ECO adds 1,104 cells (231 registers, the cells of their cones, copies of shared buffers, 11
buffers for new loads of old signals, 10 leaf buffers of the core tree, 10 scan buffers and 10
scan enable buffers by script, and repair's), moves and removes no start cell, and routes the
1,271 nets whose wiring changed with every other net held. What the fourth round changed, from
layout 22 (which rerouted 1,549 nets, 311 of them held nets that the router needed again):

- The new cells go only onto sites whose inner M2 tracks carry no held wiring
  (`scripts/eco_route.py occupied` lists the wired stretches of each row of release 1.0's top;
  the fillers over them stay). The router then reaches every new pin, and one held net, which a
  violation in its first round named, was routed again, against 311.
- The global placer's density in the smaller room is 0.7, a cell that the legaliser moves more
  than 10 um after repair goes back with room made beside it, and each new leaf buffer drives at
  most 32 flops in a group no wider than 30 um, which keeps the new leaf nets' clock slew and
  skew within bounds (records of layouts 23 to 31 give what each step mended).

Own checks on the ECO's layout in make_signoff_07: flat timing passes in every mode (setup at SS +15.2 / +71.1 / +127.6 ps in
func_a / func_b / scan_shift, hold at FF +10.9 ps), and so do the flat clock targets (insertion
552.2 / 552.8 / 542.2 ps), the Gray buses' skew and the Vt mix; scan shift through all eight chains
passes (40,157 flops, 5,632 shift cycles), the four-state reset check passes at clk_sel 0 and 2,
every chain keeps one run per clock with a lockup latch at each change (9,797 top scan flops on
chains), no new wire comes closer than the trunk rule's 64 nm to a clock trunk, and the clock
switch simulation loses none of 11,518 samples.

<img src="doc/images/eco_lead_region.png" height="420" alt="new cells and rerouted wires of the lead-in ECO">

The region that the new cells span (73.3 to 126.6 um across, 140.3 to 427.6 um up), with only the new cells, the macros and the
rerouted wires drawn, by `flow/top/eco_picture.tcl` from layout 32.

| target | specification | 1.1 (make_signoff_07; top_lead_32 gave the same) | 1.0.1 (make_signoff_05) |
|---|---|---|---|
| bench | every run passes | 23 of 23 (12 + 11 lead-in runs) | 12 of 12 |
| top setup, SS, worst of func_a / func_b / scan_shift | not negative | +19.2 ps | +21.2 ps |
| top hold, FF | not negative | +9.4 ps | +9.4 ps |
| slew | at most 0.32 ns | none over | none over |
| clock slew | at most 60 ps | 37.9 ps | |
| equivalence (equiv, rtl) | proved | passes | passes |
| frozen (ports, pins, pin order, outline, placement, clock tree) | unchanged | passes | not applicable |
| cells added / moved / removed | at most 1,500 / 0 / - | 1,104 / 0 / 0 | |
| nets rerouted | at most 1,300 | 1,271 | |
| flat timing, SS setup func_a / func_b / scan_shift, FF hold | not negative | +15.2 / +71.1 / +127.6 ps, hold +10.9 ps | +15.2 / +72.6 / +127.6 ps, +11.0 ps |
| insertion, flat, SS, func_a / func_b / scan_shift | at most 590 ps | 552.2 / 552.8 / 542.2 ps | 535.1 / 536.4 / 542.0 ps |
| lane-to-top skew and hold, flat func_a | 100 ps | 35.5 ps, hold 60.9 ps | 35.6 ps, 60.8 ps |
| scan chains | every flop on a chain | 40,157 flops on 8 chains shift | 39,926 |
| clock trunks, M6 and M7 | double spacing | nothing closer than 64 nm | none |

The hand-off package of 1.1 (`make handoff-lead`, in build/handoff_lead) and the clock switch
simulation on the ECO's netlists passed in make_signoff_07 (0 of 11,518 samples lost). Release 1.1's earlier
release run, make_signoff_06 (clean clone of d658c48, layout 22), passed lane and top and failed
top_lead on levels and record, from a lane GDS streamed again after the lane's sign-off (mended by
2b24bc2), with the goal on nets rerouted open (1,549). CI ran on a clean clone of ff7fc8c
(`PATH` alone, an empty `HOME`): 27 steps passed, 0 failed. On a clean clone of b4f81a7 (the same
way, beside a sign-off run) 26 of 27 steps passed: mutants-top stopped with an error of the
sign-off command's mutant runner (`the bench did not start: ... Text file busy`; its cause was not
looked into), and the same step, run again alone in that clone, passed (2 of 2 items). CI has not
run on the commits from 95336a7 on; they change the ECO's placement script, its make rule, a
routing helper, the pending list and records, and CI uses the scripts only as copied files of the
patched copy. 8be3250, after the release commit, only gathers a repeated computation of the
placement script into one proc; the placement stage run again with it wrote layout 32's placed
DEF byte for byte.

## Release 1.0.1

Release 1.0.1 is commit 9c043da (tag v1.0.1). Its design, flow, constraints and checks are
those of commit d5401fa; the commits between add records and documents, a line in
`tools/README.rst`, and the report folder of two damaged-input runs (a388d38), which no sign-off
step runs. The CI run of 7fb81e1 (clean clone, `PATH` alone) passed 23 of 23 steps in 4,207 s
beside the release run. `runs/signoff.csv` was written again by make_signoff_05 and came out the
same as 1.0's.

Release 1.0.1 corrects the lane's timing views and the own checks that judge the flat design, and keeps the RTL and the
layout of release 1.0: the final DEF of both levels, the top's final netlist and extraction and
its ECO database are the same files, byte for byte, as those of a build of release 1.0's scripts
(record *Release 1.0.1: timing views and own checks*, in `runs/views_and_checks.rst`).
make_signoff_05 ran `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of d5401fa with an empty
build folder, as one call (record *Release sign-off with make signoff*):

    SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat_timing: PASS func_a, setup SS 15.2 ps, hold SS 31.2 ps, setup FF 271.0 ps, hold FF 11.0 ps
    flat_timing: PASS func_b, setup SS 72.6 ps, hold SS 31.2 ps, setup FF 327.9 ps, hold FF 11.0 ps
    flat_timing: PASS scan_shift, setup SS 127.6 ps, hold SS 31.2 ps, setup FF 404.8 ps, hold FF 11.0 ps
    check_clock_targets: PASS flat func_a, insertion 535.1 ps (FF 350.2 ps), lane skew 8.4 ps, lane-to-top skew 35.6 ps, lane-to-top hold 60.8 ps
    check_clock_targets: PASS flat func_b, insertion 536.4 ps (FF 352.0 ps), lane skew 8.4 ps, lane-to-top skew 36.6 ps, lane-to-top hold 55.8 ps
    check_clock_targets: PASS flat scan_shift, insertion 542.0 ps (FF 354.3 ps), lane skew 8.4 ps, lane-to-top skew 78.9 ps, lane-to-top hold 37.3 ps
    check_gray_skew: PASS func_a, func_b and scan_shift, delay 343.3 ps, skew 44.6 ps
    check_vt_mix: PASS, worst SLVT share 2.71%, limit 32%
    SCAN SHIFT PASS: 8 chains, 5504 shift cycles
    RESET CHECK PASS (6_eco netlists, clk_sel 0 and 2)
    9 passed, 0 failed (make signoff, 10,874 s)

What changed against 1.0:

- **Lane views.** `flow/lane/views.tcl` made clk_scan after the other clocks were propagated, so
  every lane view had no clk_scan tree inside the lane, and hold into a lane's scan_in read about
  204 ps too easy at SS. The views that sign-off, the hand-off package and the top's views read
  now propagate clk_scan; the lane's scan ports agree with the routed lane within 0.3 ps (were up
  to 203.7 ps off). The layout flow keeps release 1.0's views, so the layout is unchanged.
- **Top views against flat timing.** The outputs' 4 to 15 ps in 1.0's comparison came from its flat
  side, which lacked the 4 fF port load, since the timer takes the larger of an annotated port's
  load and its set_load. With the load in the parasitics every port agrees within 1.7 ps, and no
  port figure is optimistic by 0.5 ps or more (views_03). The core clock's minimum period is 5.0 ps
  short at SS in the view, and the integration notes give it as a margin.
- **Flat link.** The flat checks read one SPEF of the flat design joined from the top's and the
  lane's extractions (`scripts/flat_spef.py`), in OpenSTA, and fail on any driver with loads left
  without parasitics. Release 1.0's link left 1,686 drivers bare and 1,908 with bare loads.
- **Clock targets.** Insertion is reported port to flop; the SRAMs' clock arrivals are printed
  beside it. The clock targets and Gray buses are also checked in scan_shift.
- **Stage names.** `ROUTED_STAGE_lane` and `ROUTED_STAGE_top` in the Makefile name the last routed
  databases for every script and target.

## Release 1.0

Release 1.0 is commit 519e13b (tag v1.0). Its design, flow, constraints and checks are those of
commit cff88ee, and the commits between add the release's records and documents only. Four
later commits share repeated script code (the DEF reader of the picture and the extraction, the
hand-off stage name, the lane handshake bounds of the flat checks). The hand-off files, the
lane's picture and the flat func_a and view comparison figures came out the same after them.
`make_signoff_04` ran `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of cff88ee with
an empty build folder, as one call, and every step passed (record *Release sign-off with make
signoff*, in `runs/release_signoff.rst`):

    SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat_timing: PASS func_a, setup SS 15.2 ps, hold SS 31.2 ps, setup FF 283.8 ps, hold FF 11.0 ps
    check_clock_targets: PASS flat func_a, insertion 534.0 ps, lane skew 8.4 ps, lane-to-top skew 26.2 ps
    SCAN SHIFT PASS: 8 chains, 5504 shift cycles
    9 passed, 0 failed (make signoff, 6,042 s)

The lane is judged in func_a, func_b and scan_shift at SS, TT and FF, and the top the same way
with the lane's run as its level check. This run recorded `runs/signoff.csv` until release 1.0.1. A clean clone
of cff88ee also passed `.ci/run` (23 of 23 steps, 22 minutes, with `PATH` alone in the
environment).

## Targets and measured results

Every figure comes from make_signoff_05 (`make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of d5401fa, release 1.0.1) unless the run column names an analysis; where 1.0's figure
(make_signoff_04) differs it is given in brackets. The records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| hypothesis time, 64-offset window | at most 2,300 core cycles | 2,223 (ingress to first replay beat, an upper bound) | bench workload |
| bench | every run passes | 12 of 12, RTL and netlists (gate simulation 24 of 24 at each level) | |
| coverage | 90% lines and branches | lane 99.15% / 97.04%, top 99.26% / 98.08% | |
| mutants, lane draw | 85% of 30, 70% of 20 | 29 of 30, 17 of 20 | |
| mutants, top draw | 85% of 30, 70% of 20 | 26 of 30, 15 of 20 | |
| lane setup, SS, func_a / func_b / scan_shift | not negative | +22.7 / +132.3 / +537.5 ps | |
| lane hold, FF, every mode (8 ps uncertainty) | not negative | +10.9 ps | |
| top setup, SS, func_a / func_b / scan_shift | not negative | +21.2 / +103.0 / +131.2 ps (1.0: scan_shift +113.3 with the old lane views) | |
| top hold, FF, every mode | not negative | +9.4 ps | |
| insertion delay, port to flop through the mux (flat, SS) | at most 590 ps | 535.1 / 536.4 / 542.0 ps func_a / func_b / scan_shift, SRAM clock arrivals reported apart, latest 534.8 ps (lane part 231.1 ps of its 296 ps share; 1.0: 534.0 / 534.8 at an SRAM) | check-clock-targets |
| skew within a lane / on lane-to-top paths (flat, SS and FF) | 80 ps / 100 ps | 8.4 ps / 35.6, 36.6, 78.9 ps in func_a, func_b, scan_shift (hold across the lane pins at FF at least 37.3 ps; 1.0: 26.2 / 27.0 without the top's wire) | check-clock-targets |
| flat timing, top with eight lanes, every mode, SS and FF | not negative | setup +15.2 / +72.6 / +127.6 ps (SS), hold +11.0 ps (FF), no driver without parasitics (1.0: func_b +102.8, 1,686 drivers bare) | flat-timing |
| Gray pointer buses | 800 ps, 120 ps bit to bit | 343.3 ps, 44.6 ps in every mode (top final netlist, extracted) | check-gray-skew |
| SLVT share | at most 32% per level | lane 2.71%, top 0.08% (routed) | check-vt-mix |
| lane utilization, outline | 62%, 2.5:1, M1 to M5 | 61.4% (sign-off's count), 51.84 x 129.6 um, M2 to M5 | |
| top outline, channels | floorplan, at most 8 um | 228.528 x 570.24 um, 6.48 um between lanes | check-floorplan-top in CI |
| static drop, lane share, fed along its M5 pins | 0.7% | 0.169% at 7.42 mW | |
| static drop, top share, fed at bumps every 50 um for each rail | 1.8% | 1.24% (VSS, 8.65 mV), 0.95% (VDD), lanes and macros included | |
| power (workload, typical, macros as estimates) | reported | lane 7.42 mW, top 191.4 mW (173.6 mW of it in lanes and macros) | |
| DRC, LVS | clean | no marker in a judged rule, 0 shorts, 0 opens. DRC windows checked: lane 78 of 78 (14 draws), top 799 of 1,334 (11 draws; 1.0: 573) | DRC window draws |
| SRAM paths at SS with the macros at 1.4 times typical | not negative (review case R14) | worst +25.4 ps (bank read into a lane, func_a), estimate | sram_derate_02 |
| timing views against flat timing | | every port within 1.7 ps, none optimistic by 0.5 ps; core clock minimum period 5.0 ps short at SS (margin in the integration notes) | views_03 |
| clock trunks, M6 and M7 | double spacing | 100% of 4,880 um under the rule, nothing closer than 64 nm | clock_trunks_02 |
| clock mux pulses during switches | none under 452.112 ps | none at any of the nine muxes, core resets included (routed netlists) | clock-switch-routed |
| samples across a functional switch | none lost or duplicated | 0 of 11,518 | clock-switch-routed |
| control outputs after reset, from X, clk_scan stopped | none unknown | none unknown on the routed netlists, clk_sel 0 and 2 | reset-check-routed |
| scan chains | every flop on a chain | 39,926 flops on 8 chains, each shifts its pattern (routed netlists) | scan-shift-routed |
| top size | about 14,000 own cells | 35,727 cells (locked figure 28,000, size check passes at 1.5 times) | |

SRAM timing and power rest on the kit's typical-only macro views and are estimates. Sign-off
charges each macro its Liberty power plus the specification's figure.

## What is closed and what is open

Closed: the specification, interface notes, integration notes and review table (`doc/`), the
reference model and Murphi models, the RTL of both levels (frozen), the self-checking bench with its
mutant and coverage bars met at both levels, constraints for the three modes of both levels,
synthesis and equivalence, the flow of both levels to GDS with the top's ECO stage, the hand-off
package, whole sign-off of both levels in one `make signoff`, the own checks (flat timing,
insertion and skew, Gray buses, Vt mix, floorplan and chains, scan shift, four-state reset, clock
switch), and the analyses of the SRAM paths at 1.4 times typical, the clock trunks, the timing
views against flat timing and the DRC draws. CI runs the function checks and both mutant draws,
the flow through placement with its early sign-off and own checks, and the runs that show the own
checks failing on damaged inputs. Release 1.1's lead-in ECO is signed off (top_lead, make_signoff_07),
and `signoff/pending` has no row left and has been taken out.

Open and noted:

- Only the lane's GDS is written without dates. The top's and top_lead's GDS files are merged
  with the lane's by KLayout's converter, which writes the dates of the day, so they differ from
  one build to the next in their header alone. No check matches them by content today.
- make runs the lane's final stage again at each call that needs the lane's final files (about
  20 s; the DEF comes out byte-identical). The rule was not mended.
- From a reading of the ECO scripts, not mended: the buffers for new loads of old signals are
  placed by the new cells' targets before the global placer moves those cells (up to 164.6 um in
  layout 22); a rule named in ECO_HALO_RULES that the database lacks gives no error; parasitics
  are estimated twice after repair. The figures above come from the scripts as they are.
- The sign-off command's mutant runner at `-j 8` once failed to start a bench with `Text file
  busy` (CI on b4f81a7, step mutants-top); run again, the step passed. It is the command's own
  runner, and nothing of the project was changed for it.
- DRC: every lane window and 799 of 1,334 of the top's windows have been checked
  (record *DRC window draws*). A draw of the top took 68 to 95 minutes at `-j 3` beside other
  runs, and each new draw adds fewer unchecked windows, since the draws share most of their
  windows. Markers in rules that stock blocks break too are not judged, and the SRAMs have no
  layout.
- SRAM timing and power rest on typical-only views and are estimates. Sign-off charges each macro
  its Liberty power plus the specification's figure, about 5.9 mW for a 64x64 register file
  against the 0.8 mW specified, so the drop near the replay register files is overstated.
- The top's drop assumes bumps of each rail on a 50 um grid (integration notes, section Power
  grid). A sparser bump map needs a new analysis. No analysis ran at 0.63 V.
- The top's views take the core clock's minimum period from the top's registers, 5.0 ps under
  the block's at SS, whose worst path lies inside a lane (views_03). The integration notes give
  the margin. The view format has no place for it.
- The top's layout was closed, in release 1.0, with lane views that left clk_scan ideal inside
  the lanes. Release 1.0.1 signs the same layout off with the corrected views and passes.
- sram-derate now runs on the joined flat parasitics in OpenSTA and was not run again; its
  figures (sram_derate_02) are those of release 1.0's flat link.
- The last stream pins (in_data[113:127], rp_tdata[99:127]) sit out of bit order on M4 tracks
  0.048 um apart below the lowest lanes, and clk_fe and clk_dm enter on the south edge, unlike the
  plan (specification, section Floorplan).
- The top has 35,727 cells of its own against a planned 14,000. The locked figure is 28,000, and
  sign-off's size check passes at 1.5 times that.
- Mutant survivors within the bars: 1 of 30 and 3 of 20 in the lane draw, which the specification
  lists with the reason that no port shows them, and 4 of 30 and 5 of 20 in the top draw.
- The hand-off package is rebuilt, not committed, so sign-off's rebuilt check has nothing to
  compare.
- OpenROAD's timer gives an annotated output port the larger of its wire and its set_load, not
  their sum (seen in a session of the routed lane). The own flat checks and the view comparisons
  carry the 4 fF in their parasitics instead.

## Hand-off package

`make handoff` (or `make views`) writes the package into `build/handoff/lane/` and
`build/handoff/top/`: GDS, abstract, routed netlist with and without physical cells, SPEF under
the SS, TT and FF names, the constraints of func_a, func_b and scan_shift as read on the layout,
and Liberty views (the lane's for every mode, the top's one per mode and corner). The integration
notes (doc/integration.rst, section Hand-off package) list every file, what it is for and how it
is made, with the sizes of the release build. The package is rebuilt, not committed.

## RTL freeze

The RTL is frozen at commit ac9f757 (the files in `rtl/`). The layout scripts are frozen at release
1.0, so that `make` rebuilds the release. Later changes follow the ECO rules of the specification.
The outlines at freeze are the die-area goals of the locked limits:

| level | die width x height | utilization |
|---|---|---|
| `bsd_lane` | 51.84 x 129.6 um | 62% of the core at placement (61.4% by sign-off's count) |
| `bsd_top` | 228.528 x 570.24 um | 77% with the macros |

## Building

    make ci            # what continuous integration runs (.ci/run calls it)
    make bench         # the testbench, all runs, assertions on
    make final-lane    # the lane through routing and GDS
    make final-top     # the top through routing, its ECO stage and GDS (builds the lane first)
    make handoff       # the hand-off package of both levels in build/handoff/LEVEL
    make signoff       # every level to GDS, the package, the sign-off command on each, the own checks
    make sram-derate   # analysis: SRAM paths at SS with the macros at 1.1 and 1.4 times typical
    make clock-trunks  # analysis: widths, rule and neighbours of the clock trunks
    make compare-views # analysis: the top's timing views against flat timing
    make compare-lane-views # analysis: the lane's timing views against the routed lane
    make model         # the Murphi models (needs the Debian package rumur; not in CI)

The project needs the installed sign-off command `signoff`, Verilator, OpenROAD, OpenSTA (`sta`,
for the flat own checks), KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. The synthesis, layout, four-state simulation and equivalence tools, with their
versions and the steps each runs, are described in `tools/README.rst`. `rumur` is installed from Debian for `make model`.
