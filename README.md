# Hearthstone-BSD

Hearthstone-BSD is the transmit-burst start detector of an NR-U handset modem. While the
demodulator sleeps, it watches four 20 MHz LBT subbands on four receive antennas, finds the start
symbol of a gNB burst, and replays the buffered samples from that symbol to the demodulator. It is
built in ASAP7 at 1,105.92 MHz (clk_a) or 983.04 MHz (clk_b) as eight hardened lane partitions
(`bsd_lane`) and a top (`bsd_top`) with 18 SRAMs, in three modes (func_a, func_b, scan_shift) on one
layout. It is handed to chip integration as one hard macro, the top with its lanes inside.

<img src="doc/images/top_layout.png" height="420" alt="routed top with its eight lanes">

The routed top of release 1.5, 228.528 x 570.24 um, with the eight lanes in four rows around the
SRAM spine. Drawn by `flow/common/picture.tcl` from the working build's final DEF, byte-identical
to make_signoff_13's, and reduced by `make doc/images/top_layout.png`.

## Release 1.5

Release 1.5 judges every arm against the symbol start of the live word from which the lanes
armed, and lays the top out anew (record *Release 1.5: each arm judged against the start of its
own live word*, `runs/release_1_5.rst`). The decision unit checked an arm against the subband's
symbol start record, which the buffer controller updated as soon as a start's sample arrived, and
the schedule copied the start address from it a cycle later. A realigned start whose sample came
within about 8 cycles of the arming live read therefore replaced the start that armed: the arm was
ignored, or the hypothesis ran for the new symbol or from the new start, and a burst was lost or
replayed from the wrong sample (design review, K1). Each written word now carries its symbol start
through the live queue, the record takes it at the word's live read, and a live word that carries
a start waits until the previous live read's arm has been checked and scheduled.

Four new bench runs (arm_record_func_b, arm_record_func_a, arm_record_no_round and
arm_record_unallowed) fail on release 1.4's RTL and pass on 1.5's. A fifth
(clock_switch_unallowed_pair) catches a lane mutant that the design bench's clock_switch case no
longer reaches since the mend. The lane's RTL and layout, and the layout scripts, are unchanged.
The scripts and patches of release 1.1's ECO (`eco/`, `mk/eco.mk`, `flow/top/eco_lead.tcl`,
`flow/top/eco_route.tcl`, `flow/top/eco_picture.tcl`, `scripts/eco_netlist.py`,
`scripts/eco_route.py`, `signoff/top_lead.toml`, `designs/top_lead.json`) stay in the tree outside
the build and CI, and run at commit 4cc4de9.

**Release 1.5 is signed off at commit f0b78dd.** Its release run, make_signoff_13 (`make signoff
SIGNOFF_FLAGS=--record` on a clean clone of f0b78dd beside the locked limits, `build/` linked to an
empty folder, one call, 85 minutes; record *Release sign-off with make signoff*,
`runs/release_signoff.rst`, section make_signoff_13), passed all 11 steps:

    SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat_timing: PASS func_a, setup SS 14.0 ps, hold SS 25.0 ps, setup FF 268.4 ps, hold FF 9.8 ps
    flat_timing: PASS func_b, setup SS 45.7 ps, hold SS 25.0 ps, setup FF 323.1 ps, hold FF 9.8 ps
    flat_timing: PASS scan_shift, setup SS 39.6 ps, hold SS 25.0 ps, setup FF 430.5 ps, hold FF 9.8 ps
    check_clock_targets: PASS flat func_a, insertion 555.0 ps (FF 353.9 ps), lane skew 8.4 ps, lane-to-top skew 23.7 ps, lane-to-top hold 61.4 ps
    SCAN SHIFT PASS: 8 chains, 5560 shift cycles
    11 passed, 0 failed

The top's final DEF, netlist and extraction in that run are byte-identical to those of the working
build's layout top_15_a, and the lane's final DEF to the working build's lane. The top's setup
margin fell from +80.8 ps to +23.0 ps: the worst path is now the decision unit's peak compare,
which the mend does not touch, and why this placement slowed it was not traced. The commits after
f0b78dd change documents and records, and the case generator's own code once (60058bd, every
generated case unchanged).

## Targets and measured results

Every figure comes from make_signoff_13 (release 1.5) unless the run column names another run. The
records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| hypothesis time, 64-offset window | at most 2,300 core cycles | 2,221 (ingress to first replay beat, an upper bound) | bench workload |
| bench | every run passes | the design's 12 runs on RTL and netlists (gate simulation 24 of 24 at each level); the 11 lead-in runs and the 17 runs of the faults of releases 1.2 to 1.5 pass in sign-off's coverage build; `make bench` 40 of 40 | |
| switch time, staggered subbands, held-back beats, fe reset | within 3 us | 0.081 us (two subbands), 0.081 us (four), 0.024 us (864 back-to-back beats), 0.028 us (rst_fe_n asserted) | make bench (RTL of 69c8f27) |
| coverage | 90% lines and branches | lane 99.15% / 97.04%, top 99.30% / 98.55% | |
| mutants, lane draw | 85% of 30, 70% of 20 | 29 of 30, 17 of 20 (16 of 20 with the design's own bench alone) | |
| mutants, top draw | 85% of 30, 70% of 20 | 26 of 30, 17 of 20 (14 of 20 with the design's own bench alone) | |
| lane setup, SS, func_a / func_b / scan_shift | not negative | +22.7 / +132.3 / +537.5 ps | |
| lane hold, FF, every mode (8 ps uncertainty) | not negative | +10.9 ps | |
| top setup, SS, func_a / func_b / scan_shift | not negative | +23.0 / +47.7 / +42.1 ps (1.4: +80.8 / +85.9 / +153.5) | |
| top hold, FF, every mode | not negative | +9.0 ps (1.4: +11.5) | |
| clock slew | at most 60 ps | lane 36.3 ps, top 40.3 ps | |
| insertion delay, port to flop through the mux (flat, SS) | at most 590 ps | 555.0 / 554.5 / 540.6 ps func_a / func_b / scan_shift, SRAM clock arrivals reported apart, latest 533.8 ps (lane part 231.1 ps of its 296 ps share) | check-clock-targets |
| skew within a lane / on lane-to-top paths (flat, SS and FF) | 80 ps / 100 ps | 8.4 ps / 23.7, 25.2, 65.0 ps in func_a, func_b, scan_shift (hold across the lane pins at FF at least 38.3 ps) | check-clock-targets |
| flat timing, top with eight lanes, every mode, SS and FF | not negative | setup +14.0 / +45.7 / +39.6 ps (SS), hold +9.8 ps (FF), no driver without parasitics | flat-timing |
| Gray pointer buses | 800 ps, 120 ps bit to bit | 282.0 ps, 64.6 ps in every mode (top final netlist, extracted) | check-gray-skew |
| SLVT share | at most 32% per level | lane 2.71%, top 0.07% (routed) | check-vt-mix |
| lane utilization, outline | 62%, 2.5:1, M1 to M5 | 61.4% (sign-off's count), 51.84 x 129.6 um, M2 to M5 | |
| top outline, channels | floorplan, at most 8 um | 228.528 x 570.24 um, 6.48 um between lanes, 77.5% utilization | check-floorplan-routed |
| static drop, lane share, fed along its M5 pins | 0.7% | 0.168% at 7.36 mW | |
| static drop, top share, fed at bumps every 50 um for each rail | 1.8% | 1.236% (VSS, 8.65 mV), 1.074% (VDD), lanes and macros included | |
| power (workload, typical, macros as estimates) | reported | lane 7.36 mW, top 191.47 mW (173.13 mW of it in lanes and macros) | |
| DRC, LVS | clean | no marker in a judged rule, 0 shorts, 0 opens; the deck ran on 36 of the lane's 78 windows and 267 of the top's 1,334 | |
| SRAM paths at SS with the macros at 1.4 times typical | not negative (review case R14) | worst +36.0 ps (bank read into lane 2, func_a), estimate | sram_derate_06 |
| timing views against flat timing | | replay port figures up to 0.8 ps optimistic; core clock minimum period 20.8 ps short at SS and 0.7 ps at FF (margins in the integration notes) | views_07 |
| clock trunks, M6 and M7 | double spacing | 100% of 4,820.0 um under the rule, nothing closer than 76 nm | clock-trunks |
| clock mux pulses during switches | none under 452.112 ps | none at any of the nine muxes, core resets included (routed netlists) | clock-switch-routed |
| samples across a functional switch | none lost or duplicated | 0 of 11,516 | clock-switch-routed |
| control outputs after reset, from X, clk_scan stopped | none unknown | none unknown on the routed netlists, clk_sel 0 and 2 | reset-check-routed |
| scan chains | every flop on a chain | 40,369 flops on 8 chains, each shifts its pattern (routed netlists) | scan-shift-routed |
| top size | about 14,000 own cells | 37,130 cells (locked figure 28,000, size check passes at 1.5 times) | |

SRAM timing and power rest on the kit's typical-only macro views and are estimates. Sign-off
charges each macro its Liberty power plus the specification's figure. sram_derate_06 and views_07
ran on the working build of the same layout (byte-identical final DEF, netlists and extraction).

## What is closed and what is open

Closed: the specification, interface notes, integration notes and review table (`doc/`), the
reference model and Murphi models, the RTL of both levels with the lead-in and the mends of
releases 1.2 to 1.5, the self-checking bench with its mutant and coverage bars met at both levels, constraints
for the three modes of both levels, synthesis and equivalence, the flow of both levels to GDS with
the top's ECO stage, the hand-off package, whole sign-off of both levels in one `make signoff`,
the own checks (flat timing, insertion and skew, Gray buses, Vt mix, floorplan and chains, scan
shift, four-state reset, clock switch, clock trunks), and the analyses of the SRAM paths at 1.4
times typical and the timing views against flat timing. CI runs the function checks and both
mutant draws, the flow through placement with its early sign-off and own checks, equivalence of
the top's synthesis, and the runs that show the own checks failing on damaged inputs. A clean
clone of f0b78dd (release 1.5's signed-off commit) passed `.ci/run` (24 of 24 steps, 1,743 s,
`PATH` alone and an empty `HOME`).
`signoff/pending` has no row.

Open and noted:

- A hypothesis with a switch inside it is longer than 2,300 cycles by the switch (up to about 125
  cycles). The Murphi models were run again unchanged and pass, but they have no state for the
  pass pause, the wait for results before hold, the live word's waits, the symbol start record or
  the cancel words; the live queue under those waits is checked by an assertion in the bench runs.
- clock_switch_reset_fe holds rst_fe_n over the whole switch, with no hypothesis or round open, so
  no run sends the cancel that a fe reset seen under hold owes, or shows that a missing cancel
  would matter. timing_realigned_start covers one position of the realigned start (S + 952) in
  func_a only, and live_reads_after_hold reaches its window only with clk_b held stopped during a
  switch. The first_word runs do not require in_ready to stay 1, and
  clock_switch_first_word_four fails on release 1.2's RTL only through a replay that never
  completes, since no port shows the threshold product.
- The arm_record runs place the new start within a window of 6 or 7 core cycles after the arming
  live read. The generator checks the order and spacing of the beats at the port, but the model
  has no cycle timing, so only a trace of the RTL showed the window; a change of the latencies
  could leave them passing without reaching it. arm_record_func_a and arm_record_no_round fail on
  release 1.4's RTL first on the 2,300-cycle bound, before the symbol and sample checks.
  clock_switch_unallowed_pair reaches its window only with the clk_sel change within one beat of
  subband 0 and subband 1 timed five or six samples later, and clock_switch's second phase no
  longer tests the lanes' pair (specification, section Mutants).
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
  in make_signoff_13). Every lane window and 799 of the top's windows of release 1.0's layout were
  checked before (record *DRC window draws*); the tops of releases 1.2 to 1.5 have had one draw
  each. Markers in rules that stock blocks break too are not judged, and the SRAMs have no
  layout.
- SRAM timing and power rest on typical-only views and are estimates. Sign-off charges each macro
  its Liberty power plus the specification's figure, about 5.9 mW for a 64x64 register file
  against the 0.8 mW specified, so the drop near the replay register files is overstated.
- The top's drop assumes bumps of each rail on a 50 um grid (integration notes, section Power
  grid). A sparser bump map needs a new analysis. No analysis ran at 0.63 V.
- The top's views take the core clock's minimum period from the top's registers, 20.8 ps under
  the block's at SS, whose worst path lies inside a lane, and 0.7 ps at FF (views_07). They also
  read rp_tready's hold and the latest rp_tvalid, rp_tuser and rp_tdata outputs up to 0.8 ps
  optimistic at SS. The integration notes give the margins. The view format has no place for the
  first.
- The top's layout is closed with lane views that leave clk_scan ideal inside the lanes (the
  layout flow keeps release 1.0's views), and signed off with the corrected views.
- The last stream pins (in_data[113:127], rp_tdata[99:127]) sit out of bit order on M4 tracks
  0.048 um apart below the lowest lanes, and clk_fe and clk_dm enter on the south edge, unlike the
  plan (specification, section Floorplan).
- The top has 36,909 cells of its own against a planned 14,000. The locked figure is 28,000, and
  sign-off's size check passes at 1.5 times that.
- Mutant survivors within the bars: 1 of 30 and 3 of 20 in the lane draw, which the specification
  lists with the reason that no port shows them, and 4 of 30 and 3 of 20 in the top draw
  (make_signoff_13), of which the specification explains five and lists two as not caught (a
  west margin bit in the pair sum, an energy bit of lane 6). One of the five, the arm count's term
  in buffer 1's pair wait, changes no live read since the mend, because the wait of a word that
  carries a start holds the same words. The top's control draw catches 14 of 20 with the design's
  own bench alone, exactly the bar, and the lane's 16 of 20. live_reads_after_hold and
  arm_record_unallowed reach their windows only with clk_b held stopped during a switch.
- The hand-off package is rebuilt, not committed, so sign-off's rebuilt check has nothing to
  compare.
- OpenROAD's timer gives an annotated output port the larger of its wire and its set_load, not
  their sum (seen in a session of the routed lane). The own flat checks and the view comparisons
  carry the 4 fF in their parasitics instead.

## Earlier releases

- **Release 1.4** (commit f4c74b2) kept the clock switch within its bound while rst_fe_n is
  asserted and kept each hypothesis on the threshold and noise pair of its own symbol, with a new
  layout of the top. make_signoff_12 gave SIGNOFF PASS on lane and top (records *Release 1.4: a
  switch bounded through a fe reset, and each hypothesis on its own pair*, `runs/release_1_4.rst`,
  and *Release sign-off with make signoff*).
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
  scripts run at that commit, as listed under Release 1.5.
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
three mends, release 1.3's (commit 524a458) the switch mend, release 1.4's (commit 95e7f0a) two
more, and release 1.5's (commit 69c8f27) the mend above. The layout scripts are those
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
