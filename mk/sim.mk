# Testbench runs in Verilator; sources and runs come from design.json

SIM_DIR ?= $(BUILD)/sim
SIM_THREADS ?= 2
SIM_PERIOD_NS ?= 1.067
SIM_JSON = python3 -c 'import json, sys; d = json.load(open("design.json")); print(*eval(sys.argv[1]), sep="\n")'
SIM_DESIGN_FILES = $(shell $(SIM_JSON) 'd["files"]')
SIM_BENCH_FILES = $(shell $(SIM_JSON) 'd["bench"]["files"]')
# Invariant checks bound into the RTL. They stay out of design.json, whose bench also runs
# on netlists and may hold no bind.
SIM_CHECK_FILES = tb/rosebud_invariants.sv
SIM_VERILATOR = $(SIM_DIR)/verilator/Vrosebud_tb

.PHONY: sim sim-build sim-run sim-broken sim-invariant-faults

sim-build: $(SIM_VERILATOR)

$(SIM_VERILATOR): design.json $(SIM_DESIGN_FILES) $(SIM_BENCH_FILES) $(SIM_CHECK_FILES)
	mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -j $(SIM_THREADS) --top-module rosebud_tb -Mdir $(SIM_DIR)/verilator/obj \
	  $(SIM_DESIGN_FILES) $(SIM_BENCH_FILES) $(SIM_CHECK_FILES) > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/verilator/build.log; exit 1; }
	cp $(SIM_DIR)/verilator/obj/Vrosebud_tb $@

# Each run is named after its plusargs and passes when its last line, the simulator's
# own report aside, is BENCH PASS.
sim: $(SIM_VERILATOR)
	@failed=0; total=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(SIM_DIR)/verilator/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_VERILATOR) $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    printf 'pass  %-22s %6.2f s\n' "$$name" "$$seconds"; \
	  else \
	    printf 'FAIL  %-22s %6.2f s  %s\n' "$$name" "$$seconds" "$$(grep -m1 'BENCH FAIL' $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < <($(SIM_JSON) 'd["bench"]["plusargs"]'); \
	printf 'runs took %.1f s together\n' "$$total"; \
	test $$failed -eq 0

# One run, for example make sim-run SIM_ARGS="+test=replay +trace"
sim-run: $(SIM_VERILATOR)
	$(SIM_VERILATOR) $(SIM_ARGS) +period_ns=$(SIM_PERIOD_NS)

# The bench on broken copies of the design, which it must all catch
sim-broken:
	tests/tb/broken_design.sh

# The invariant checks on copies of the design with one planted fault each, which must all fire
sim-invariant-faults:
	tests/tb/invariant_faults.sh
