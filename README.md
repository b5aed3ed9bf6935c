# Hearthstone-BSD

Hearthstone-BSD is the transmit-burst start detector of an NR-U handset modem. While the
demodulator sleeps, it watches four 20 MHz LBT subbands on four receive antennas, finds the start
symbol of a gNB burst, and replays the buffered samples from that symbol to the demodulator. It is
built in ASAP7 at 1,105.92 MHz (clk_a) or 983.04 MHz (clk_b) as eight hardened lane partitions
(`bsd_lane`) and a top (`bsd_top`) with 18 SRAMs, in three modes (func_a, func_b, scan_shift) on one
layout. It is handed to chip integration as one hard macro, the top with its lanes inside.

<img src="doc/images/top_layout.png" height="420" alt="routed top with its eight lanes">

The routed top of release 1.2, 228.528 x 570.24 um, with the eight lanes in four rows around the
SRAM spine. Drawn by `flow/common/picture.tcl` from the layout of make_signoff_08 and reduced by
`make doc/images/top_layout.png`.

## Release 1.2

Release 1.2 mends three faults of release 1.1's RTL and lays the top out anew with them
(record *Release 1.2: three RTL faults and a new layout of the top*, `runs/release_1_2.rst`):

- **Ingress at a core reset.** in_ready stayed 1 for two clk_fe edges after rst_core_n fell, and
  the beats taken there were flushed, so the configuration sent right after a core reset lost its
  first beats. in_ready is now also gated by the core reset's capture flop in the clk_fe domain:
  it falls as soon as rst_core_n is asserted and rises only after a clk_fe edge (interface
  specification, section Resets). The testbench's core reset check fails again whenever a beat
  handshaked after the fall is lost.
- **Clock switch time.** The clock controller waited for every subband to be quiet while passes
  of other subbands could still start, so with staggered subbands a switch took up to 7.4 us and
  the core hung when the old clock stopped after 3 us. Correlator reads now pause from the
  request until hold is released, and a switch ends within about 0.1 us (specification, section
  Switch sequence).
- **Replica word with a cancel.** A fe reset during the passes sent a replica word with a cancel
  word, and the lanes' assertion a_replica_kind failed. The word's replica read and pass fields
  are now gated as its kind is.

Five new bench runs, and the restored core reset check of reset_core and lead_reset_core, fail on
release 1.1's RTL and pass on 1.2's. The lead-in, which release 1.1 added as a functional ECO on
release 1.0's routed top, is now in the sources (`rtl/`, the model, the case generator), and the
top is laid out with release 1.0's flow, which is unchanged. The lane's RTL and scripts are
unchanged, and its layout is built from them as before. The sign-off's crossing check passes with
the true reason of the rst_core_n waiver of the clock muxes. The scripts and patches of release
1.1's ECO (`eco/`, `mk/eco.mk`,
`flow/top/eco_lead.tcl`, `flow/top/eco_route.tcl`, `flow/top/eco_picture.tcl`,
`scripts/eco_netlist.py`, `scripts/eco_route.py`, `signoff/top_lead.toml`,
`designs/top_lead.json`) stay in the tree outside the build and CI, and run at commit 4cc4de9.

**Release 1.2 is commit 3b2edf9.** Its release run, make_signoff_08 (`make signoff
SIGNOFF_FLAGS=--record` on a clean clone of 3b2edf9 beside the locked limits, `build/` linked to an
empty folder, one call, 83 minutes; record *Release sign-off with make signoff*,
`runs/release_signoff.rst`, section make_signoff_08), passed all 11 steps:

    SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat_timing: PASS func_a, setup SS 15.2 ps, hold SS 31.2 ps, setup FF 270.8 ps, hold FF 11.1 ps
    flat_timing: PASS func_b, setup SS 49.4 ps, hold SS 31.2 ps, setup FF 322.2 ps, hold FF 11.1 ps
    flat_timing: PASS scan_shift, setup SS 83.6 ps, hold SS 31.2 ps, setup FF 439.4 ps, hold FF 11.1 ps
    check_clock_targets: PASS flat func_a, insertion 532.4 ps (FF 347.8 ps), lane skew 8.4 ps, lane-to-top skew 29.3 ps, lane-to-top hold 58.9 ps
    SCAN SHIFT PASS: 8 chains, 5533 shift cycles
    11 passed, 0 failed

The top's final DEF and netlist in that run are byte-identical to those of the working build's
layout top_12_b. The commits after 3b2edf9 change records, documents and `tools/README.rst`, and
add the bench run imaginary_peak (01713a7), which catches a survivor of the top's mutant draw; no
RTL, constraint or layout script changed after it. Sign-off's mutant and coverage checks ran again
with it (top_mutants_97, on the working build): mutants pass with 26 of 30 and 16 of 20, and
coverage is unchanged.

## Targets and measured results

Every figure comes from make_signoff_08 (release 1.2) unless the run column names another run. The
records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| hypothesis time, 64-offset window | at most 2,300 core cycles | 2,223 (ingress to first replay beat, an upper bound) | bench workload |
| bench | every run passes | the design's 12 runs on RTL and netlists (gate simulation 24 of 24 at each level); the 11 lead-in runs and the 5 runs of release 1.2's faults pass in sign-off's coverage build; `make bench` 29 of 29 with the later imaginary_peak run, which passes in the coverage build of top_mutants_97 | |
| switch time with staggered subbands | within 3 us | 0.081 us (two subbands), 0.089 us (four) | make bench (RTL and bench of 3b2edf9) |
| coverage | 90% lines and branches | lane 99.15% / 97.04%, top 99.29% / 98.53% | |
| mutants, lane draw | 85% of 30, 70% of 20 | 29 of 30, 17 of 20 | |
| mutants, top draw | 85% of 30, 70% of 20 | 26 of 30, 16 of 20 (make_signoff_08: 15 of 20; the imaginary_peak run added after it catches the survivor) | top_mutants_97 |
| lane setup, SS, func_a / func_b / scan_shift | not negative | +22.7 / +132.3 / +537.5 ps | |
| lane hold, FF, every mode (8 ps uncertainty) | not negative | +10.9 ps | |
| top setup, SS, func_a / func_b / scan_shift | not negative | +18.3 / +67.3 / +85.8 ps (1.0.1: +21.2 / +103.0 / +131.2) | |
| top hold, FF, every mode | not negative | +11.3 ps (1.0.1: +9.4) | |
| clock slew | at most 60 ps | lane 36.3 ps, top 34.8 ps | |
| insertion delay, port to flop through the mux (flat, SS) | at most 590 ps | 532.4 / 531.2 / 537.7 ps func_a / func_b / scan_shift, SRAM clock arrivals reported apart, latest 538.1 ps (lane part 231.1 ps of its 296 ps share) | check-clock-targets |
| skew within a lane / on lane-to-top paths (flat, SS and FF) | 80 ps / 100 ps | 8.4 ps / 29.3, 29.5, 55.7 ps in func_a, func_b, scan_shift (hold across the lane pins at FF at least 45.6 ps) | check-clock-targets |
| flat timing, top with eight lanes, every mode, SS and FF | not negative | setup +15.2 / +49.4 / +83.6 ps (SS), hold +11.1 ps (FF), no driver without parasitics | flat-timing |
| Gray pointer buses | 800 ps, 120 ps bit to bit | 333.4 ps, 29.8 ps in every mode (top final netlist, extracted) | check-gray-skew |
| SLVT share | at most 32% per level | lane 2.71%, top 0.05% (routed) | check-vt-mix |
| lane utilization, outline | 62%, 2.5:1, M1 to M5 | 61.4% (sign-off's count), 51.84 x 129.6 um, M2 to M5 | |
| top outline, channels | floorplan, at most 8 um | 228.528 x 570.24 um, 6.48 um between lanes, 77.4% utilization | check-floorplan-routed |
| static drop, lane share, fed along its M5 pins | 0.7% | 0.169% at 7.42 mW | |
| static drop, top share, fed at bumps every 50 um for each rail | 1.8% | 1.237% (VSS, 8.66 mV), 0.951% (VDD), lanes and macros included | |
| power (workload, typical, macros as estimates) | reported | lane 7.42 mW, top 191.78 mW (173.64 mW of it in lanes and macros) | |
| DRC, LVS | clean | no marker in a judged rule, 0 shorts, 0 opens; the deck ran on 36 of the lane's 78 windows and 267 of the top's 1,334 | |
| SRAM paths at SS with the macros at 1.4 times typical | not negative (review case R14) | worst +29.1 ps (bank read into a lane, func_a), estimate | sram_derate_03 |
| timing views against flat timing | | no port figure optimistic by more than 0.3 ps; core clock minimum period 14.3 ps short at SS (margin in the integration notes) | views_04 |
| clock trunks, M6 and M7 | double spacing | 100% of 4,809 um under the rule, nothing closer than 64 nm | clock-trunks |
| clock mux pulses during switches | none under 452.112 ps | none at any of the nine muxes, core resets included (routed netlists) | clock-switch-routed |
| samples across a functional switch | none lost or duplicated | 0 of 11,518 | clock-switch-routed |
| control outputs after reset, from X, clk_scan stopped | none unknown | none unknown on the routed netlists, clk_sel 0 and 2 | reset-check-routed |
| scan chains | every flop on a chain | 40,157 flops on 8 chains, each shifts its pattern (routed netlists) | scan-shift-routed |
| top size | about 14,000 own cells | 36,557 cells (locked figure 28,000, size check passes at 1.5 times) | |

SRAM timing and power rest on the kit's typical-only macro views and are estimates. Sign-off
charges each macro its Liberty power plus the specification's figure. sram_derate_03 and views_04
ran on the working build of the same layout (byte-identical final DEF and netlists).

## What is closed and what is open

Closed: the specification, interface notes, integration notes and review table (`doc/`), the
reference model and Murphi models, the RTL of both levels with the lead-in and release 1.2's
mends, the self-checking bench with its mutant and coverage bars met at both levels, constraints
for the three modes of both levels, synthesis and equivalence, the flow of both levels to GDS with
the top's ECO stage, the hand-off package, whole sign-off of both levels in one `make signoff`,
the own checks (flat timing, insertion and skew, Gray buses, Vt mix, floorplan and chains, scan
shift, four-state reset, clock switch, clock trunks), and the analyses of the SRAM paths at 1.4
times typical and the timing views against flat timing. CI runs the function checks and both
mutant draws, the flow through placement with its early sign-off and own checks, equivalence of
the top's synthesis, and the runs that show the own checks failing on damaged inputs. A clean
clone of 7acca63 passed `.ci/run` (24 of 24 steps, 1,780 s, `PATH` alone and an empty `HOME`), as
did one of 3b2edf9 (1,706 s).
`signoff/pending` has no row.

Open and noted:

- The switch mend pauses running correlator passes, which changes the plan's Switch sequence. A
  review of the change by a reader who had no part in it found five minor faults in the documents
  (design review, G1 to G5), now mended. Two stand as stated limits: a hypothesis with a switch
  inside it is longer than 2,300 cycles by the switch (up to about 160 cycles), and clk_sel changed
  again during a switch can hold a paused pass past the next symbol start. The Murphi clock switch
  model was run again unchanged and passes, but it has no state for the pause.
- in_ready now falls asynchronously when rst_core_n is asserted. A channelizer that is not reset
  with it can sample that fall inside its setup or hold window; the interface specification
  (section Resets) states the behaviour, and the integration must allow for it.
- The bench measures the 3 us switch bound only in `make bench`, which reads the clock controller
  inside the design. Sign-off's build cannot reach inside the design, so there a late switch shows
  only through a hung core. The staggered-subband runs switch from clk_a to clk_b only, and the fe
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
  in make_signoff_08). Every lane window and 799 of the top's windows of release 1.0's layout were
  checked before (record *DRC window draws*); release 1.2's top has had the one draw. Markers in
  rules that stock blocks break too are not judged, and the SRAMs have no layout.
- SRAM timing and power rest on typical-only views and are estimates. Sign-off charges each macro
  its Liberty power plus the specification's figure, about 5.9 mW for a 64x64 register file
  against the 0.8 mW specified, so the drop near the replay register files is overstated.
- The top's drop assumes bumps of each rail on a 50 um grid (integration notes, section Power
  grid). A sparser bump map needs a new analysis. No analysis ran at 0.63 V.
- The top's views take the core clock's minimum period from the top's registers, 14.3 ps under
  the block's at SS, whose worst path lies inside a lane (views_04). The integration notes give
  the margin. The view format has no place for it.
- The top's layout is closed with lane views that leave clk_scan ideal inside the lanes (the
  layout flow keeps release 1.0's views), and signed off with the corrected views.
- The last stream pins (in_data[113:127], rp_tdata[99:127]) sit out of bit order on M4 tracks
  0.048 um apart below the lowest lanes, and clk_fe and clk_dm enter on the south edge, unlike the
  plan (specification, section Floorplan).
- The top has 36,557 cells of its own against a planned 14,000. The locked figure is 28,000, and
  sign-off's size check passes at 1.5 times that.
- Mutant survivors within the bars: 1 of 30 and 3 of 20 in the lane draw, which the specification
  lists with the reason that no port shows them, and 4 of 30 and 4 of 20 in the top draw
  (top_mutants_97), of which the specification explains five and lists three as not caught.
- The hand-off package is rebuilt, not committed, so sign-off's rebuilt check has nothing to
  compare.
- OpenROAD's timer gives an annotated output port the larger of its wire and its set_load, not
  their sum (seen in a session of the routed lane). The own flat checks and the view comparisons
  carry the 4 fF in their parasitics instead.

## Earlier releases

- **Release 1.1** (commit 4cc4de9) added the replay lead-in (LEAD packet, opcode 6) as a
  functional ECO on release 1.0's routed top: 1,104 cells added, none moved, 1,271 nets rerouted.
  make_signoff_07 gave SIGNOFF PASS on lane, top and top_lead (records *Release 1.1: the lead-in
  ECO on the routed top*, `runs/eco_lead.rst`, and *Release sign-off with make signoff*). Its ECO
  scripts run at that commit, as listed under Release 1.2.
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

The RTL was frozen at commit ac9f757. Release 1.2's RTL (commit 85385d9) adds the lead-in and the
three mends above. The layout scripts are those of release 1.0. The outlines at freeze are the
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
