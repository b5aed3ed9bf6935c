# LAYOUT THROUGH GLOBAL PLACEMENT
LAYPNR ?= laypnr
LAYOUT ?= $(LAYPNR) -no_init -exit
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
# The layout scripts read the platform from the environment.
export FLOW_HOME
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef

FLOW_COMMON := flow/common/setup.tcl $(wildcard constraints/*)
LANE_VIEWS := build/lane/bsd_lane.lef $(foreach corner,SS TT FF,build/lane/bsd_lane_$(corner).lib)
PICTURE_LEFS_lane :=
PICTURE_LEFS_top := $(addprefix $(ASAP7_LEF)/,fakeram7_256x256.lef fakeram_256x64.lef fakeregfile_64x64.lef) \
  build/lane/bsd_lane.lef

# A stage's log is kept beside its database, and its tail is shown when it fails. STAGE names
# the database that the stage writes, and INPUT_STAGE the level's last routed one, which the final
# stage reads.
run_layout = @echo "$(2) of $(1)"; \
  LEVEL=$(1) RESULTS=build/$(1) STAGE=$(3) INPUT_STAGE=$(ROUTED_STAGE_$(1)) $(LAYOUT) flow/$(1)/$(2).tcl > build/$(1)/$(3).log 2>&1 \
  || { tail -n 30 build/$(1)/$(3).log; exit 1; }

.PHONY: floorplan-lane floorplan-top place-lane place-top check-floorplan-lane check-floorplan-top
floorplan-lane: build/lane/2_pdn.odb
floorplan-top: build/top/2_pdn.odb
place-lane: build/lane/3_place.odb build/lane/3_place.png
place-top: build/top/3_place.odb build/top/3_place.png

# Each stage waits on a stamp of its inputs' content. The scan swap reads the RTL for its
# synchronizer instances.
build/%/floorplan.inputs: build/%/synth.v flow/%/floorplan.tcl flow/common/scan.tcl $(FLOW_COMMON) \
  $(RTL_SOURCES) FORCE
	$(call stamp,$(filter-out FORCE,$^))

build/%/1_floorplan.odb: build/%/floorplan.inputs
	$(call run_layout,$*,floorplan,1_floorplan)

build/%/pdn.inputs: build/%/1_floorplan.odb flow/%/pdn.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))

build/%/2_pdn.odb: build/%/pdn.inputs
	$(call run_layout,$*,pdn,2_pdn)

build/%/place.inputs: build/%/2_pdn.odb flow/%/place.tcl flow/common/stitch.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))

# The DEF is written with the database. As a second target of this rule it would be redone
# on every call, since make takes a stamp that its sibling target checked as changed.
build/%/3_place.odb: build/%/place.inputs
	$(call run_layout,$*,place,3_place)
	@grep -h "^place:" build/$*/3_place.log

build/%/3_place.def: build/%/3_place.odb ;

# The lane's abstract and timing views come from its placed database for now. Each corner's
# view is written in a session of its own.
build/lane/bsd_lane.lef: build/lane/3_place.odb

build/lane/views.inputs: build/lane/3_place.odb flow/lane/views.tcl $(wildcard constraints/*) FORCE
	$(call stamp,$(filter-out FORCE,$^))

build/lane/bsd_lane_%.lib: build/lane/views.inputs
	@echo "$* timing view of lane"
	@CORNER=$* VIEW_INPUT=build/lane/3_place.odb RESULTS=build/lane $(LAYOUT) flow/lane/views.tcl \
	  > build/lane/views_$*.log 2>&1 || { tail -n 30 build/lane/views_$*.log; exit 1; }

build/top/floorplan.inputs: $(LANE_VIEWS)

# laypnr draws no picture, so OpenROAD draws it from the placed DEF.
build/%/3_place.png: build/%/3_place.def flow/common/picture.tcl flow/common/read_def.tcl
	DEF=$< IMAGE=$@ MACRO_LEFS="$(PICTURE_LEFS_$*)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/common/picture.tcl > build/$*/3_place_picture.log 2>&1 \
	  || { tail -n 20 build/$*/3_place_picture.log; exit 1; }

check-floorplan-lane: build/lane/3_place.def
	python3 scripts/check_floorplan.py lane
check-floorplan-top: build/top/3_place.def
	python3 scripts/check_floorplan.py top

.SECONDARY: $(foreach level,lane top,build/$(level)/1_floorplan.odb build/$(level)/2_pdn.odb)
.PRECIOUS: build/%/synth.inputs build/%/floorplan.inputs build/%/pdn.inputs build/%/place.inputs

# CLOCK TREE, ROUTING AND STREAM OUT
.PHONY: cts-lane route-lane final-lane
cts-lane: build/lane/4_cts.odb build/lane/4_cts.png
route-lane: build/lane/5_route.odb
final-lane: build/lane/final.def build/lane/final.v build/lane/final.gds build/lane/final.png

FLOW_TREE := flow/common/tree_scenes.tcl flow/common/tree_constraints.tcl $(FLOW_COMMON)

# The tree builder's own bounds, which its options name: skew within 30 ps, so that the port
# registers stay near the mean arrival, and 50 ps of slew at the registers.
export CTS_ARGS := -max_skew 30 -max_slew 50

build/%/cts.inputs: build/%/3_place.odb flow/%/cts.tcl $(FLOW_TREE) FORCE
	$(call stamp,$(filter-out FORCE,$^))

build/%/4_cts.odb build/%/4_cts.def: build/%/cts.inputs
	$(call run_layout,$*,cts,4_cts)
	@grep -h "^cts:" build/$*/4_cts.log

build/%/route.inputs: build/%/4_cts.odb flow/%/route.tcl $(FLOW_TREE) FORCE
	$(call stamp,$(filter-out FORCE,$^))

build/%/5_route.odb: build/%/route.inputs
	$(call run_layout,$*,route,5_route)
	@grep -h "^route:" build/$*/5_route.log

# The top's route stage sources a hook ahead of its repair at global route.
build/top/route.inputs: tools/route_repair.tcl
build/top/5_route.odb: export ROUTE_REPAIR_TCL := tools/route_repair.tcl

build/%/final.inputs: build/%/5_route.odb flow/%/final.tcl $(FLOW_TREE) FORCE
	$(call stamp,$(filter-out FORCE,$^))

build/%/final.def build/%/final.v: build/%/final.inputs
	$(call run_layout,$*,final,final)
	@grep -h "^final:" build/$*/final.log

# KLayout merges the routed DEF with the kit's cell layouts.
KLAYOUT ?= klayout
ASAP7_GDS := $(FLOW_HOME)/platforms/asap7/gds
LANE_STREAM_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LANE_STREAM_GDS := $(foreach vt,R L SL,$(ASAP7_GDS)/asap7sc7p5t_28_$(vt)_220121a.gds)

build/lane/final.gds: build/lane/final.def flow/common/stream.py
	@echo "stream out of lane"
	@$(KLAYOUT) -zz -rd design=$(TOP_lane) -rd def_file=$< -rd gds_file=$@ \
	  -rd lef_files="$(LANE_STREAM_LEFS)" -rd cell_gds="$(LANE_STREAM_GDS)" \
	  -r flow/common/stream.py > build/lane/final_gds.log 2>&1 || { tail -n 20 build/lane/final_gds.log; exit 1; }
	@grep -h "^stream:" build/lane/final_gds.log

build/%/4_cts.png: build/%/4_cts.def flow/common/picture.tcl flow/common/read_def.tcl
	DEF=$< IMAGE=$@ MACRO_LEFS="$(PICTURE_LEFS_$*)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/common/picture.tcl > build/$*/4_cts_picture.log 2>&1 \
	  || { tail -n 20 build/$*/4_cts_picture.log; exit 1; }

build/%/final.png: build/%/final.def flow/common/picture.tcl flow/common/read_def.tcl
	DEF=$< IMAGE=$@ MACRO_LEFS="$(PICTURE_LEFS_$*)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/common/picture.tcl > build/$*/final_picture.log 2>&1 \
	  || { tail -n 20 build/$*/final_picture.log; exit 1; }

.PRECIOUS: build/%/cts.inputs build/%/route.inputs build/%/final.inputs build/%/4_cts.odb build/%/4_cts.def \
  build/%/5_route.odb build/top/eco.inputs build/top/$(ROUTED_STAGE_top).odb

# TOP AFTER PLACEMENT
# The top's tree, routing and final timing read views of the routed lane, which carry the
# lane's own tree as the latency of its clock pins. The lane's constraints propagate its clocks
# once the tree is built, so the views are written with that flag set. These are the views of
# release 1.0, with clk_scan ideal inside the lane (LANE_SCAN_CLOCK=ideal), which the top's layout
# was made with, so that the layout stays that of the release. Sign-off, the hand-off package and
# the own checks read the routed lane's views below, with clk_scan through the lane's tree.
.PHONY: cts-top route-top eco-top final-top
cts-top: build/top/4_cts.odb build/top/4_cts.png
route-top: build/top/5_route.odb
eco-top: build/top/$(ROUTED_STAGE_top).odb
final-top: build/top/final.def build/top/final.v build/top/final.gds build/top/final.png

TOP_LANE_VIEWS := build/top/lane_views
TOP_LANE_LIBS := $(foreach corner,SS TT FF,$(TOP_LANE_VIEWS)/bsd_lane_$(corner).lib)

$(TOP_LANE_VIEWS)/bsd_lane_%.lib: build/lane/5_route.odb flow/lane/views.tcl $(wildcard constraints/*)
	@mkdir -p $(@D)
	@echo "$* timing view of the routed lane"
	@echo 'set ::clock_tree_built 1; source flow/lane/views.tcl' | CORNER=$* VIEW_INPUT=$< \
	  VIEW_SPEF=build/lane/5_route.spef LANE_SCAN_CLOCK=ideal RESULTS=$(@D) \
	  $(LAYOUT) /dev/stdin > $(@D)/views_$*.log 2>&1 || { tail -n 30 $(@D)/views_$*.log; exit 1; }

# VIEWS OF THE ROUTED LANE
# Written as above, a corner in a session of its own, with every clock of the lane propagated
# through its tree, clk_scan included.
LANE_ROUTED_VIEWS := build/lane/routed_views
LANE_ROUTED_LIBS := $(foreach corner,SS TT FF,$(LANE_ROUTED_VIEWS)/bsd_lane_$(corner).lib)
.PHONY: lane-views
lane-views: $(LANE_ROUTED_LIBS)

$(LANE_ROUTED_VIEWS)/bsd_lane_%.lib: build/lane/$(ROUTED_STAGE_lane).odb flow/lane/views.tcl $(wildcard constraints/*)
	@mkdir -p $(@D)
	@echo "$* timing view of the routed lane, clk_scan propagated"
	@echo 'set ::clock_tree_built 1; source flow/lane/views.tcl' | CORNER=$* VIEW_INPUT=$< \
	  VIEW_SPEF=build/lane/$(ROUTED_STAGE_lane).spef LANE_SCAN_CLOCK=propagated RESULTS=$(@D) \
	  $(LAYOUT) /dev/stdin > $(@D)/views_$*.log 2>&1 || { tail -n 30 $(@D)/views_$*.log; exit 1; }

# The top's last routed database is that of its ECO stage, which repairs what routing left.
build/top/eco.inputs: build/top/5_route.odb flow/top/eco.tcl $(FLOW_TREE) FORCE
	$(call stamp,$(filter-out FORCE,$^))

build/top/$(ROUTED_STAGE_top).odb: build/top/eco.inputs
	$(call run_layout,top,eco,$(ROUTED_STAGE_top))
	@grep -h "^eco:" build/top/$(ROUTED_STAGE_top).log

build/top/final.inputs: build/top/$(ROUTED_STAGE_top).odb flow/top/final.tcl $(FLOW_TREE) FORCE
	$(call stamp,$(filter-out FORCE,$^))

build/top/cts.inputs build/top/route.inputs build/top/eco.inputs build/top/final.inputs: $(TOP_LANE_LIBS)
build/top/4_cts.odb build/top/4_cts.def build/top/5_route.odb build/top/$(ROUTED_STAGE_top).odb build/top/final.def \
  build/top/final.v: export LANE_VIEWS := $(TOP_LANE_VIEWS)
# A target's variable passes to its prerequisites, so the stages up to placement name their own.
build/top/1_floorplan.odb build/top/2_pdn.odb build/top/3_place.odb: export LANE_VIEWS := build/lane

# The macros have no layout in the kit and stay empty. The lane's cell is empty in the first
# stream and takes the lane's own GDS in the second, which overwrites cells of the same name, so
# that the kit cells inside the lane are not doubled.
TOP_STREAM_LEFS := $(LANE_STREAM_LEFS) \
  $(addprefix $(ASAP7_LEF)/,fakeram7_256x256.lef fakeram_256x64.lef fakeregfile_64x64.lef) build/lane/bsd_lane.lef
TOP_STREAM_GDS := $(LANE_STREAM_GDS) $(ASAP7_GDS)/asap7sc7p5t_28_SRAM_220121a.gds

build/top/final.gds: build/top/final.def build/lane/final.gds flow/common/stream.py
	@echo "stream out of top"
	@$(KLAYOUT) -zz -rd design=$(TOP_top) -rd def_file=$< -rd gds_file=build/top/final_cells.gds \
	  -rd lef_files="$(TOP_STREAM_LEFS)" -rd cell_gds="$(TOP_STREAM_GDS)" -rd allow_empty="fake.* bsd_lane" \
	  -r flow/common/stream.py > build/top/final_gds.log 2>&1 || { tail -n 20 build/top/final_gds.log; exit 1; }
	@strm2gds --blend-mode=1 build/top/final_cells.gds+build/lane/final.gds $@ >> build/top/final_gds.log 2>&1 \
	  || { tail -n 20 build/top/final_gds.log; exit 1; }
	@grep -h "^stream:" build/top/final_gds.log

.PRECIOUS: $(TOP_LANE_LIBS) $(LANE_ROUTED_LIBS)

# HAND-OFF PACKAGE
# Each level's package comes from its routed database: GDS, abstract, netlist with and without
# the physical cells, SPEF under each corner's name, the constraints of each mode as read on the
# layout, and timing views a corner at a time. The SPEF is extracted by OpenROAD, whose extraction
# is the one that sign-off reads; the layout tool's own reads about 11% more capacitance.
HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func_a func_b scan_shift
TOP_VIEW_MODES := func_a func_b scan_shift
handoff_common = $(addprefix $(HANDOFF)/$(1)/$(2),.gds .lef .v _physical.v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_FILES_lane := $(call handoff_common,lane,bsd_lane) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lane/bsd_lane_$(corner).lib)
HANDOFF_FILES_top := $(call handoff_common,top,bsd_top) \
  $(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/top/bsd_top_$(mode)_$(corner).lib))

.PHONY: handoff views
handoff: $(HANDOFF_FILES_lane) $(HANDOFF_FILES_top)
	@missing=0; for file in $^; do [ -s $$file ] || { echo "handoff: $$file is missing or empty"; missing=1; }; done; \
	  [ $$missing -eq 0 ]
	@cd $(HANDOFF) && ls -l lane top | awk 'NF == 9 && $$9 !~ /\.(log|stamp)$$/ { print "handoff:", $$5, $$9 }'
views: handoff

$(HANDOFF)/lane/bsd_lane.gds: build/lane/final.gds
	@mkdir -p $(@D) && cp $< $@
$(HANDOFF)/top/bsd_top.gds: build/top/final.gds
	@mkdir -p $(@D) && cp $< $@
$(HANDOFF)/lane/bsd_lane_physical.v: build/lane/final.v
	@mkdir -p $(@D) && cp $< $@
$(HANDOFF)/top/bsd_top_physical.v: build/top/final.v
	@mkdir -p $(@D) && cp $< $@

# NETLIST WITHOUT PHYSICAL CELLS
handoff_netlist = @mkdir -p $(@D); DATABASE=$< NETLIST=$@ $(LAYOUT) scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
  || { tail -n 20 $(@D)/netlist.log; exit 1; }
$(HANDOFF)/lane/bsd_lane.v: build/lane/$(ROUTED_STAGE_lane).odb build/lane/final.def scripts/write_netlist.tcl
	$(handoff_netlist)
$(HANDOFF)/top/bsd_top.v: build/top/$(ROUTED_STAGE_top).odb build/top/final.def scripts/write_netlist.tcl
	$(handoff_netlist)

# EXTRACTION
# The date line is blanked, so that a rebuild gives the same file.
$(HANDOFF)/lane/bsd_lane_SS.spef: build/lane/final.def flow/common/extract.tcl flow/common/read_def.tcl
	@mkdir -p $(@D)
	@DEF=$< SPEF=$@ $(OPENROAD) -no_init -exit -threads 4 flow/common/extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -n 20 $(@D)/extract.log; exit 1; }
	@sed -i '1,10s/^\*DATE .*/*DATE ""/' $@
	@grep -h "^extract:" $(@D)/extract.log
$(HANDOFF)/top/bsd_top_SS.spef: build/top/final.def flow/common/extract.tcl flow/common/read_def.tcl $(PICTURE_LEFS_top)
	@mkdir -p $(@D)
	@DEF=$< SPEF=$@ MACRO_LEFS="$(PICTURE_LEFS_top)" $(OPENROAD) -no_init -exit -threads 4 flow/common/extract.tcl \
	  > $(@D)/extract.log 2>&1 || { tail -n 20 $(@D)/extract.log; exit 1; }
	@sed -i '1,10s/^\*DATE .*/*DATE ""/' $@
	@grep -h "^extract:" $(@D)/extract.log
# Two rules, since one pattern rule with both targets would make only one of them.
$(HANDOFF)/%_TT.spef: $(HANDOFF)/%_SS.spef
	@cp $< $@
$(HANDOFF)/%_FF.spef: $(HANDOFF)/%_SS.spef
	@cp $< $@

# TIMING VIEWS
# The lane's are the views of the routed lane with every clock through its tree, which the top is
# signed off with. The top's are written for each mode and corner in a session of their own, with
# those lane views. The shift view times the
# tester's ports, which the functional views leave out.
$(HANDOFF)/lane/bsd_lane_%.lib: $(LANE_ROUTED_VIEWS)/bsd_lane_%.lib
	@mkdir -p $(@D) && cp $< $@

view_corner = $(lastword $(subst _, ,$(1)))
view_mode = $(patsubst %_$(call view_corner,$(1)),%,$(1))
$(HANDOFF)/top/bsd_top_%.lib: build/top/$(ROUTED_STAGE_top).odb $(HANDOFF)/top/bsd_top_SS.spef flow/top/views.tcl \
  $(LANE_ROUTED_LIBS) $(wildcard constraints/*)
	@mkdir -p $(@D)
	@echo "$(call view_mode,$*) timing view of the routed top at $(call view_corner,$*)"
	@VIEW_MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) VIEW_INPUT=$< VIEW_SPEF=$(HANDOFF)/top/bsd_top_SS.spef \
	  LANE_VIEWS=$(LANE_ROUTED_VIEWS) RESULTS=$(@D) $(LAYOUT) flow/top/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -n 30 $(@D)/views_$*.log; exit 1; }

# ABSTRACT AND CONSTRAINTS
$(HANDOFF)/%/abstract.stamp: build/%/final.def build/%/final.spef flow/common/handoff.tcl $(FLOW_TREE)
	@mkdir -p $(@D)
	@echo "abstract and constraints of $*"
	@LEVEL=$* INPUT_STAGE=$(ROUTED_STAGE_$*) RESULTS=build/$* VIEWS=$(@D) LANE_VIEWS=$(LANE_ROUTED_VIEWS) \
	  $(LAYOUT) flow/common/handoff.tcl \
	  > $(@D)/handoff.log 2>&1 || { tail -n 30 $(@D)/handoff.log; exit 1; }
	@grep -h "^handoff:" $(@D)/handoff.log
	@touch $@
# The top's constraints are read with the lane views that it is signed off with.
$(HANDOFF)/top/abstract.stamp: $(LANE_ROUTED_LIBS)
$(addprefix $(HANDOFF)/lane/bsd_lane,.lef $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)): $(HANDOFF)/lane/abstract.stamp ;
$(addprefix $(HANDOFF)/top/bsd_top,.lef $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)): $(HANDOFF)/top/abstract.stamp ;
