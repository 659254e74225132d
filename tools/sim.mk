# Testbench runs in Poppy, the team's simulator; sources and runs come from design.json

SIM_POPPY_DIR = $(SIM_DIR)/poppy

.PHONY: sim-poppy

# Poppy compiles and runs in one call, so every run builds the design again.
sim-poppy:
	@mkdir -p $(SIM_POPPY_DIR)
	@printf '%s\n' $(SIM_DESIGN_FILES) $(SIM_BENCH_FILES) > $(SIM_POPPY_DIR)/files.f
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  seed=$$(echo "$$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  log=$(SIM_POPPY_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(SIM_POPPY_DIR)/files.f --top rosebud_tb --seed $${seed:-1} --timescale 1ns/1ps \
	    $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    printf 'pass  %-22s %6.2f s\n' "$$name" "$$seconds"; \
	  else \
	    printf 'FAIL  %-22s %6.2f s  %s\n' "$$name" "$$seconds" "$$(grep -m1 'BENCH FAIL' $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < <($(SIM_JSON) 'd["bench"]["plusargs"]'); \
	test $$failed -eq 0
