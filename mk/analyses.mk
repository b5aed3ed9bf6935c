# SRAM DERATE
# The routed layouts timed flat at SS with the macros' late delay derated as the constraints do
# (1.1) and as the plan budgets the macros (1.4). The constraints themselves are not changed.
SRAM_DERATE_REPORTS ?= build/sram_derate
SRAM_DERATES := 1.1 1.4
SRAM_DERATE_MODES := func_a func_b

.PHONY: sram-derate sram-derate-runs sram-derate-fail
sram-derate:
	@$(MAKE) --no-print-directory sram-derate-runs $(ROUTED_TIMING)

# Every run goes ahead, then the target fails if any failed.
sram-derate-runs:
	@$(call flat_spef,$(TOP_TIMED_SPEF),$(LANE_TIMED_SPEF),$(FLAT_SPEF))
	@mkdir -p $(SRAM_DERATE_REPORTS); failed=0; \
	for derate in $(SRAM_DERATES); do for mode in $(SRAM_DERATE_MODES); do \
	  log=$(SRAM_DERATE_REPORTS)/sram_derate_$${mode}_$$derate.log; \
	  $(FLAT_TIMING) TIMING_MODE=$$mode SRAM_DERATE=$$derate REPORTS=$(SRAM_DERATE_REPORTS) \
	    $(STA) -no_init -exit scripts/sram_derate.tcl > $$log 2>&1 || failed=1; \
	  grep -h "^sram_derate:" $$log || tail -n 20 $$log; \
	done; done; exit $$failed

# SEEN TO FAIL
# The replica macros' read outputs are left unconnected in a copy of the top's netlist, so the
# replica group has no path and must fail by name.
sram-derate-fail:
	@$(MAKE) --no-print-directory sram-derate-cut-replica $(ROUTED_TIMING)

.PHONY: sram-derate-cut-replica
sram-derate-cut-replica:
	@mkdir -p $(SRAM_DERATE_REPORTS)/bad
	@awk '/^ *fakeram_256x64 .*\(\.rd_out\(\{/ { sub(/\(\.rd_out\(\{.*/, "(.rd_out(),"); print; cutting = 1; next } \
	  cutting { if (/\}\),$$/) cutting = 0; next } { print }' \
	  $(TOP_TIMED_NETLIST) > $(SRAM_DERATE_REPORTS)/bad/top_replica_cut.v
	@test $$(grep -c "fakeram_256x64 .*(.rd_out()," $(SRAM_DERATE_REPORTS)/bad/top_replica_cut.v) -eq 4 \
	  || { echo "the four replica macros were not cut"; exit 1; }
	@$(call flat_spef,$(TOP_TIMED_SPEF),$(LANE_TIMED_SPEF),$(FLAT_SPEF))
	@log=$(SRAM_DERATE_REPORTS)/bad/sram_derate.log; \
	if $(FLAT_TIMING) TOP_NETLIST=$(SRAM_DERATE_REPORTS)/bad/top_replica_cut.v TIMING_MODE=func_a \
	  REPORTS=$(SRAM_DERATE_REPORTS)/bad $(STA) -no_init -exit scripts/sram_derate.tcl > $$log 2>&1; then \
	  echo "sram_derate passed with the replica reads cut"; exit 1; fi; \
	grep -h "^sram_derate: FAIL" $$log; \
	if grep -q "^sram_derate: FAIL, replica reads: no constrained path" $$log; then \
	  echo "sram_derate failed the replica group with its reads cut, as it must"; \
	else echo "sram_derate stopped without naming the replica group"; tail -n 20 $$log; exit 1; fi

# CLOCK TRUNKS
# Widths, rule and neighbours of the hand-built trunks of clk_a, clk_b and clk_scan on the routed
# top. The report reads the top's DEF, since the flow's databases have a newer schema than
# OpenROAD reads.
CLOCK_TRUNK_REPORTS ?= build/clock_trunks
CLOCK_TRUNK_INPUTS ?= TRUNK_DEF=build/top/final.def LANE_ABSTRACT=build/lane/bsd_lane.lef

.PHONY: clock-trunks clock-trunks-fail
clock-trunks:
	@mkdir -p $(CLOCK_TRUNK_REPORTS)
	@log=$(CLOCK_TRUNK_REPORTS)/report_trunks.log; \
	$(CLOCK_TRUNK_INPUTS) REPORTS=$(CLOCK_TRUNK_REPORTS) $(OPENROAD) -no_init -exit scripts/report_trunks.tcl \
	  > $$log 2>&1; status=$$?; grep -h "^report_trunks:" $$log || tail -n 20 $$log; exit $$status

# SEEN TO FAIL
# A trunk net that the layout does not hold must stop the report by name.
clock-trunks-fail:
	@mkdir -p $(CLOCK_TRUNK_REPORTS)/bad
	@log=$(CLOCK_TRUNK_REPORTS)/bad/report_trunks.log; \
	if $(CLOCK_TRUNK_INPUTS) TRUNK_NETS="clk_a clk_a_trunk_spine" REPORTS=$(CLOCK_TRUNK_REPORTS)/bad \
	  $(OPENROAD) -no_init -exit scripts/report_trunks.tcl > $$log 2>&1; then \
	  echo "report_trunks passed with a net that the layout does not hold"; exit 1; fi; \
	grep -h "^report_trunks: FAIL" $$log; \
	if grep -q "^report_trunks: FAIL no net clk_a_trunk_spine" $$log; then \
	  echo "report_trunks failed on a wrong net name, as it must"; \
	else echo "report_trunks stopped without naming the net"; tail -n 20 $$log; exit 1; fi
