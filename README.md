# Hearthstone-BSD

Hearthstone-BSD is the transmit-burst start detector of an NR-U handset modem. While the
demodulator sleeps, it watches four 20 MHz LBT subbands on four receive antennas, finds the start
symbol of a gNB burst, and replays the buffered samples from that symbol to the demodulator. It is
built in ASAP7 at 1,105.92 MHz (clk_a) or 983.04 MHz (clk_b) as eight hardened lane partitions
(`bsd_lane`) and a top (`bsd_top`) with 18 SRAMs, in three modes (func_a, func_b, scan_shift) on one
layout. It is handed to chip integration as one hard macro, the top with its lanes inside.

<img src="doc/images/top_layout.png" height="420" alt="routed top with its eight lanes">

The routed top of release 1.4, 228.528 x 570.24 um, with the eight lanes in four rows around the
SRAM spine. Drawn by `flow/common/picture.tcl` from the layout of make_signoff_12 and reduced by
`make doc/images/top_layout.png`.

## Release 1.4

Release 1.4 keeps the clock switch within its bound while rst_fe_n is asserted, and keeps every
hypothesis on the threshold and noise pair of its own symbol whatever TIMING beats do, and lays the
top out anew with both (record *Release 1.4: a switch bounded through a fe reset, and each
hypothesis on its own pair*, `runs/release_1_4.rst`):

- **A switch held open by a fe reset.** Every cycle of a fe reset sent a cancel word to the lanes
  and reloaded the count that the switch's wait for results reads, so a switch waited until the
  reset ended, and the core hung when the old clock stopped 3 us after clk_sel. Cancel words no
  longer reload that count. None is sent under the switch's hold, a fe reset seen under hold sends
  one cancel as soon as hold falls, and a switch completes within 3 us of the clk_sel change
  whatever rst_fe_n does.
- **A realigned symbol start replacing a hypothesis's pair.** A hypothesis copies the lanes'
  pending pair at its first correlator word, which came only after sample S + 1,087, so a TIMING
  beat that placed an allowed symbol start before it replaced the pair and the burst was missed.
  The first correlator word is now read at the schedule, and the live word of an allowed start
  waits from a live read that may still arm until that word.

Two new bench runs (clock_switch_reset_fe and timing_realigned_start) fail on release 1.3's RTL and
pass on 1.4's. A third (live_reads_after_hold) and a second phase of the design bench's
clock_switch case catch three mutant survivors that the mend left in the top's and the lane's
draws. The lane's RTL and layout, and the layout scripts, are unchanged. A further
fault found while writing the third run stays open (design review, K1, and the list below). The
scripts and patches of release 1.1's ECO (`eco/`, `mk/eco.mk`, `flow/top/eco_lead.tcl`,
`flow/top/eco_route.tcl`, `flow/top/eco_picture.tcl`, `scripts/eco_netlist.py`,
`scripts/eco_route.py`, `signoff/top_lead.toml`, `designs/top_lead.json`) stay in the tree outside
the build and CI, and run at commit 4cc4de9.

**Release 1.4 is signed off at commit f4c74b2.** Its release run, make_signoff_12 (`make signoff
SIGNOFF_FLAGS=--record` on a clean clone of f4c74b2 beside the locked limits, `build/` linked to an
empty folder, one call, 65 minutes; record *Release sign-off with make signoff*,
`runs/release_signoff.rst`, section make_signoff_12), passed all 11 steps:

    SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat_timing: PASS func_a, setup SS 15.2 ps, hold SS 31.2 ps, setup FF 277.0 ps, hold FF 11.1 ps
    flat_timing: PASS func_b, setup SS 81.0 ps, hold SS 31.2 ps, setup FF 331.4 ps, hold FF 11.1 ps
    flat_timing: PASS scan_shift, setup SS 151.6 ps, hold SS 31.2 ps, setup FF 445.2 ps, hold FF 11.1 ps
    check_clock_targets: PASS flat func_a, insertion 548.8 ps (FF 348.0 ps), lane skew 8.4 ps, lane-to-top skew 27.6 ps, lane-to-top hold 67.8 ps
    SCAN SHIFT PASS: 8 chains, 5536 shift cycles
    11 passed, 0 failed

The top's final DEF, netlist and extraction in that run are byte-identical to those of the working
build's layout top_14_a. The commits after f4c74b2 change documents and records, and the case
generator's own code once (a2089b1, every generated case unchanged). Two earlier
runs on the same layout passed sign-off at both levels: make_signoff_10 (00d2107, before the
clock_switch case gained its second phase) and make_signoff_11 (d5bb0db), whose clock switch
netlist simulation stopped on the two-packet case until that simulation got a case of its own.

## Targets and measured results

Every figure comes from make_signoff_12 (release 1.4) unless the run column names another run. The
records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| hypothesis time, 64-offset window | at most 2,300 core cycles | 2,221 (ingress to first replay beat, an upper bound) | bench workload |
| bench | every run passes | the design's 12 runs on RTL and netlists (gate simulation 24 of 24 at each level); the 11 lead-in runs and the 12 runs of the faults of releases 1.2 to 1.4 pass in sign-off's coverage build; `make bench` 35 of 35 | |
| switch time, staggered subbands, held-back beats, fe reset | within 3 us | 0.081 us (two subbands), 0.089 us (four), 0.024 us (864 back-to-back beats), 0.028 us (rst_fe_n asserted) | make bench (RTL of 95e7f0a) |
| coverage | 90% lines and branches | lane 99.15% / 97.04%, top 99.30% / 98.55% | |
| mutants, lane draw | 85% of 30, 70% of 20 | 29 of 30, 17 of 20 | |
| mutants, top draw | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 (14 of 20 with the design's own bench alone) | |
| lane setup, SS, func_a / func_b / scan_shift | not negative | +22.7 / +132.3 / +537.5 ps | |
| lane hold, FF, every mode (8 ps uncertainty) | not negative | +10.9 ps | |
| top setup, SS, func_a / func_b / scan_shift | not negative | +80.8 / +85.9 / +153.5 ps (1.3: +20.1 / +41.9 / +134.7) | |
| top hold, FF, every mode | not negative | +11.5 ps (1.3: +8.0) | |
| clock slew | at most 60 ps | lane 36.3 ps, top 47.2 ps | |
| insertion delay, port to flop through the mux (flat, SS) | at most 590 ps | 548.8 / 545.4 / 533.7 ps func_a / func_b / scan_shift, SRAM clock arrivals reported apart, latest 546.8 ps (lane part 231.1 ps of its 296 ps share) | check-clock-targets |
| skew within a lane / on lane-to-top paths (flat, SS and FF) | 80 ps / 100 ps | 8.4 ps / 27.6, 30.5, 82.9 ps in func_a, func_b, scan_shift (hold across the lane pins at FF at least 36.5 ps) | check-clock-targets |
| flat timing, top with eight lanes, every mode, SS and FF | not negative | setup +15.2 / +81.0 / +151.6 ps (SS), hold +11.1 ps (FF), no driver without parasitics | flat-timing |
| Gray pointer buses | 800 ps, 120 ps bit to bit | 342.3 ps, 25.4 ps in every mode (top final netlist, extracted) | check-gray-skew |
| SLVT share | at most 32% per level | lane 2.71%, top 0.10% (routed) | check-vt-mix |
| lane utilization, outline | 62%, 2.5:1, M1 to M5 | 61.4% (sign-off's count), 51.84 x 129.6 um, M2 to M5 | |
| top outline, channels | floorplan, at most 8 um | 228.528 x 570.24 um, 6.48 um between lanes, 77.4% utilization | check-floorplan-routed |
| static drop, lane share, fed along its M5 pins | 0.7% | 0.168% at 7.36 mW | |
| static drop, top share, fed at bumps every 50 um for each rail | 1.8% | 1.235% (VSS, 8.65 mV), 0.966% (VDD), lanes and macros included | |
| power (workload, typical, macros as estimates) | reported | lane 7.36 mW, top 191.17 mW (173.14 mW of it in lanes and macros) | |
| DRC, LVS | clean | no marker in a judged rule, 0 shorts, 0 opens; the deck ran on 36 of the lane's 78 windows and 267 of the top's 1,334 | |
| SRAM paths at SS with the macros at 1.4 times typical | not negative (review case R14) | worst +47.2 ps (bank read into lane 2, func_a), estimate | sram_derate_05 |
| timing views against flat timing | | no port figure optimistic; core clock minimum period 68.4 ps short at SS and 0.6 ps at FF (margin in the integration notes) | views_06 |
| clock trunks, M6 and M7 | double spacing | 100% of 4,804.5 um under the rule, nothing closer than 89 nm | clock-trunks |
| clock mux pulses during switches | none under 452.112 ps | none at any of the nine muxes, core resets included (routed netlists) | clock-switch-routed |
| samples across a functional switch | none lost or duplicated | 0 of 11,516 | clock-switch-routed |
| control outputs after reset, from X, clk_scan stopped | none unknown | none unknown on the routed netlists, clk_sel 0 and 2 | reset-check-routed |
| scan chains | every flop on a chain | 40,181 flops on 8 chains, each shifts its pattern (routed netlists) | scan-shift-routed |
| top size | about 14,000 own cells | 36,909 cells (locked figure 28,000, size check passes at 1.5 times) | |

SRAM timing and power rest on the kit's typical-only macro views and are estimates. Sign-off
charges each macro its Liberty power plus the specification's figure. sram_derate_05 and views_06
ran on the working build of the same layout (byte-identical final DEF, netlists and extraction).

## What is closed and what is open

Closed: the specification, interface notes, integration notes and review table (`doc/`), the
reference model and Murphi models, the RTL of both levels with the lead-in and the mends of
releases 1.2 to 1.4, the self-checking bench with its mutant and coverage bars met at both levels, constraints
for the three modes of both levels, synthesis and equivalence, the flow of both levels to GDS with
the top's ECO stage, the hand-off package, whole sign-off of both levels in one `make signoff`,
the own checks (flat timing, insertion and skew, Gray buses, Vt mix, floorplan and chains, scan
shift, four-state reset, clock switch, clock trunks), and the analyses of the SRAM paths at 1.4
times typical and the timing views against flat timing. CI runs the function checks and both
mutant draws, the flow through placement with its early sign-off and own checks, equivalence of
the top's synthesis, and the runs that show the own checks failing on damaged inputs. A clean clone of f4c74b2 (release
1.4's signed-off commit) passed `.ci/run` (24 of 24 steps, 1,590 s, `PATH` alone and an empty
`HOME`).
`signoff/pending` has no row.

Open and noted:

- The decision unit checks an arm against the subband's last symbol start as recorded at the
  write of its sample, not at the live read of its word (design review, K1). When a backlog lets
  the live word of a realigned allowed start follow the arming live word by a few cycles, the arm
  is taken for the new start or ignored, and a burst can be missed. The start address is also
  taken from the record a cycle after the arm's check, so a start recorded in between moves the
  hypothesis. It was seen in scratch streams only; no bench run in the repository fails on it,
  and it is not mended. The record dates from release 1.0.
- A hypothesis with a switch inside it is longer than 2,300 cycles by the switch (up to about 125
  cycles). The Murphi models were run again unchanged and pass, but they have no state for the
  pass pause, the wait for results before hold, the live word's wait or the cancel words; the
  live queue under those waits is checked by an assertion in the bench runs.
- clock_switch_reset_fe holds rst_fe_n over the whole switch, with no hypothesis or round open, so
  no run sends the cancel that a fe reset seen under hold owes, or shows that a missing cancel
  would matter. timing_realigned_start covers one position of the realigned start (S + 952) in
  func_a only, and live_reads_after_hold reaches its window only with clk_b held stopped during a
  switch. The first_word runs do not require in_ready to stay 1, and
  clock_switch_first_word_four fails on release 1.2's RTL only through a replay that never
  completes, since no port shows the threshold product.
- in_ready now falls asynchronously when rst_core_n is asserted. A channelizer that is not reset
  with it can sample that fall inside its setup or hold window; the interface specification
  (section Resets) states the behaviour, and the integration must allow for it.
- The bench measures the 3 us switch bound only in `make bench`, which reads the clock controller
  inside the design. Sign-off's build cannot reach inside the design, so there a late switch shows
  only through a hung core or, in clock_switch_held_beats, through in_ready falling. The switch
  runs go from clk_a to clk_b only, a clk_sel change during a switch is not simulated, and the fe
  reset runs cover 16 points (1,800 to 1,815 core cycles after the last needed sample), not the
  whole span of the passes. The bench sees a beat lost after a core reset only through the
  replay: its cases make each of the first four beats after the fall change the replay, and later
  beats are not shown to matter one by one.
- The top's GDS is merged with the lane's by KLayout's converter, which writes the dates of the
  day, so it differs from one build to the next in its header alone. Only the lane's GDS is
  written without dates.
- make runs the lane's final stage again at each call that needs the lane's final files (about
  20 s; the DEF comes out byte-identical). The rule was not mended.
- The sign-off command's mutant runner at `-j 8` once failed to start a bench with `Text file
  busy` (CI on b4f81a7, step mutants-top); run again, the step passed. It is the command's own
  runner, and nothing of the project was changed for it.
- DRC: sign-off ran the deck on a draw of windows (36 of the lane's 78 and 267 of the top's 1,334
  in make_signoff_12). Every lane window and 799 of the top's windows of release 1.0's layout were
  checked before (record *DRC window draws*); the tops of releases 1.2 to 1.4 have had one draw
  each. Markers in rules that stock blocks break too are not judged, and the SRAMs have no
  layout.
- SRAM timing and power rest on typical-only views and are estimates. Sign-off charges each macro
  its Liberty power plus the specification's figure, about 5.9 mW for a 64x64 register file
  against the 0.8 mW specified, so the drop near the replay register files is overstated.
- The top's drop assumes bumps of each rail on a 50 um grid (integration notes, section Power
  grid). A sparser bump map needs a new analysis. No analysis ran at 0.63 V.
- The top's views take the core clock's minimum period from the top's registers, 68.4 ps under
  the block's at SS, whose worst path lies inside a lane, and 0.6 ps at FF (views_06). The
  integration notes give the margin. The view format has no place for it.
- The top's layout is closed with lane views that leave clk_scan ideal inside the lanes (the
  layout flow keeps release 1.0's views), and signed off with the corrected views.
- The last stream pins (in_data[113:127], rp_tdata[99:127]) sit out of bit order on M4 tracks
  0.048 um apart below the lowest lanes, and clk_fe and clk_dm enter on the south edge, unlike the
  plan (specification, section Floorplan).
- The top has 36,909 cells of its own against a planned 14,000. The locked figure is 28,000, and
  sign-off's size check passes at 1.5 times that.
- Mutant survivors within the bars: 1 of 30 and 3 of 20 in the lane draw, which the specification
  lists with the reason that no port shows them, and 4 of 30 and 2 of 20 in the top draw
  (make_signoff_12), of which the specification explains four and lists two as not caught (a
  west margin bit in the pair sum, an energy bit of lane 6). The runs that catch the mend's own
  survivors reach their windows only with clk_b held stopped during a switch, and clock_switch's
  second phase only with five or six spacer beats (specification, section Mutants).
- The hand-off package is rebuilt, not committed, so sign-off's rebuilt check has nothing to
  compare.
- OpenROAD's timer gives an annotated output port the larger of its wire and its set_load, not
  their sum (seen in a session of the routed lane). The own flat checks and the view comparisons
  carry the 4 fF in their parasitics instead.

## Earlier releases

- **Release 1.3** (commit c444f81) bounded the clock switch for every stream (the controller
  waits for the correlator results, then under hold for the arms) and held back the live word of
  an allowed start while a first correlator word was owed, with a new layout of the top.
  make_signoff_09 gave SIGNOFF PASS on lane and top (records *Release 1.3: a clock switch bounded
  for every stream*, `runs/release_1_3.rst`, and *Release sign-off with make signoff*).
- **Release 1.2** (commit 3b2edf9) mended three faults of release 1.1's RTL (in_ready at a core
  reset, the switch time with staggered subbands, a replica word with a cancel), folded the
  lead-in into the sources and laid the top out anew. make_signoff_08 gave SIGNOFF PASS on lane
  and top (records *Release 1.2: three RTL faults and a new layout of the top*,
  `runs/release_1_2.rst`, and *Release sign-off with make signoff*).
- **Release 1.1** (commit 4cc4de9) added the replay lead-in (LEAD packet, opcode 6) as a
  functional ECO on release 1.0's routed top: 1,104 cells added, none moved, 1,271 nets rerouted.
  make_signoff_07 gave SIGNOFF PASS on lane, top and top_lead (records *Release 1.1: the lead-in
  ECO on the routed top*, `runs/eco_lead.rst`, and *Release sign-off with make signoff*). Its ECO
  scripts run at that commit, as listed under Release 1.4.
- **Release 1.0.1** (commit 9c043da) corrected the lane's timing views (clk_scan through the
  lane's tree) and the own checks that judge the flat design, on release 1.0's layout
  (make_signoff_05, record *Release 1.0.1: timing views and own checks*).
- **Release 1.0** (commit 519e13b) was the first layout of both levels, signed off by
  make_signoff_04.

## Hand-off package

`make handoff` (or `make views`) writes the package into `build/handoff/lane/` and
`build/handoff/top/`: GDS, abstract, routed netlist with and without physical cells, SPEF under
the SS, TT and FF names, the constraints of func_a, func_b and scan_shift as read on the layout,
and Liberty views (the lane's for every mode, the top's one per mode and corner). The integration
notes (doc/integration.rst, section Hand-off package) list every file, what it is for and how it
is made, with the sizes of the release build. The package is rebuilt, not committed.

## RTL and outlines

The RTL was frozen at commit ac9f757. Release 1.2's RTL (commit 85385d9) adds the lead-in and
three mends, release 1.3's (commit 524a458) the switch mend, and release 1.4's (commit 95e7f0a)
the mends above. The layout scripts are those
of release 1.0, with release 1.3's hook ahead of the top's repair on global routes and the SRAM
derate of the top's ECO stage. The outlines at freeze are the
die-area goals of the locked limits:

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
