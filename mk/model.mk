# MURPHI MODELS
# Needs rumur (Debian package rumur) and a C compiler. Each verifier runs
# with its own time limit, and any error, counterexample, crash or time-out
# fails the target.

MODELS := clock_switch buffer_pipeline
MODEL_BUILD := build/model
MODEL_LIMIT := 300
MODEL_THREADS := 4

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

$(addprefix model-,$(MODELS)): model-%: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	tail -n 4 $(MODEL_BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, time-out after $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -m 3 "failed\|error" $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAIL, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS"
