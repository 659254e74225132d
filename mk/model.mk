# Murphi models of the replay protocol (run by hand, not in CI)

MODEL_DIR ?= model/murphi
MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_NAMES ?= messages pipeline
MODEL_TIMEOUT ?= 300
MODEL_THREADS ?= 2
MODEL_CPUS ?= 0,1

.PHONY: model

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off \
	  --counterexample-trace full --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Every model runs on every call. A time-out, a crash or a log without the
# verifier's closing line counts as a failure.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  taskset -c $(MODEL_CPUS) timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; \
	  result=$$?; \
	  if [ $$result -eq 124 ]; then \
	    echo "$$name: FAIL, timed out after $(MODEL_TIMEOUT) s"; status=1; \
	  elif [ $$result -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "$$name: FAIL, see $$log"; status=1; \
	  else \
	    echo "$$name: pass, $$(grep 'states,' $$log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  fi; \
	done; \
	exit $$status
