# Rosebud-RS block build
# Every result lands under build/, which starts empty in CI and in a release run.

SHELL := /bin/bash
.DEFAULT_GOAL := all
BUILD ?= build
THREADS ?= 8
export THREADS

include $(wildcard mk/*.mk)
include $(wildcard tools/*.mk)

.PHONY: all ci ci-bench ci-layout ci-grade model-test signoff-early grade-signoff-early signoff-bench clean picture picture-shrink

all: views views-shrink grade-views

# Checks run on every landing, in two groups side by side on cores of their own. The bench
# group's output is printed when both have ended. make sim adds the invariant checks of
# tb/rosebud_invariants.sv, which the sign-off's bench leaves out.
CI_LAYOUT_CPUS ?= 0-7
CI_BENCH_CPUS ?= 8-13
CI_BENCH_JOBS ?= 6

ci:
	@mkdir -p $(BUILD)
	@taskset -c $(CI_BENCH_CPUS) $(MAKE) --no-print-directory SIM_THREADS=$(CI_BENCH_JOBS) ci-bench \
	    > $(BUILD)/ci-bench.log 2>&1 & bench=$$!; \
	taskset -c $(CI_LAYOUT_CPUS) $(MAKE) --no-print-directory ci-layout; layout=$$?; \
	wait $$bench; bench_status=$$?; \
	echo "== bench group ($(BUILD)/ci-bench.log)"; cat $(BUILD)/ci-bench.log; \
	echo "ci: layout group exit $$layout, bench group exit $$bench_status"; \
	test $$layout -eq 0 && test $$bench_status -eq 0

ci-bench: check-cases model-test signoff-bench sim

ci-layout: ci-flow check-floorplan check-grt-overflow scan-sim xcheck signoff-early ci-grade

# the 1,000 MHz grade through global placement, and 1.0's function and constraints as released
ci-grade: grade-ci-flow grade-check-floorplan grade-signoff-early

model-test:
	python3 tests/model/test_model.py

signoff-bench:
	signoff run signoff/rosebud.toml --only lock,design,bench,coverage,mutants -j $(CI_BENCH_JOBS) --out $(BUILD)/signoff/ci-bench

signoff-early: ci-flow
	signoff run signoff/rosebud.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/ci-early

grade-signoff-early: grade-ci-flow
	signoff run signoff/rosebud_1000.toml --early $(GRADE_FLOW_DIR)/place/rosebud_gp.def --out $(BUILD)/signoff/ci-early-1000

clean:
	rm -rf $(BUILD)/*

# Floorplan picture for the README, from the final DEF: routing left out, pins marked on the
# edges from the pin table and the shrunk east edge dashed.
picture: $(BUILD)/flow/final/rosebud.def $(PIN_TABLE)
	mkdir -p $(BUILD)/picture
	PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/picture/layout.png PICTURE_FLOORPLAN=1 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -exit flow/picture.tcl > $(BUILD)/picture/picture.log 2>&1
	python3 scripts/picture_marks.py --pins $(PIN_TABLE) --die 270 180 \
	    --size $$(identify -format "%w %h" $(BUILD)/picture/layout.png) --edge 248.4 --out $(BUILD)/picture/marks.mvg
	convert $(BUILD)/picture/layout.png -draw "$$(cat $(BUILD)/picture/marks.mvg)" -resize 640x -colors 128 \
	    doc/images/layout.png

# the shrunk revision's picture for its run record, at the same scale as the first's
picture-shrink: $(BUILD)/flow/shrink/final/rosebud.def
	mkdir -p $(BUILD)/picture
	PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/picture/layout_shrink.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -exit flow/picture.tcl > $(BUILD)/picture/picture_shrink.log 2>&1
	convert $(BUILD)/picture/layout_shrink.png -resize 589x -colors 128 doc/images/layout_shrink.png
