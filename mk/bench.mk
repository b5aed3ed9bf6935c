# TESTBENCH
# Runs the top-level testbench in Verilator, as sign-off builds it.

BENCH_DIR := build/bench
BENCH_RUNS := workload func_b reset_core reset_fe reset_dm replica_window overrun \
	two_subbands threshold second_burst one_lane clock_switch \
	lead_one lead_max lead_wrap lead_lapped lead_change lead_reset_core lead_reset_fe \
	lead_ready_in lead_ready_past workload_lead workload_lead_b \
	reset_core_ingress clock_switch_staggered_two clock_switch_staggered_four \
	reset_fe_passes_early reset_fe_passes_late imaginary_peak \
	clock_switch_held_beats clock_switch_first_word_four clock_switch_first_word_two \
	clock_switch_reset_fe timing_realigned_start live_reads_after_hold \
	arm_record_func_b arm_record_func_a arm_record_no_round arm_record_unallowed \
	clock_switch_unallowed_pair
BENCH_PERIOD ?= 0.9042245
BENCH_JOBS ?= 4
FLOW_HOME ?= /opt/orfs/flow
BENCH_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v)
BENCH_RTL ?= $(wildcard rtl/*.sv) $(wildcard tb/models/*.sv)
BENCH_TB := $(wildcard tb/*.sv)
BENCH_SIM := $(BENCH_DIR)/bsd_tb
BENCH_FLAGS := --binary --timing --assert +define+BENCH_PROBES -Wno-fatal -Wno-lint -Wno-style --top-module bsd_tb -Irtl \
	--build-jobs $(BENCH_JOBS)

.PHONY: bench cases bench-build $(addprefix bench-,$(BENCH_RUNS))

$(BENCH_SIM): $(BENCH_RTL) $(BENCH_TB) $(wildcard rtl/*.svh)
	@test -n "$(BENCH_CELLS)" || { echo "kit cell models not found under $(FLOW_HOME)"; exit 1; }
	@test -f rtl/bsd_top.sv || { echo "rtl/bsd_top.sv is missing"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj -o ../bsd_tb \
		$(BENCH_TB) $(BENCH_RTL) $(BENCH_CELLS) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_SIM)

# A run passes when its last line before the simulator's own closing lines is
# BENCH PASS, it prints no BENCH FAIL and no error, and it exits 0.
BENCH_RUN_ONE = run() { \
	start=$$(date +%s.%N); \
	$(BENCH_SIM) +test=$$1 +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$1.log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	verdict=$$(sed -e '/^- .*: Verilog \$$finish/,$$d' $(BENCH_DIR)/$$1.log \
		| grep -v -e '^FIGURE ' -e '^ *$$' | tail -1); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] \
		&& ! grep -q -e 'BENCH FAIL' -e '%Error' $(BENCH_DIR)/$$1.log; then \
		printf '%-16s pass %6.1f s\n' $$1 $$seconds; \
	else \
		printf '%-16s FAIL %6.1f s\n' $$1 $$seconds; \
		first=$$(grep -m 1 'MISMATCH' $(BENCH_DIR)/$$1.log); \
		[ -n "$$first" ] || first=$$(grep -m 1 -B 1 'BENCH FAIL' $(BENCH_DIR)/$$1.log | head -1); \
		[ -n "$$first" ] || first=$$(grep -m 1 'Assertion failed' $(BENCH_DIR)/$$1.log); \
		[ -n "$$first" ] || first="last line: $$verdict"; \
		echo "$$first"; \
		return 1; \
	fi; \
}

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_SIM)
	@$(BENCH_RUN_ONE); run $*

bench: $(BENCH_SIM)
	@$(BENCH_RUN_ONE); failed=0; \
	for name in $(BENCH_RUNS); do run $$name || failed=1; done; \
	test $$failed -eq 0

# CASES
# CHECK=1 regenerates into the build folder and fails on any difference.
cases:
ifeq ($(CHECK),1)
	@rm -rf $(BENCH_DIR)/cases-check
	python3 tests/gen_cases.py --out $(BENCH_DIR)/cases-check
	diff -r -q -x README.rst tests/cases $(BENCH_DIR)/cases-check
else
	python3 tests/gen_cases.py --out tests/cases
endif
