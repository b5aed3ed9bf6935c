# OWN TIMING AND VT CHECKS
# Each check reads the layouts that the flow has left in build/ and fails when one is missing.
# They do not depend on the flow's targets, so that a check never starts a layout run.
OPENROAD ?= openroad
OWN_TIMING := build/own_checks_timing
TIMING_MODES := func_a func_b scan_shift

# The lane is timed from its routed netlist and extraction.
LANE_TIMED_NETLIST ?= build/lane/final.v
LANE_TIMED_SPEF ?= build/lane/final.spef
LANE_LAYOUT ?= build/lane/final.def
LANE_VIEW_FILES = LANE_ABSTRACT=build/lane/bsd_lane.lef LANE_SLOW_VIEW=build/lane/bsd_lane_SS.lib \
  LANE_FAST_VIEW=build/lane/bsd_lane_FF.lib

# The top has no clock tree yet. Its placed DEF is written out as a netlist with wires estimated
# from placement, and its clocks are ideal. Once it is routed, set TOP_TIMED_NETLIST,
# TOP_TIMED_SPEF, TOP_PARASITICS = extracted and TOP_TREE_BUILT = 1.
TOP_PLACED_DEF ?= build/top/3_place.def
TOP_TIMED_NETLIST ?= $(OWN_TIMING)/top/placed.v
TOP_TIMED_SPEF ?= $(OWN_TIMING)/top/placed_estimated.spef
TOP_PARASITICS ?= estimated
TOP_TREE_BUILT ?= 0
TOP_LAYOUT ?= $(TOP_PLACED_DEF)

LANE_TIMING = TIMING_LEVEL=lane LANE_NETLIST=$(LANE_TIMED_NETLIST) LANE_SPEF=$(LANE_TIMED_SPEF) \
  LANE_PARASITICS=extracted
TOP_TIMING = TOP_NETLIST=$(TOP_TIMED_NETLIST) TOP_SPEF=$(TOP_TIMED_SPEF) TOP_PARASITICS=$(TOP_PARASITICS) \
  TREE_BUILT=$(TOP_TREE_BUILT)
FLAT_TIMING = TIMING_LEVEL=flat $(TOP_TIMING) LANE_NETLIST=$(LANE_TIMED_NETLIST) \
  LANE_SPEF=$(LANE_TIMED_SPEF) LANE_PARASITICS=extracted FLAT_SPEF=$(FLAT_SPEF)

# FLAT PARASITICS AND TIMER
# The flat link reads one SPEF in which each net that crosses a lane pin holds its top part and
# its lane part (scripts/flat_spef.py), and is timed in sta (scripts/load_timing.tcl says why).
# The constraints' 4 fF at each of the top's outputs is written into the parasitics at the port
# node, since the timer gives an annotated port the larger of its extracted load and its set_load,
# not their sum (scripts/spef_port_loads.py). The file is written again by every target that
# reads it, from the SPEF files named above.
STA ?= sta
FLAT_SPEF ?= $(OWN_TIMING)/flat/flat.spef
OUTPUT_LOAD := 4
port_loads = python3 scripts/spef_port_loads.py --load-ff $(OUTPUT_LOAD) $(1) $(2)
# $(1) top SPEF, $(2) lane SPEF, $(3) flat SPEF
flat_spef = mkdir -p $(dir $(3)) && $(call port_loads,$(1),$(3).top) && python3 scripts/flat_spef.py $(3).top $(2) $(3) \
  && rm -f $(3).top

# One session a mode, since a port delay that counts from a register of the tree can be given
# for one mode only in a session. The modes' sessions run side by side (a flat session in sta
# takes about 13 minutes and 6.3 GB), then the target fails if any failed. The check's own lines
# are shown, and the log's tail when it printed none.
# $(1) script, $(2) environment, $(3) log folder, $(4) timer (OpenROAD unless named)
own_timing = @mkdir -p $(3); sessions=""; for mode in $(TIMING_MODES); do \
    $(2) TIMING_MODE=$$mode REPORTS=$(3) $(or $(4),$(OPENROAD)) -no_init -exit scripts/$(1).tcl \
      > $(3)/$(1)_$$mode.log 2>&1 & sessions="$$sessions $$!"; \
  done; failed=0; for session in $$sessions; do wait $$session || failed=1; done; \
  for mode in $(TIMING_MODES); do \
    grep -h "^$(1):" $(3)/$(1)_$$mode.log || tail -n 20 $(3)/$(1)_$$mode.log; \
  done; exit $$failed

.PHONY: export-top-placed check-clock-targets check-clock-targets-lane check-clock-targets-flat \
  check-gray-skew check-vt-mix flat-timing own-timing-checks-fail

export-top-placed:
	@mkdir -p $(OWN_TIMING)/top
	@PLACED_DEF=$(TOP_PLACED_DEF) OUT_NETLIST=$(OWN_TIMING)/top/placed.v OUT_SPEF=$(OWN_TIMING)/top/placed_estimated.spef \
	  $(LANE_VIEW_FILES) $(OPENROAD) -no_init -exit scripts/export_placed.tcl > $(OWN_TIMING)/top/export.log 2>&1 \
	  || { tail -n 20 $(OWN_TIMING)/top/export.log; exit 1; }
	@grep -h "^export_placed:" $(OWN_TIMING)/top/export.log

# INSERTION DELAY AND SKEW
# The lane alone now, and flat across the top and the eight lanes once the top's tree is built.
check-clock-targets: check-clock-targets-lane check-clock-targets-flat

check-clock-targets-lane:
	$(call own_timing,check_clock_targets,$(LANE_TIMING) TREE_BUILT=1,$(OWN_TIMING)/lane)

check-clock-targets-flat: $(if $(filter 0,$(TOP_TREE_BUILT)),export-top-placed)
	@$(call flat_spef,$(TOP_TIMED_SPEF),$(LANE_TIMED_SPEF),$(FLAT_SPEF))
	$(call own_timing,check_clock_targets,$(FLAT_TIMING),$(OWN_TIMING)/flat,$(STA))

# GRAY POINTER BUSES
check-gray-skew: $(if $(filter 0,$(TOP_TREE_BUILT)),export-top-placed)
	$(call own_timing,check_gray_skew,TIMING_LEVEL=top $(TOP_TIMING) $(LANE_VIEW_FILES),$(OWN_TIMING)/top)

# FLAT TIMING
flat-timing: $(if $(filter 0,$(TOP_TREE_BUILT)),export-top-placed)
	@$(call flat_spef,$(TOP_TIMED_SPEF),$(LANE_TIMED_SPEF),$(FLAT_SPEF))
	$(call own_timing,flat_timing,$(FLAT_TIMING),$(OWN_TIMING)/flat,$(STA))

# ON THE ROUTED LAYOUTS
# The top's final netlist and extraction, with its built tree, and the routed lane's views with
# every clock through the lane's tree.
ROUTED_TIMING := TOP_TIMED_NETLIST=build/top/final.v TOP_TIMED_SPEF=build/top/final.spef TOP_PARASITICS=extracted \
  TOP_TREE_BUILT=1 TOP_LAYOUT=build/top/final.def LANE_VIEW_FILES="LANE_ABSTRACT=build/lane/bsd_lane.lef \
  LANE_SLOW_VIEW=build/lane/routed_views/bsd_lane_SS.lib LANE_FAST_VIEW=build/lane/routed_views/bsd_lane_FF.lib"
.PHONY: own-checks-routed
own-checks-routed:
	$(MAKE) --no-print-directory -k check-clock-targets check-gray-skew flat-timing check-vt-mix $(ROUTED_TIMING)

# VT MIX
check-vt-mix:
	python3 scripts/check_vt_mix.py bsd_lane=$(LANE_LAYOUT) bsd_top=$(TOP_LAYOUT)

# CHECKS SEEN TO FAIL
# Each check runs once on a damaged copy of its input, which it must fail:
#   Vt mix          the lane's RVT cells made SLVT
#   clock targets   one leaf buffer of the lane's tree made a delay cell
#   Gray buses      one first-stage flop of the ingress write pointer moved to the far corner
#   flat timing     every capacitance of the lane's extraction made five times larger, and the
#                   nets inside u_lane3 left out of the flat parasitics
BAD_INPUTS := $(OWN_TIMING)/bad

# $(1) name of the check, $(2) command, $(3) log, $(4) damage, $(5) the start of the FAIL line that
# the damage must give (any FAIL line when empty)
expect_failure = if $(2) > $(3) 2>&1; then \
    echo "$(1) passed $(4)"; exit 1; \
  else grep -h "^$(1): FAIL" $(3) || { echo "$(1) stopped on $(4) without a verdict"; tail -n 20 $(3); exit 1; }; \
    grep -q "^$(1): FAIL$(5)" $(3) || { echo "$(1) failed on $(4), but not for it"; exit 1; }; \
    echo "$(1) failed on $(4), as it must"; fi

own-timing-checks-fail: $(if $(filter 0,$(TOP_TREE_BUILT)),export-top-placed)
	@mkdir -p $(BAD_INPUTS)
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && /^ *- / && !/FILLER|TAPCELL|DECAP/ { sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ") } { print }' \
	  $(LANE_LAYOUT) > $(BAD_INPUTS)/lane_slvt.def
	@$(call expect_failure,check_vt_mix,python3 scripts/check_vt_mix.py bsd_lane=$(BAD_INPUTS)/lane_slvt.def \
	  bsd_top=$(TOP_LAYOUT),$(BAD_INPUTS)/check_vt_mix.log,a lane made SLVT)

	@sed -E '0,/^( *)BUF[A-Za-z0-9]*_ASAP7_75t_[RLS]+ (clkbuf_leaf_)/s//\1HB4xp67_ASAP7_75t_R \2/' \
	  $(LANE_TIMED_NETLIST) > $(BAD_INPUTS)/lane_slow_leaf.v
	@grep -q "HB4xp67_ASAP7_75t_R clkbuf_leaf_" $(BAD_INPUTS)/lane_slow_leaf.v || { echo "no leaf buffer to damage"; exit 1; }
	@$(call expect_failure,check_clock_targets,TIMING_LEVEL=lane TREE_BUILT=1 TIMING_MODE=func_a REPORTS=$(BAD_INPUTS) \
	  LANE_NETLIST=$(BAD_INPUTS)/lane_slow_leaf.v LANE_SPEF=$(LANE_TIMED_SPEF) LANE_PARASITICS=extracted \
	  $(OPENROAD) -no_init -exit scripts/check_clock_targets.tcl,$(BAD_INPUTS)/check_clock_targets.log,a slow leaf buffer)

	@awk '/^ *- u_ingress_fifo\.u_sync_write_pointer\.sync_first\\\[0\\\]/ { \
	  sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( 200016 540000 )") } { print }' $(TOP_PLACED_DEF) > $(BAD_INPUTS)/top_far_sync.def
	@! cmp -s $(TOP_PLACED_DEF) $(BAD_INPUTS)/top_far_sync.def || { echo "no synchronizer flop to move"; exit 1; }
	@PLACED_DEF=$(BAD_INPUTS)/top_far_sync.def OUT_NETLIST=$(BAD_INPUTS)/top_far_sync.v \
	  OUT_SPEF=$(BAD_INPUTS)/top_far_sync_estimated.spef $(LANE_VIEW_FILES) \
	  $(OPENROAD) -no_init -exit scripts/export_placed.tcl > $(BAD_INPUTS)/export.log 2>&1 \
	  || { tail -n 20 $(BAD_INPUTS)/export.log; exit 1; }
	@$(call expect_failure,check_gray_skew,TIMING_LEVEL=top TREE_BUILT=0 TIMING_MODE=func_a REPORTS=$(BAD_INPUTS) \
	  TOP_NETLIST=$(BAD_INPUTS)/top_far_sync.v TOP_SPEF=$(BAD_INPUTS)/top_far_sync_estimated.spef \
	  TOP_PARASITICS=estimated $(LANE_VIEW_FILES) $(OPENROAD) -no_init -exit \
	  scripts/check_gray_skew.tcl,$(BAD_INPUTS)/check_gray_skew.log,a synchronizer flop far from its pointer)

	@awk '$$1 == "*CAP" { scaling = 1; print; next } $$1 == "*RES" || $$1 == "*END" { scaling = 0 } \
	  scaling && NF >= 3 { $$NF = $$NF * 5 } { print }' $(LANE_TIMED_SPEF) > $(BAD_INPUTS)/lane_heavy_wires.spef
	@$(call flat_spef,$(TOP_TIMED_SPEF),$(BAD_INPUTS)/lane_heavy_wires.spef,$(BAD_INPUTS)/flat_heavy_wires.spef)
	@$(call expect_failure,flat_timing,TIMING_LEVEL=flat TIMING_MODE=func_a $(TOP_TIMING) \
	  LANE_NETLIST=$(LANE_TIMED_NETLIST) LANE_SPEF=$(BAD_INPUTS)/lane_heavy_wires.spef LANE_PARASITICS=extracted \
	  FLAT_SPEF=$(BAD_INPUTS)/flat_heavy_wires.spef REPORTS=$(BAD_INPUTS) $(STA) -no_init -exit \
	  scripts/flat_timing.tcl,$(BAD_INPUTS)/flat_timing.log,lane wires five times heavier, func_a)

	@$(call flat_spef,$(TOP_TIMED_SPEF),$(LANE_TIMED_SPEF),$(BAD_INPUTS)/flat_whole.spef)
	@awk '$$1 == "*NAME_MAP" { names = 1; print; next } names && $$1 == "*PORTS" { names = 0 } \
	  names && $$2 ~ /^u_lane3\// { dropped[$$1] = 1 } \
	  $$1 == "*D_NET" { skipping = ($$2 in dropped); if (skipping) count++ } \
	  !skipping { print } $$1 == "*END" { skipping = 0 } \
	  END { if (count == 0) exit 1 }' $(BAD_INPUTS)/flat_whole.spef > $(BAD_INPUTS)/flat_without_lane3.spef \
	  || { echo "no net of u_lane3 to leave out"; exit 1; }
	@$(call expect_failure,flat_timing,TIMING_LEVEL=flat TIMING_MODE=func_a $(TOP_TIMING) \
	  LANE_NETLIST=$(LANE_TIMED_NETLIST) LANE_SPEF=$(LANE_TIMED_SPEF) LANE_PARASITICS=extracted \
	  FLAT_SPEF=$(BAD_INPUTS)/flat_without_lane3.spef REPORTS=$(BAD_INPUTS) $(STA) -no_init -exit \
	  scripts/flat_timing.tcl,$(BAD_INPUTS)/flat_timing_lane3.log,the nets inside u_lane3 left out of the flat parasitics,$(comma) parasitics missing)

# TIMING VIEWS AGAINST FLAT TIMING
# The top's hand-off views of every mode are read against flat timing of the routed layouts at SS
# and FF. The flat sessions read the top extraction that the views were written from.
COMPARE_VIEWS := $(OWN_TIMING)/compare_views
COMPARE_VIEW_MODES := func_a func_b scan_shift
COMPARE_VIEW_FOLDER ?= build/handoff/top

.PHONY: compare-views compare-views-runs
# A chip reads a view at its external load plus the pin's own capacitance, so the flat side carries
# the constraints' 4 fF in the parasitics at every output port (compare_views.tcl says why).
compare-views:
	@mkdir -p $(COMPARE_VIEWS)
	@$(call flat_spef,$(COMPARE_VIEW_FOLDER)/bsd_top_SS.spef,$(LANE_TIMED_SPEF),$(COMPARE_VIEWS)/flat_loaded.spef)
	@$(MAKE) --no-print-directory compare-views-runs $(ROUTED_TIMING) \
	  TOP_TIMED_SPEF=$(COMPARE_VIEW_FOLDER)/bsd_top_SS.spef FLAT_SPEF=$(COMPARE_VIEWS)/flat_loaded.spef

# Every mode runs, then the views are read against all of them.
compare-views-runs:
	@mkdir -p $(COMPARE_VIEWS); rm -f $(COMPARE_VIEWS)/*.tsv; sessions=""; \
	for mode in $(COMPARE_VIEW_MODES); do \
	  $(FLAT_TIMING) TREE_BUILT=0 TIMING_MODE=$$mode REPORTS=$(COMPARE_VIEWS) OUTPUT_LOAD_IN_PARASITICS=$(OUTPUT_LOAD) \
	    $(STA) -no_init -exit scripts/compare_views.tcl > $(COMPARE_VIEWS)/compare_views_$$mode.log 2>&1 & \
	  sessions="$$sessions $$!"; \
	done; failed=0; for session in $$sessions; do wait $$session || failed=1; done; \
	for mode in $(COMPARE_VIEW_MODES); do \
	  log=$(COMPARE_VIEWS)/compare_views_$$mode.log; \
	  grep -h "^compare_views: FAIL\|^compare_views: .* figures in" $$log || tail -n 20 $$log; \
	done; \
	python3 scripts/compare_views.py $(COMPARE_VIEW_FOLDER) \
	  $(foreach mode,$(COMPARE_VIEW_MODES),$(COMPARE_VIEWS)/compare_views_flat_$(mode).tsv) \
	  > $(COMPARE_VIEWS)/compare_views.txt || failed=1; \
	grep -h "^compare_views:" $(COMPARE_VIEWS)/compare_views.txt; \
	exit $$failed

# LANE VIEWS AGAINST THE ROUTED LANE
# The lane's views against the routed lane alone at SS and FF, on the scan ports and the lane's
# clocks, with the views' own constraints. LANE_VIEW_FOLDER names the set of views to read (the
# layout flow's, build/top/lane_views, hold release 1.0's ideal clk_scan).
COMPARE_LANE_VIEWS := $(OWN_TIMING)/compare_lane_views
LANE_VIEW_FOLDER ?= build/lane/routed_views

.PHONY: compare-lane-views
compare-lane-views:
	@mkdir -p $(COMPARE_LANE_VIEWS)
	@$(call port_loads,$(LANE_TIMED_SPEF),$(COMPARE_LANE_VIEWS)/bsd_lane_loaded.spef)
	@failed=0; log=$(COMPARE_LANE_VIEWS)/compare_views_lane.log; \
	$(LANE_TIMING) LANE_SPEF=$(COMPARE_LANE_VIEWS)/bsd_lane_loaded.spef TREE_BUILT=0 TIMING_MODE=func_a \
	  REPORTS=$(COMPARE_LANE_VIEWS) OUTPUT_LOAD_IN_PARASITICS=$(OUTPUT_LOAD) \
	  $(OPENROAD) -no_init -exit scripts/compare_views.tcl > $$log 2>&1 || failed=1; \
	grep -h "^compare_views: FAIL\|^compare_views: .* figures in" $$log || tail -n 20 $$log; \
	python3 scripts/compare_views.py $(LANE_VIEW_FOLDER) $(COMPARE_LANE_VIEWS)/compare_views_lane_func_a.tsv \
	  > $(COMPARE_LANE_VIEWS)/compare_views_$(notdir $(LANE_VIEW_FOLDER)).txt || failed=1; \
	grep -h "^compare_views:" $(COMPARE_LANE_VIEWS)/compare_views_$(notdir $(LANE_VIEW_FOLDER)).txt; \
	exit $$failed
