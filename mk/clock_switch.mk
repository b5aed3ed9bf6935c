# CLOCK SWITCH NETLIST SIMULATION
# Runs tests/clock_switch on the top and lane netlists with the kit's cell models. Other
# netlists are given as make clock-switch CLOCK_SWITCH_TOP=... CLOCK_SWITCH_LANE=...
# CLOCK_SWITCH_NAME=..., which names the run's folder. Netlists of the layout stages are
# written without their physical cells (see tools/clock_switch.mk).

include tools/clock_switch.mk

CLOCK_SWITCH_DIR := build/clock_switch
CLOCK_SWITCH_TOP ?= build/top/synth.v
CLOCK_SWITCH_LANE ?= build/lane/synth.v
CLOCK_SWITCH_NAME ?= synth
CLOCK_SWITCH_RUN := $(CLOCK_SWITCH_DIR)/$(CLOCK_SWITCH_NAME)
FLOW_HOME ?= /opt/orfs/flow
CLOCK_SWITCH_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
CLOCK_SWITCH_BENCH := $(wildcard tests/clock_switch/*.sv) $(wildcard tb/models/*.sv)

.PHONY: clock-switch clock-switch-fail

# run_clock_switch FOLDER TOP LANE PLUSARGS
# The netlists are copied first, because the flow may rewrite them during a run.
define run_clock_switch
	@test -n "$(CLOCK_SWITCH_CELLS)" || { echo "kit cell models not found under $(FLOW_HOME)"; exit 1; }
	@test -f $(2) && test -f $(3) || { echo "netlist $(2) or $(3) is missing"; exit 1; }
	@mkdir -p $(1)
	@cp $(2) $(1)/top.v
	@cp $(3) $(1)/lane.v
	@python3 scripts/vt_wrappers.py --models $(CLOCK_SWITCH_CELLS) --out $(1)/vt_cells.v \
		$(1)/top.v $(1)/lane.v > /dev/null
	@{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- rtl tests/clock_switch || echo ', with local changes')"; \
		echo "top $(2) $$(sha256sum < $(1)/top.v | cut -c 1-16)"; \
		echo "lane $(3) $$(sha256sum < $(1)/lane.v | cut -c 1-16)"; \
		echo "case clock_switch_netlist $$(cat tests/cases/clock_switch_netlist.*.hex | sha256sum | cut -c 1-16)"; } > $(1)/run.log
	@start=$$(date +%s); \
	$(CLOCK_SWITCH_SIM) +test=clock_switch_netlist +cases=tests/cases $(4) $(CLOCK_SWITCH_BENCH) \
		$(1)/vt_cells.v $(1)/top.v $(1)/lane.v $(CLOCK_SWITCH_CELLS) >> $(1)/run.log 2>&1; \
	echo "status $$? after $$(( $$(date +%s) - start )) s" >> $(1)/run.log
endef

# A run passes when it exits 0 with CLOCK SWITCH PASS and no MISMATCH or SHORT PULSE.
define verdict_clock_switch
	grep -q '^status 0 ' $(1)/run.log && grep -q '^CLOCK SWITCH PASS' $(1)/run.log \
		&& ! grep -q -e MISMATCH -e 'SHORT PULSE' -e 'UNKNOWN CLOCK' $(1)/run.log
endef

clock-switch: $(CLOCK_SWITCH_TOP) $(CLOCK_SWITCH_LANE)
	$(call run_clock_switch,$(CLOCK_SWITCH_RUN),$(CLOCK_SWITCH_TOP),$(CLOCK_SWITCH_LANE))
	@head -3 $(CLOCK_SWITCH_RUN)/run.log
	@grep -e '^RESULT' -e '^status' -e 'complete after' -e 'rst_core_n falls' $(CLOCK_SWITCH_RUN)/run.log
	@if $(call verdict_clock_switch,$(CLOCK_SWITCH_RUN)); then echo "clock switch pass"; else \
		grep -m 5 -e MISMATCH -e 'SHORT PULSE' -e 'UNKNOWN CLOCK' -e FATAL -e error $(CLOCK_SWITCH_RUN)/run.log; \
		echo "clock switch FAIL, see $(CLOCK_SWITCH_RUN)/run.log"; exit 1; fi

# CHECK SEEN TO FAIL
# Once with one expected sample of subband 0 given twice, and once with a lane netlist whose
# clk_b gate takes its enable straight from clk_sel, past the synchronizer and the wait for
# clk_a to stop.
CLOCK_SWITCH_BAD := $(CLOCK_SWITCH_DIR)/bad_lane.v

$(CLOCK_SWITCH_BAD): $(CLOCK_SWITCH_LANE)
	@mkdir -p $(@D)
	@awk '/u_clock_mux\.u_gate_b\.u_icg / { gate = 1 } \
		gate && /\.ENA\(/ { sub(/\.ENA\([^)]*\)/, ".ENA(clk_sel[0])"); gate = 0; changed = 1 } \
		{ print } END { exit !changed }' $< > $@

clock-switch-fail: $(CLOCK_SWITCH_TOP) $(CLOCK_SWITCH_BAD)
	$(call run_clock_switch,$(CLOCK_SWITCH_DIR)/bad_expected,$(CLOCK_SWITCH_TOP),$(CLOCK_SWITCH_LANE),+repeat_expected=500 +fail_fast)
	@if $(call verdict_clock_switch,$(CLOCK_SWITCH_DIR)/bad_expected); then \
		echo "the clock switch check passed with a sample given twice in the expectation"; exit 1; \
	else grep -m 1 MISMATCH $(CLOCK_SWITCH_DIR)/bad_expected/run.log; \
		echo "the clock switch check failed on a sample given twice, as it must"; fi
	$(call run_clock_switch,$(CLOCK_SWITCH_DIR)/bad_netlist,$(CLOCK_SWITCH_TOP),$(CLOCK_SWITCH_BAD),+fail_fast)
	@if $(call verdict_clock_switch,$(CLOCK_SWITCH_DIR)/bad_netlist); then \
		echo "the clock switch check passed a lane mux without its clk_b synchronizer"; exit 1; \
	else grep -m 3 'SHORT PULSE' $(CLOCK_SWITCH_DIR)/bad_netlist/run.log; \
		echo "the clock switch check failed a lane mux without its clk_b synchronizer, as it must"; fi
