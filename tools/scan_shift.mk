# SCAN SHIFT SIMULATION
# laypnr writes the stitched netlists of the placed lane and top (SCAN_STAGE_lane and SCAN_STAGE_top
# name the routed ones), the chains are traced from them, and Poppy shifts a pattern through all eight
# top chains after the muxes move to clk_scan.
LAYPNR ?= laypnr
POPPY ?= poppy
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OWN_SIM_DIR := build/own_checks_sim
SIM_CELLS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SIM_EMPTY_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SIM_MODELS := $(sort $(wildcard tb/models/*.sv))
SIM_FLAGS := -nospecify --threads 4
SCAN_STAGE ?= 3_place
SCAN_STAGE_lane ?= $(SCAN_STAGE)
SCAN_STAGE_top ?= $(SCAN_STAGE)
SCAN_DIR ?= $(OWN_SIM_DIR)/scan
SCAN_SHIFT_TB := tests/scan_shift/bsd_scan_shift_tb.sv

.DELETE_ON_ERROR:
.PHONY: scan-shift scan-shift-fail reset-check-stitched

# NETLISTS
$(SCAN_DIR)/lane.v: build/lane/$(SCAN_STAGE_lane).odb
$(SCAN_DIR)/top.v: build/top/$(SCAN_STAGE_top).odb
$(SCAN_DIR)/lane.v $(SCAN_DIR)/top.v: $(SCAN_DIR)/%.v: scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@DATABASE=$(filter %.odb,$^) NETLIST=$@ $(LAYPNR) -no_init -exit scripts/write_netlist.tcl > $(SCAN_DIR)/$*_netlist.log 2>&1 \
	  || { tail -n 20 $(SCAN_DIR)/$*_netlist.log; exit 1; }
	@test -s $@ || { echo "scan shift: no netlist written from $(filter %.odb,$^)"; exit 1; }

$(SCAN_DIR)/vt_cells.v: $(SCAN_DIR)/top.v $(SCAN_DIR)/lane.v scripts/vt_wrappers.py
	@test -n "$(SIM_CELLS)" || { echo "scan shift: no cell models under $(FLOW_HOME)"; exit 1; }
	@$(PYTHON) scripts/vt_wrappers.py --models $(SIM_CELLS) --out $@ $(SCAN_DIR)/top.v $(SCAN_DIR)/lane.v

$(SCAN_DIR)/chains.f: $(SCAN_DIR)/top.v $(SCAN_DIR)/lane.v scripts/scan_chains.py
	@$(PYTHON) scripts/scan_chains.py --models $(SIM_CELLS) --lane $(SCAN_DIR)/lane.v --top $(SCAN_DIR)/top.v \
	  --args $@ > $(SCAN_DIR)/chains.log 2>&1; status=$$?; cat $(SCAN_DIR)/chains.log; exit $$status

$(SCAN_DIR)/files.f: $(SCAN_DIR)/vt_cells.v $(SCAN_SHIFT_TB) $(SIM_MODELS)
	@printf '%s\n' $(abspath $(SCAN_SHIFT_TB) $(SCAN_DIR)/top.v $(SCAN_DIR)/lane.v $(SIM_MODELS) $<) \
	  $(SIM_CELLS) $(SIM_EMPTY_CELLS) > $@

# SHIFT
# run_scan_shift: file list, chain description, log
define run_scan_shift
	@$(POPPY) sim -f $(1) -f $(2) --top bsd_scan_shift_tb $(SIM_FLAGS) > $(3) 2>&1; \
	status=$$?; \
	grep -e "^chain " -e "^all nine" $(3); \
	if [ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $(3); then \
	  grep "^SCAN SHIFT PASS" $(3); \
	else \
	  echo "scan shift: FAIL (exit $$status), see $(3)"; \
	  grep -m 10 -e "FAIL" -e "error" $(3); \
	  exit 1; \
	fi
endef

scan-shift: $(SCAN_DIR)/files.f $(SCAN_DIR)/chains.f
	$(call run_scan_shift,$(SCAN_DIR)/files.f,$(SCAN_DIR)/chains.f,$(SCAN_DIR)/shift.log)

# SEEN TO FAIL
# A copy of the top netlist in which lane 3's first chain takes a constant instead of the top's
# share of chain 3. The trace must reject it, and the shift with the good chain lengths must fail.
SCAN_BAD_DIR := $(OWN_SIM_DIR)/scan_bad

scan-shift-fail: $(SCAN_DIR)/files.f $(SCAN_DIR)/chains.f
	@rm -rf $(SCAN_BAD_DIR) && mkdir -p $(SCAN_BAD_DIR)
	perl -0pe "s/(bsd_lane u_lane3 \(.*?\.scan_in\(\{[^,]*,\s*)[^}\s]+/\$${1}1'b0/s" $(SCAN_DIR)/top.v > $(SCAN_BAD_DIR)/top.v
	@! cmp -s $(SCAN_DIR)/top.v $(SCAN_BAD_DIR)/top.v || { echo "scan shift: the damaged copy is unchanged"; exit 1; }
	@if $(PYTHON) scripts/scan_chains.py --models $(SIM_CELLS) --lane $(SCAN_DIR)/lane.v --top $(SCAN_BAD_DIR)/top.v \
	  --args $(SCAN_BAD_DIR)/chains.f; then \
	  echo "the chain trace passed a broken chain 3"; exit 1; \
	else echo "the chain trace failed the broken chain 3, as it must"; fi
	@sed "s#$(abspath $(SCAN_DIR))/top.v#$(abspath $(SCAN_BAD_DIR))/top.v#" $(SCAN_DIR)/files.f > $(SCAN_BAD_DIR)/files.f
	@if $(MAKE) --no-print-directory -f tools/scan_shift.mk scan-shift-run-bad; then \
	  echo "scan shift passed a broken chain 3"; exit 1; \
	elif ! grep -q "^SCAN SHIFT FAIL: 1 of 8 chains wrong" $(SCAN_BAD_DIR)/shift.log; then \
	  echo "scan shift did not fail on chain 3 alone"; exit 1; \
	else echo "scan shift failed the broken chain 3, as it must"; fi

.PHONY: scan-shift-run-bad
scan-shift-run-bad:
	$(call run_scan_shift,$(SCAN_BAD_DIR)/files.f,$(SCAN_DIR)/chains.f,$(SCAN_BAD_DIR)/shift.log)

# RESET CHECK ON THE STITCHED NETLISTS
# The power-up testbench of the reset check on the same netlists as the shift.
reset-check-stitched: $(SCAN_DIR)/vt_cells.v tests/reset_check/bsd_reset_check_tb.sv $(SIM_MODELS)
	@mkdir -p $(SCAN_DIR)/reset
	@printf '%s\n' $(abspath tests/reset_check/bsd_reset_check_tb.sv $(SCAN_DIR)/top.v $(SCAN_DIR)/lane.v \
	  $(SIM_MODELS) $<) $(SIM_CELLS) $(SIM_EMPTY_CELLS) > $(SCAN_DIR)/reset/files.f
	@for select in 0 2; do \
	  log=$(SCAN_DIR)/reset/clk_sel_$$select.log; \
	  $(POPPY) sim -f $(SCAN_DIR)/reset/files.f -DNETLIST --top bsd_reset_check_tb $(SIM_FLAGS) \
	    +clk_sel=$$select > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^RESET CHECK PASS" $$log; then \
	    echo "reset check, $(SCAN_STAGE_top) netlists, clk_sel $$select: $$(grep '^RESET CHECK PASS' $$log)"; \
	  else \
	    echo "reset check, $(SCAN_STAGE_top) netlists, clk_sel $$select: FAIL (exit $$status), see $$log"; \
	    grep -e "^RESET CHECK FAIL" -e "^unknown after" $$log; \
	    exit 1; \
	  fi; \
	done
