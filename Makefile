SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

LEVELS := lane top

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates. Each stage
# depends on a stamp holding the hashes of its inputs, and the stamp is rewritten only
# when they differ.
stamp = @mkdir -p $(@D); sha256sum $(sort $(1)) > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# LAST ROUTED STAGE
# The database that each level's routing ends with: the lane's routing and the top's ECO stage,
# which repairs what routing left. The final stage, the hand-off package and the own checks on the
# routed netlists all read the stage named here.
ROUTED_STAGE_lane := 5_route
ROUTED_STAGE_top := 6_eco

include tools/tools.mk
include tools/flow.mk
include mk/bench.mk
include mk/model.mk
include mk/own_checks.mk
include mk/clock_switch.mk
include mk/analyses.mk
include tools/reset_check.mk
include tools/scan_shift.mk

# SIGN-OFF
# Each partial run gets its own folder, since a run empties its folder first.
SIGNOFF ?= signoff

.PHONY: lock function-lane function-top early-lane early-top mutants-lane mutants-top signoff
lock:
	$(SIGNOFF) lock

function-lane function-top: function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage --out build/signoff/$*_function

mutants-lane mutants-top: mutants-%:
	$(SIGNOFF) run signoff/$*.toml -j 8 --only mutants --out build/signoff/$*_mutants

early-lane: build/lane/3_place.def
	$(SIGNOFF) run signoff/lane.toml --early build/lane/3_place.def --out build/signoff/lane_early

early-top: build/top/3_place.def
	$(SIGNOFF) run signoff/top.toml -D lane_views=build/lane --early build/top/3_place.def --out build/signoff/top_early

# Every level is built to GDS with its hand-off views, the command judges each level, and the
# own scripts run on the routed layouts. Each step runs even when one before it failed, and the
# target fails if any did.
SIGNOFF_STEPS := final-lane final-top handoff signoff-lane signoff-top own-checks-routed scan-shift-routed \
	reset-check-routed clock-switch-routed clock-trunks check-floorplan-routed
signoff:
	@STEP_LOG_DIR=build/signoff_steps scripts/run_steps.sh $(SIGNOFF_STEPS)

.PHONY: signoff-lane signoff-top scan-shift-routed reset-check-routed clock-switch-routed check-floorplan-routed
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, for a run whose figures are to be kept.
SIGNOFF_FLAGS ?=
signoff-lane signoff-top: signoff-%:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) --out build/signoff/$*

ROUTED_SCAN := SCAN_STAGE_lane=$(ROUTED_STAGE_lane) SCAN_STAGE_top=$(ROUTED_STAGE_top) \
  SCAN_DIR=build/own_checks_sim/scan_routed
scan-shift-routed:
	$(MAKE) --no-print-directory scan-shift $(ROUTED_SCAN)
reset-check-routed:
	$(MAKE) --no-print-directory reset-check-stitched $(ROUTED_SCAN)
clock-switch-routed: build/clock_switch/netlists/top/$(ROUTED_STAGE_top).v \
  build/clock_switch/netlists/lane/$(ROUTED_STAGE_lane).v
	$(MAKE) --no-print-directory clock-switch CLOCK_SWITCH_NAME=routed CLOCK_SWITCH_TOP=$(word 1,$^) \
	  CLOCK_SWITCH_LANE=$(word 2,$^)

# The floorplan and chain check on the routed top: every chain keeps one run per clock with a
# lockup latch at each change, and every scan flop is on a chain.
check-floorplan-routed: build/top/final.def
	python3 scripts/check_floorplan.py top --def $<

# OWN CHECKS SEEN TO FAIL
# Each own check is run once on a damaged input and must fail there.
.PHONY: own-checks-fail
own-checks-fail: build/lane/3_place.def build/top/3_place.def
	@mkdir -p build/own_checks
	awk '/^ *- rd_data\[0\] \+ NET/ { moving = 1 } \
		moving && /\+ (FIXED|PLACED) \(/ { sub(/\( [0-9]+ /, "( 0 "); moving = 0 } { print }' \
		build/lane/3_place.def > build/own_checks/lane_pin_west.def
	@if python3 scripts/check_floorplan.py lane --def build/own_checks/lane_pin_west.def; then \
		echo "the floorplan check passed a lane pin on the west edge"; exit 1; \
	else echo "the floorplan check failed a lane pin on the west edge, as it must"; fi
	awk '{ sub(/ \( scan_lockup_3_dm_core CLK \)/, "") } \
		{ sub(/\( u_fe_clock_mux\.u_clock_select Y \)/, "& ( scan_lockup_3_dm_core CLK )") } { print }' \
		build/top/3_place.def > build/own_checks/top_lockup_clock.def
	@! cmp -s build/top/3_place.def build/own_checks/top_lockup_clock.def || { echo "the damaged top DEF is unchanged"; exit 1; }
	@python3 scripts/check_floorplan.py top --def build/own_checks/top_lockup_clock.def > build/own_checks/top_lockup_clock.txt; \
	status=$$?; grep "chain 3: clocks" build/own_checks/top_lockup_clock.txt; \
	if [ $$status -ne 0 ] && grep -q "^FAIL  chain 3: clocks" build/own_checks/top_lockup_clock.txt; then \
		echo "the floorplan check failed a lockup latch on the clk_fe tree, as it must"; \
	else echo "the floorplan check passed a lockup latch on the clk_fe tree"; exit 1; fi

# CONTINUOUS INTEGRATION
CI_STEPS := lock function-top function-lane bench mutants-top mutants-lane synth-lane synth-top equivalence-lane \
	place-lane check-floorplan-lane early-lane place-top check-floorplan-top early-top \
	check-vt-mix-placed check-gray-skew reset-check scan-shift reset-check-stitched own-checks-fail reset-check-fail \
	scan-shift-fail equivalence-top

.PHONY: ci
ci:
	@scripts/run_steps.sh $(CI_STEPS)

# Before the lane is routed, the Vt mix is judged on both placed layouts.
.PHONY: check-vt-mix-placed
check-vt-mix-placed:
	$(MAKE) --no-print-directory check-vt-mix LANE_LAYOUT=build/lane/3_place.def TOP_LAYOUT=build/top/3_place.def

# README PICTURES
# The committed pictures are the flow's final pictures, reduced for the README.
doc/images/lane_layout.png: build/lane/final.png
	convert $< -resize x360 -colors 64 $@
doc/images/top_layout.png: build/top/final.png
	convert $< -resize x480 -colors 64 $@
