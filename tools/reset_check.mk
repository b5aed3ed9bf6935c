# FOUR-STATE RESET CHECK
# Poppy runs the power-up testbench from X on the RTL and on the synthesized netlists of the top
# and the lane, once with clk_sel 0 and once with clk_sel 2 and test_mode 0.
POPPY ?= poppy
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OWN_SIM_DIR := build/own_checks_sim
SIM_CELLS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SIM_EMPTY_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SIM_MODELS := $(sort $(wildcard tb/models/*.sv))
SIM_FLAGS := -nospecify --threads 4
RESET_CHECK_TB := tests/reset_check/bsd_reset_check_tb.sv
RESET_CHECK_SELECTS := 0 2

# A run passes only on exit 0 with the testbench's pass line in its log.
# run_reset_check: folder, file list, extra options, log name
define run_reset_check
	@for select in $(RESET_CHECK_SELECTS); do \
	  log=$(1)/$(4)_clk_sel_$$select.log; \
	  $(POPPY) sim -f $(2) $(3) --top bsd_reset_check_tb $(SIM_FLAGS) +clk_sel=$$select > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^RESET CHECK PASS" $$log; then \
	    echo "reset check, $(4), clk_sel $$select: $$(grep '^RESET CHECK PASS' $$log)"; \
	  else \
	    echo "reset check, $(4), clk_sel $$select: FAIL (exit $$status), see $$log"; \
	    grep -m 12 -e "FAIL" -e "unknown at" -e "error" $$log; \
	    exit 1; \
	  fi; \
	done
endef

.DELETE_ON_ERROR:
.PHONY: reset-check reset-check-rtl reset-check-netlist reset-check-fail
reset-check: reset-check-rtl reset-check-netlist

reset-check-rtl: $(RESET_CHECK_TB) $(wildcard rtl/*.sv rtl/*.svh) $(SIM_MODELS)
	@test -n "$(SIM_CELLS)" || { echo "reset check: no cell models under $(FLOW_HOME)"; exit 1; }
	@mkdir -p $(OWN_SIM_DIR)/reset_rtl
	@printf '%s\n' $(abspath $(RESET_CHECK_TB) $(wildcard rtl/*.sv) $(SIM_MODELS)) $(SIM_CELLS) \
	  > $(OWN_SIM_DIR)/reset_rtl/files.f
	$(call run_reset_check,$(OWN_SIM_DIR)/reset_rtl,$(OWN_SIM_DIR)/reset_rtl/files.f,-I rtl,rtl)

# The netlists keep LVT and SLVT cells, which run on the RVT models through generated wrappers.
$(OWN_SIM_DIR)/reset_netlist/vt_cells.v: build/top/synth.v build/lane/synth.v scripts/vt_wrappers.py
	@test -n "$(SIM_CELLS)" || { echo "reset check: no cell models under $(FLOW_HOME)"; exit 1; }
	@mkdir -p $(@D)
	@$(PYTHON) scripts/vt_wrappers.py --models $(SIM_CELLS) --out $@ build/top/synth.v build/lane/synth.v

reset-check-netlist: $(OWN_SIM_DIR)/reset_netlist/vt_cells.v $(RESET_CHECK_TB) $(SIM_MODELS)
	@printf '%s\n' $(abspath $(RESET_CHECK_TB) build/top/synth.v build/lane/synth.v $(SIM_MODELS) $<) \
	  $(SIM_CELLS) > $(OWN_SIM_DIR)/reset_netlist/files.f
	$(call run_reset_check,$(OWN_SIM_DIR)/reset_netlist,$(OWN_SIM_DIR)/reset_netlist/files.f,-DNETLIST,netlist)

# SEEN TO FAIL
# Two damaged RTL copies must fail: one whose replay output register keeps its tag through reset,
# so rp_tlast and rp_tuser stay unknown, and one whose clock mux flops reset to clk_scan, which is
# stopped, so no core clock ever runs.
RESET_BAD_DIR := $(OWN_SIM_DIR)/reset_bad
RESET_BAD_TAG := sed -i "0,/^      output_tag <= '0;/{/^      output_tag <= '0;/d}" rtl/bsd_replay_fifo.sv
RESET_BAD_MUX := sed -i -e "0,/mux_sync_a <= 2'b11;/s//mux_sync_a <= 2'b00;/" \
  -e "0,/mux_sync_a_running <= 1'b1;/s//mux_sync_a_running <= 1'b0;/" \
  -e "0,/mux_sync_scan <= 2'b00;/s//mux_sync_scan <= 2'b11;/" \
  -e "0,/mux_sync_scan_running <= 1'b0;/s//mux_sync_scan_running <= 1'b1;/" rtl/bsd_clock_mux.sv

# damage_and_run: copy name, damaging command, damaged file
define damage_and_run
	@rm -rf $(RESET_BAD_DIR)/$(1) && mkdir -p $(RESET_BAD_DIR)/$(1)
	@cp -r rtl $(RESET_BAD_DIR)/$(1)/rtl
	@cd $(RESET_BAD_DIR)/$(1) && $(2)
	@! cmp -s $(3) $(RESET_BAD_DIR)/$(1)/$(3) || { echo "reset check: the $(1) copy is unchanged"; exit 1; }
	@{ printf '%s\n' $(abspath $(RESET_CHECK_TB)); ls $(abspath $(RESET_BAD_DIR))/$(1)/rtl/*.sv; \
	  printf '%s\n' $(abspath $(SIM_MODELS)) $(SIM_CELLS); } > $(RESET_BAD_DIR)/$(1)/files.f
	@if $(MAKE) --no-print-directory -f tools/reset_check.mk reset-check-run-bad BAD=$(1); then \
	  echo "reset check passed the $(1) copy"; exit 1; \
	elif ! grep -q "^RESET CHECK FAIL" $(RESET_BAD_DIR)/$(1)/$(1)_clk_sel_0.log; then \
	  echo "reset check did not run on the $(1) copy"; exit 1; \
	else echo "reset check failed the $(1) copy, as it must"; fi
endef

reset-check-fail: $(RESET_CHECK_TB) $(wildcard rtl/*.sv rtl/*.svh) $(SIM_MODELS)
	$(call damage_and_run,unreset_tag,$(RESET_BAD_TAG),rtl/bsd_replay_fifo.sv)
	$(call damage_and_run,mux_on_scan,$(RESET_BAD_MUX),rtl/bsd_clock_mux.sv)

.PHONY: reset-check-run-bad
reset-check-run-bad:
	$(call run_reset_check,$(RESET_BAD_DIR)/$(BAD),$(RESET_BAD_DIR)/$(BAD)/files.f,-I $(RESET_BAD_DIR)/$(BAD)/rtl,$(BAD))
