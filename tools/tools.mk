# SYNTHESIS, LAYOUT AND EQUIVALENCE TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# A layout script runs with OpenROAD's command line: $(LAYOUT) SCRIPT
LAYOUT ?= $(LAYPNR) -no_init -exit

# LIBRARIES AT THE SLOW CORNER
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,L R SL,$(foreach family,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(family)_$(vt)VT_SS_nldm_2*.lib*)))
MACRO_LIBS := $(addprefix $(ASAP7_LIB)/,fakeram7_256x256.lib fakeram_256x64.lib fakeregfile_64x64.lib)

# LEVELS
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
RTL_HEADERS := $(wildcard rtl/*.svh)
SYNTH_INPUTS := tools/synth.tcl $(RTL_SOURCES) $(RTL_HEADERS) $(wildcard constraints/*)
TOP_lane := bsd_lane
TOP_top := bsd_top
LIBERTY_lane := $(CELL_LIBS)
LIBERTY_top := $(CELL_LIBS) $(MACRO_LIBS)
BOXES_lane :=
BOXES_top := --blackbox bsd_lane

# SYNTHESIS
.PHONY: synth-lane synth-top
synth-lane: build/lane/synth.v
synth-top: build/top/synth.v

build/%/synth.inputs: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^))

build/%/synth.v: build/%/synth.inputs
	@mkdir -p $(@D)
	@echo "synthesis of $(TOP_$*) into $(@D)"
	@LIBERTY="$(LIBERTY_$*)" $(GATESYN) tools/synth.tcl $* $(@D) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with the reference, the netlist and the synthesis stages one level below.
comma := ,
quoted_list = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))

.PHONY: equivalence-lane equivalence-top
equivalence-lane equivalence-top: equivalence-%: build/%/synth.v
	rm -rf build/$*/equivalence
	mkdir -p build/$*/equivalence/reference build/$*/equivalence/netlist
	@echo "reference of $(TOP_$*) for equivalence"
	@$(GATESYN) ref --top $(TOP_$*) $(addprefix --lib ,$(LIBERTY_$*)) $(BOXES_$*) -I rtl \
	  -o build/$*/equivalence/reference/reference.v --findings build/$*/equivalence/reference/findings.txt \
	  $(RTL_SOURCES) > build/$*/equivalence/reference.log 2>&1 || { tail -n 20 build/$*/equivalence/reference.log; exit 1; }
	cp build/$*/synth.v build/$*/equivalence/netlist/synth.v
	cp -r build/$*/stages build/$*/equivalence/stages
	@{ cat tools/eqcheck/$*.yaml; echo "liberty_files: [$(call quoted_list,$(LIBERTY_$*))]"; } > build/$*/equivalence/job.yaml
	@echo "equivalence of build/$*/synth.v against the RTL"
	@cd "$$(realpath build/$*/equivalence)" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -n 15 eqcheck.log; exit $$status
