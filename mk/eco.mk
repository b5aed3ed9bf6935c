# RELEASE 1.1: REPLAY LEAD-IN
# The RTL, model and testbench of the change are patches in eco/, applied to a copy of the
# project in build/eco/src, which builds and tests on its own. Release 1.0's sources stay as
# they are, so that make still builds its database. The copy's testbench cases are written by its
# own case generator.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := Makefile mk tools rtl tb tests model constraints scripts designs

.PHONY: eco-source eco-bench eco-synth eco-equivalence
eco-source: $(ECO_SRC)/patched.stamp

$(ECO_SRC)/patched.inputs: $(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_SRC)/patched.stamp: $(ECO_SRC)/patched.inputs
	@echo "patched copy in $(ECO_SRC)"
	@find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name build ! -name 'patched.*' -exec rm -rf {} +
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_SRC) && python3 tests/gen_cases.py --out tests/cases > cases.log 2>&1 || { tail -n 20 cases.log; exit 1; }
	@touch $@

eco-bench: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SRC) bench

eco-synth: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SRC) synth-top

eco-equivalence: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SRC) equivalence-top

# ECO OF THE ROUTED TOP
# The changed registers' cones come from synthesis of the patched copy and are written into the
# routed top of release 1.0 by a script. The decision unit's pair sums read each subband's base
# where they read the symbol start, so the start registers' loads in the cones of the pair sums'
# address and lap registers move to the base registers; their other loads stay.
ECO_LEAD := build/top_lead
ECO_NEW_NETLIST := $(ECO_SRC)/build/top/synth.v
ECO_START := $(ROUTED_STAGE_top)
ECO_MOVES := $(foreach pair,0:0 1:11 2:22 3:33,--move-bus u_buf$(word 1,$(subst :, ,$(pair))).hypothesis_start=u_lead.base_start:$(word 2,$(subst :, ,$(pair))) \
  --move-loads u_buf$(word 1,$(subst :, ,$(pair))).hypothesis_lap=u_lead.base_lap[$(word 1,$(subst :, ,$(pair)))])

.PHONY: eco-lead
eco-lead: $(ECO_LEAD)/7_lead.odb

$(ECO_NEW_NETLIST): $(ECO_SRC)/patched.stamp FORCE
	@$(MAKE) --no-print-directory -C $(ECO_SRC) build/top/synth.v

$(ECO_LEAD)/eco_netlist.inputs: build/top/synth.v $(ECO_NEW_NETLIST) build/top/final.v scripts/eco_netlist.py FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_LEAD)/eco_netlist.tcl: $(ECO_LEAD)/eco_netlist.inputs
	python3 scripts/eco_netlist.py --old build/top/synth.v --new $(ECO_NEW_NETLIST) --routed build/top/final.v \
	  $(ECO_MOVES) --move-into 'u_decision\.sum_address(\[\d+\])+' --move-into 'u_decision\.sum_lap\[\d+\]' --scan-flop DFFHQN=SDFH --tcl $@ --summary $(ECO_LEAD)/eco_netlist.json

ECO_CLUSTERS := eco/lead_clusters.txt
# The stretches of each row whose inner M2 tracks carry the start's wiring; the new cells stay off
# them, so that the router reaches their pins without moving held wires (flow/top/eco_lead.tcl,
# section WIRED SITES). Each wire counts with one M2 spacing along the row.
ECO_OCCUPIED := $(ECO_LEAD)/occupied_m2.txt
$(ECO_OCCUPIED): build/top/final.def scripts/eco_route.py
	@mkdir -p $(@D)
	@python3 scripts/eco_route.py occupied --def $< --layer M2 --spacing-um 0.018 --out $@ > $(ECO_LEAD)/occupied.log 2>&1 \
	  || { tail -n 20 $(ECO_LEAD)/occupied.log; exit 1; }
	@grep -h "^eco_route" $(ECO_LEAD)/occupied.log

$(ECO_LEAD)/placed.inputs: $(ECO_LEAD)/eco_netlist.tcl build/top/$(ECO_START).odb build/top/$(ECO_START).spef \
  $(ECO_OCCUPIED) flow/top/eco_lead.tcl $(ECO_CLUSTERS) $(FLOW_TREE) $(TOP_LANE_LIBS) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_LEAD)/7_placed.odb: $(ECO_LEAD)/placed.inputs
	@echo "eco_lead of top"
	@LEVEL=top RESULTS=$(ECO_LEAD) START_STAGE=$(ECO_START) ECO_SCRIPT=$(ECO_LEAD)/eco_netlist.tcl ECO_CLUSTERS=$(ECO_CLUSTERS) \
	  ECO_OCCUPIED=$(ECO_OCCUPIED) LANE_VIEWS=$(TOP_LANE_VIEWS) $(LAYOUT) flow/top/eco_lead.tcl > $(ECO_LEAD)/7_placed.log 2>&1 \
	  || { tail -n 30 $(ECO_LEAD)/7_placed.log; exit 1; }
	@grep -h "^eco_lead" $(ECO_LEAD)/7_placed.log

# ROUTING OF THE CHANGED NETS
# Every other net is made a special net of a scratch DEF, so that the router holds it, and the
# changed nets' wiring is spliced into the ECO's DEF.
$(ECO_LEAD)/7_placed.def $(ECO_LEAD)/eco_lead_nets.txt: $(ECO_LEAD)/7_placed.odb ;

# Repair removes the wiring of some start nets whose pins it leaves as they were; they take their
# wiring from the start again, byte for byte.
$(ECO_LEAD)/7_restored.def: $(ECO_LEAD)/7_placed.odb scripts/eco_route.py
	@python3 scripts/eco_route.py restore --def $(ECO_LEAD)/7_placed.def --start build/top/final.def --out $@ \
	  --list $(ECO_LEAD)/restored_nets.txt

# A new cell whose pins lie under held wiring has no access point, and a new wire may find no legal
# way past held ones. The held nets over such cells, and those that the router's violations name,
# are then routed again with the changed nets, for at most six rounds. Where the violations name
# fewer held nets than a tenth of their number (most are then between changed nets), the held nets
# on M1 to M3 within 0.3 um of each violation are routed again as well. The supply nets are special
# nets of the grid and are never routed again; a new wire too near one moves in the next round.
# Nor are the clock nets routed again for a violation: in layout 12 the router took eight of them
# as blockers, and the rerouted clknet_4_2__f__13509_ clocked a leaf of u_buf2 so much later that
# an old scan link missed hold by 4.6 ps. A clock net over a new cell's pins is still routed again,
# since the cell cannot be reached otherwise, and so are the clock nets that the violations name
# when no other held net lies near them (layout 16 ended its fifth round with seven violations,
# each between a clock leaf's held wire and a new cell or net on M2). The old nets with little
# setup slack in release 1.0 (eco_lead_critical.txt, from the placement stage) are held as the
# clock nets are: rerouted as blockers in layout 16, two of them came back with up to 3.6 fF more.
ECO_SUPPLY_NETS := VDD VSS
# The held nets that the router's violations name, less those given as grep patterns in $(1).
eco_drc_nets = grep -o "net:[^ ]*" $(ECO_LEAD)/reports/7_routed_drc.rpt | sed 's/^net://' | sort -u \
  | grep -v -x -F -f $(ECO_LEAD)/route_nets.txt | grep -v -x -F $(1)
ECO_CELL_LEFS := $(foreach vt,R L SL,--cell-lef $(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
$(ECO_LEAD)/7_routed.def: $(ECO_LEAD)/7_restored.def scripts/eco_route.py flow/top/eco_route.tcl
	@echo "routing of the changed nets of top_lead"
	@cp $(ECO_LEAD)/eco_lead_nets.txt $(ECO_LEAD)/route_nets.txt; : > $(ECO_LEAD)/7_routed.log; \
	python3 scripts/eco_route.py clock-nets --def $(ECO_LEAD)/7_restored.def --out $(ECO_LEAD)/held_always.txt \
	  > $(ECO_LEAD)/7_routed_0.log 2>&1 || { tail -n 20 $(ECO_LEAD)/7_routed_0.log; exit 1; }; \
	printf '%s\n' $(ECO_SUPPLY_NETS) >> $(ECO_LEAD)/held_always.txt; \
	cat $(ECO_LEAD)/eco_lead_critical.txt >> $(ECO_LEAD)/held_always.txt || exit 1; \
	sort -u -o $(ECO_LEAD)/held_always.txt $(ECO_LEAD)/held_always.txt; \
	for round in 1 2 3 4 5 6; do \
	  python3 scripts/eco_route.py split --def $(ECO_LEAD)/7_restored.def --nets $(ECO_LEAD)/route_nets.txt \
	    --out $(ECO_LEAD)/7_scratch.def > $(ECO_LEAD)/7_routed_$$round.log 2>&1 || { tail -n 20 $(ECO_LEAD)/7_routed_$$round.log; exit 1; }; \
	  if ECO_DEF=$(ECO_LEAD)/7_scratch.def ECO_NETS=$(ECO_LEAD)/route_nets.txt ECO_OUT=$(ECO_LEAD)/7_scratch_routed.def \
	    ECO_DRC=$(ECO_LEAD)/reports/7_routed_drc.rpt MACRO_LEFS="$(PICTURE_LEFS_top)" \
	    $(LAYOUT) flow/top/eco_route.tcl >> $(ECO_LEAD)/7_routed_$$round.log 2>&1; then break; fi; \
	  grep -o "No access point for [^ ]*" $(ECO_LEAD)/7_routed_$$round.log | sed 's/No access point for //; s|/[A-Z0-9]*$$||' \
	    | sort -u > $(ECO_LEAD)/blocked_$$round.txt; \
	  : > $(ECO_LEAD)/blockers_$$round.txt; \
	  if [ -s $(ECO_LEAD)/blocked_$$round.txt ]; then \
	    python3 scripts/eco_route.py blockers --def $(ECO_LEAD)/7_restored.def --nets $(ECO_LEAD)/route_nets.txt \
	      --insts $(ECO_LEAD)/blocked_$$round.txt $(ECO_CELL_LEFS) --out $(ECO_LEAD)/blockers_$$round.txt \
	      >> $(ECO_LEAD)/7_routed_$$round.log 2>&1 || { tail -n 20 $(ECO_LEAD)/7_routed_$$round.log; exit 1; }; \
	  elif [ -s $(ECO_LEAD)/reports/7_routed_drc.rpt ]; then \
	    $(call eco_drc_nets,-f $(ECO_LEAD)/held_always.txt) > $(ECO_LEAD)/blockers_$$round.txt; \
	    if [ $$(( $$(wc -l < $(ECO_LEAD)/blockers_$$round.txt) * 10 )) -lt $$(grep -c "violation type" $(ECO_LEAD)/reports/7_routed_drc.rpt) ]; then \
	      python3 scripts/eco_route.py blockers --def $(ECO_LEAD)/7_restored.def --nets $(ECO_LEAD)/route_nets.txt \
	        --drc $(ECO_LEAD)/reports/7_routed_drc.rpt --layers M1,M2,M3 --keep $(ECO_LEAD)/held_always.txt $(ECO_CELL_LEFS) \
	        --out $(ECO_LEAD)/blockers_area_$$round.txt \
	        >> $(ECO_LEAD)/7_routed_$$round.log 2>&1 || { tail -n 20 $(ECO_LEAD)/7_routed_$$round.log; exit 1; }; \
	      sort -u $(ECO_LEAD)/blockers_$$round.txt $(ECO_LEAD)/blockers_area_$$round.txt -o $(ECO_LEAD)/blockers_$$round.txt; \
	    fi; \
	    if [ ! -s $(ECO_LEAD)/blockers_$$round.txt ]; then \
	      $(call eco_drc_nets,$(foreach net,$(ECO_SUPPLY_NETS),-e $(net))) > $(ECO_LEAD)/blockers_$$round.txt; \
	      echo "eco_route: round $$round: no other held net is near the violations left; the held clock and critical nets that they name are routed again:" \
	        $$(cat $(ECO_LEAD)/blockers_$$round.txt) >> $(ECO_LEAD)/7_routed_$$round.log; \
	    fi; \
	  fi; \
	  grep -h "^eco_route" $(ECO_LEAD)/7_routed_$$round.log; \
	  echo "eco_route: round $$round: $$(wc -l < $(ECO_LEAD)/blockers_$$round.txt) held nets routed again in the next round"; \
	  if [ $$round -eq 6 ] || [ ! -s $(ECO_LEAD)/blockers_$$round.txt ]; then tail -n 20 $(ECO_LEAD)/7_routed_$$round.log; exit 1; fi; \
	  cat $(ECO_LEAD)/blockers_$$round.txt >> $(ECO_LEAD)/route_nets.txt; \
	done; cat $(ECO_LEAD)/7_routed_*.log > $(ECO_LEAD)/7_routed.log
	@python3 scripts/eco_route.py splice --def $(ECO_LEAD)/7_restored.def --nets $(ECO_LEAD)/route_nets.txt \
	  --routed $(ECO_LEAD)/7_scratch_routed.def --out $@ >> $(ECO_LEAD)/7_routed.log 2>&1 || { tail -n 20 $(ECO_LEAD)/7_routed.log; exit 1; }
	@grep -h "^eco_route" $(ECO_LEAD)/7_routed.log | tail -n 3

$(ECO_LEAD)/7_lead.odb: $(ECO_LEAD)/7_routed.def flow/common/def_to_db.tcl flow/common/read_def.tcl
	@DEF=$< DATABASE=$@ MACRO_LEFS="$(PICTURE_LEFS_top)" $(LAYOUT) flow/common/def_to_db.tcl > $(ECO_LEAD)/7_lead.log 2>&1 \
	  || { tail -n 20 $(ECO_LEAD)/7_lead.log; exit 1; }
	@grep -h "^def_to_db" $(ECO_LEAD)/7_lead.log

# FINAL STAGE, STREAM AND PICTURE
.PHONY: final-top-lead
final-top-lead: $(ECO_LEAD)/final.def $(ECO_LEAD)/final.v $(ECO_LEAD)/final.gds $(ECO_LEAD)/final.png

$(ECO_LEAD)/final.def $(ECO_LEAD)/final.v: $(ECO_LEAD)/7_lead.odb flow/top/final.tcl $(FLOW_TREE)
	@echo "final of top_lead"
	@LEVEL=top RESULTS=$(ECO_LEAD) STAGE=final INPUT_STAGE=7_lead LANE_VIEWS=$(TOP_LANE_VIEWS) \
	  $(LAYOUT) flow/top/final.tcl > $(ECO_LEAD)/final.log 2>&1 || { tail -n 30 $(ECO_LEAD)/final.log; exit 1; }
	@grep -h "^final:" $(ECO_LEAD)/final.log

$(ECO_LEAD)/final.gds: $(ECO_LEAD)/final.def build/lane/final.gds flow/common/stream.py
	@echo "stream out of top_lead"
	@$(KLAYOUT) -zz -rd design=$(TOP_top) -rd def_file=$< -rd gds_file=$(ECO_LEAD)/final_cells.gds \
	  -rd lef_files="$(TOP_STREAM_LEFS)" -rd cell_gds="$(TOP_STREAM_GDS)" -rd allow_empty="fake.* bsd_lane" \
	  -r flow/common/stream.py > $(ECO_LEAD)/final_gds.log 2>&1 || { tail -n 20 $(ECO_LEAD)/final_gds.log; exit 1; }
	@strm2gds --blend-mode=1 $(ECO_LEAD)/final_cells.gds+build/lane/final.gds $@ >> $(ECO_LEAD)/final_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_LEAD)/final_gds.log; exit 1; }
	@grep -h "^stream:" $(ECO_LEAD)/final_gds.log

$(ECO_LEAD)/final.png: $(ECO_LEAD)/final.def flow/common/picture.tcl flow/common/read_def.tcl
	DEF=$< IMAGE=$@ MACRO_LEFS="$(PICTURE_LEFS_top)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/common/picture.tcl > $(ECO_LEAD)/final_picture.log 2>&1 \
	  || { tail -n 20 $(ECO_LEAD)/final_picture.log; exit 1; }

# OWN CHECKS ON THE ECO'S LAYOUT
# The same checks as on release 1.0's routed top, each in a folder of its own: timing, insertion,
# skew, Gray buses and Vt mix on the ECO's final netlist and extraction; scan shift through every
# chain, the four-state reset and the clock switch on the netlist of its database. The clock
# switch runs release 1.0's case, which sends no LEAD packet and so gives lead 0.
ECO_TIMING := TOP_TIMED_NETLIST=$(ECO_LEAD)/final.v TOP_TIMED_SPEF=$(ECO_LEAD)/final.spef TOP_PARASITICS=extracted \
  TOP_TREE_BUILT=1 TOP_LAYOUT=$(ECO_LEAD)/final.def OWN_TIMING=build/own_checks_timing_lead \
  LANE_VIEW_FILES="LANE_ABSTRACT=build/lane/bsd_lane.lef LANE_SLOW_VIEW=build/lane/routed_views/bsd_lane_SS.lib \
  LANE_FAST_VIEW=build/lane/routed_views/bsd_lane_FF.lib"
ECO_SCAN := SCAN_STAGE_lane=$(ROUTED_STAGE_lane) SCAN_STAGE_top=../top_lead/7_lead SCAN_DIR=build/own_checks_sim/scan_lead

.PHONY: own-checks-eco scan-shift-eco reset-check-eco clock-switch-eco
own-checks-eco:
	$(MAKE) --no-print-directory -k check-clock-targets check-gray-skew flat-timing check-vt-mix $(ECO_TIMING)
scan-shift-eco:
	$(MAKE) --no-print-directory scan-shift $(ECO_SCAN)
reset-check-eco:
	$(MAKE) --no-print-directory reset-check-stitched $(ECO_SCAN)
clock-switch-eco:
	$(MAKE) --no-print-directory build/own_checks_sim/scan_lead/top.v build/own_checks_sim/scan_lead/lane.v $(ECO_SCAN)
	$(MAKE) --no-print-directory clock-switch CLOCK_SWITCH_NAME=eco_lead CLOCK_SWITCH_TOP=build/own_checks_sim/scan_lead/top.v \
	  CLOCK_SWITCH_LANE=build/own_checks_sim/scan_lead/lane.v

# SIGN-OFF OF THE ECO
.PHONY: signoff-top-lead
signoff-top-lead:
	$(SIGNOFF) run signoff/top_lead.toml $(SIGNOFF_FLAGS) --out build/signoff/top_lead
.PHONY: clock-trunks-eco
clock-trunks-eco:
	$(MAKE) --no-print-directory clock-trunks CLOCK_TRUNK_REPORTS=build/clock_trunks_lead \
	  CLOCK_TRUNK_INPUTS="TRUNK_DEF=$(ECO_LEAD)/final.def LANE_ABSTRACT=build/lane/bsd_lane.lef"

# CHECKS OF THE PATCHED COPY
.PHONY: function-top-lead mutants-top-lead
function-top-lead: eco-source
	$(SIGNOFF) run signoff/top_lead.toml --only lock,design,bench,coverage --out build/signoff/top_lead_function
mutants-top-lead: eco-source
	$(SIGNOFF) run signoff/top_lead.toml -j 8 --only mutants --out build/signoff/top_lead_mutants

# The floorplan and chain check of the top, on the ECO's layout: every chain keeps one run per
# clock with a lockup latch at each change, and every scan flop is on a chain.
.PHONY: check-floorplan-eco
check-floorplan-eco:
	python3 scripts/check_floorplan.py top --def $(ECO_LEAD)/final.def

# HAND-OFF PACKAGE OF RELEASE 1.1
# The top's package comes from the ECO's database, as release 1.0's comes from its routed top; the
# lane's package is release 1.0's.
HANDOFF_LEAD := build/handoff_lead
HANDOFF_LEAD_FILES := $(addprefix $(HANDOFF_LEAD)/bsd_top,.gds .lef .v _physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
  $(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).lib)))

.PHONY: handoff-lead
handoff-lead: $(HANDOFF_LEAD_FILES) $(HANDOFF_FILES_lane)
	@missing=0; for file in $^; do [ -s $$file ] || { echo "handoff: $$file is missing or empty"; missing=1; }; done; \
	  [ $$missing -eq 0 ]
	@cd $(HANDOFF_LEAD) && ls -l | awk 'NF == 9 && $$9 !~ /\.(log|stamp)$$/ { print "handoff:", $$5, $$9 }'

$(HANDOFF_LEAD)/bsd_top.gds: $(ECO_LEAD)/final.gds
	@mkdir -p $(@D) && cp $< $@
$(HANDOFF_LEAD)/bsd_top_physical.v: $(ECO_LEAD)/final.v
	@mkdir -p $(@D) && cp $< $@
$(HANDOFF_LEAD)/bsd_top.v: $(ECO_LEAD)/7_lead.odb $(ECO_LEAD)/final.def scripts/write_netlist.tcl
	$(handoff_netlist)
$(HANDOFF_LEAD)/bsd_top_SS.spef: $(ECO_LEAD)/final.def flow/common/extract.tcl flow/common/read_def.tcl $(PICTURE_LEFS_top)
	@mkdir -p $(@D)
	@DEF=$< SPEF=$@ MACRO_LEFS="$(PICTURE_LEFS_top)" $(OPENROAD) -no_init -exit -threads 4 flow/common/extract.tcl \
	  > $(@D)/extract.log 2>&1 || { tail -n 20 $(@D)/extract.log; exit 1; }
	@sed -i '1,10s/^\*DATE .*/*DATE ""/' $@
	@grep -h "^extract:" $(@D)/extract.log
$(HANDOFF_LEAD)/bsd_top_%.lib: $(ECO_LEAD)/7_lead.odb $(HANDOFF_LEAD)/bsd_top_SS.spef flow/top/views.tcl \
  $(LANE_ROUTED_LIBS) $(wildcard constraints/*)
	@mkdir -p $(@D)
	@echo "$(call view_mode,$*) timing view of the ECO's top at $(call view_corner,$*)"
	@VIEW_MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) VIEW_INPUT=$< VIEW_SPEF=$(HANDOFF_LEAD)/bsd_top_SS.spef \
	  LANE_VIEWS=$(LANE_ROUTED_VIEWS) RESULTS=$(@D) $(LAYOUT) flow/top/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -n 30 $(@D)/views_$*.log; exit 1; }
$(HANDOFF_LEAD)/abstract.stamp: $(ECO_LEAD)/final.def $(ECO_LEAD)/final.spef flow/common/handoff.tcl $(FLOW_TREE) $(LANE_ROUTED_LIBS)
	@mkdir -p $(@D)
	@echo "abstract and constraints of top_lead"
	@LEVEL=top INPUT_STAGE=7_lead RESULTS=$(ECO_LEAD) VIEWS=$(@D) LANE_VIEWS=$(LANE_ROUTED_VIEWS) \
	  $(LAYOUT) flow/common/handoff.tcl > $(@D)/handoff.log 2>&1 || { tail -n 30 $(@D)/handoff.log; exit 1; }
	@grep -h "^handoff:" $(@D)/handoff.log
	@touch $@
$(addprefix $(HANDOFF_LEAD)/bsd_top,.lef $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)): $(HANDOFF_LEAD)/abstract.stamp ;
$(foreach corner,TT FF,$(HANDOFF_LEAD)/bsd_top_$(corner).spef): $(HANDOFF_LEAD)/bsd_top_SS.spef
	@cp $< $@

# PICTURE OF THE TOUCHED REGION
# The new cells, the macros and the wiring of the routed nets, over the area that the new cells span.
$(ECO_LEAD)/eco_region.png: $(ECO_LEAD)/final.def flow/top/eco_picture.tcl flow/common/read_def.tcl
	DEF=$< IMAGE=$@ ECO_NETS=$(ECO_LEAD)/route_nets.txt MACRO_LEFS="$(PICTURE_LEFS_top)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/top/eco_picture.tcl > $(ECO_LEAD)/eco_picture.log 2>&1 \
	  || { tail -n 20 $(ECO_LEAD)/eco_picture.log; exit 1; }
doc/images/eco_lead_region.png: $(ECO_LEAD)/eco_region.png
	convert $< -resize x700 -colors 64 $@
