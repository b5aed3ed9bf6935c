# LAYOUT THROUGH GLOBAL PLACEMENT
LAYPNR ?= laypnr
LAYOUT ?= $(LAYPNR) -no_init -exit
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef

FLOW_COMMON := flow/common/setup.tcl $(wildcard constraints/*)
LANE_VIEWS := build/lane/bsd_lane.lef build/lane/bsd_lane.lib
PICTURE_LEFS_lane :=
PICTURE_LEFS_top := $(addprefix $(ASAP7_LEF)/,fakeram7_256x256.lef fakeram_256x64.lef fakeregfile_64x64.lef) \
  build/lane/bsd_lane.lef

# A stage's log is kept beside its database, and its tail is shown when it fails.
run_layout = @echo "$(2) of $(1)"; \
  LEVEL=$(1) RESULTS=build/$(1) $(LAYOUT) flow/$(1)/$(2).tcl > build/$(1)/$(3).log 2>&1 \
  || { tail -n 30 build/$(1)/$(3).log; exit 1; }

.PHONY: floorplan-lane floorplan-top place-lane place-top check-floorplan-lane check-floorplan-top
floorplan-lane: build/lane/2_pdn.odb
floorplan-top: build/top/2_pdn.odb
place-lane: build/lane/3_place.odb build/lane/3_place.png
place-top: build/top/3_place.odb build/top/3_place.png

build/%/1_floorplan.odb: build/%/synth.v flow/%/floorplan.tcl flow/common/scan.tcl $(FLOW_COMMON)
	$(call run_layout,$*,floorplan,1_floorplan)

build/%/2_pdn.odb: build/%/1_floorplan.odb flow/%/pdn.tcl
	$(call run_layout,$*,pdn,2_pdn)

build/%/3_place.odb build/%/3_place.def: build/%/2_pdn.odb flow/%/place.tcl flow/common/stitch.tcl
	$(call run_layout,$*,place,3_place)
	@grep -h "^place:" build/$*/3_place.log

# The lane's abstract and timing models come from its placed database for now.
$(LANE_VIEWS): build/lane/3_place.odb
build/top/1_floorplan.odb: $(LANE_VIEWS)

# laypnr draws no picture, so OpenROAD draws it from the placed DEF.
build/%/3_place.png: build/%/3_place.def flow/common/picture.tcl
	DEF=$< IMAGE=$@ MACRO_LEFS="$(PICTURE_LEFS_$*)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/common/picture.tcl > build/$*/3_place_picture.log 2>&1 \
	  || { tail -n 20 build/$*/3_place_picture.log; exit 1; }

check-floorplan-lane: build/lane/3_place.def
	python3 scripts/check_floorplan.py lane
check-floorplan-top: build/top/3_place.def
	python3 scripts/check_floorplan.py top

.SECONDARY: $(foreach level,lane top,build/$(level)/1_floorplan.odb build/$(level)/2_pdn.odb)
