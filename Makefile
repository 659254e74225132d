# Rosebud-RS block build
# Every result lands under build/, which starts empty in CI and in a release run.

SHELL := /bin/bash
.DEFAULT_GOAL := all
BUILD ?= build
THREADS ?= 8
export THREADS

include $(wildcard mk/*.mk)
include $(wildcard tools/*.mk)

.PHONY: all ci model-test signoff-early signoff-bench clean

all: views

# checks run on every landing
ci: check-cases model-test signoff-bench ci-flow check-floorplan scan-sim xcheck signoff-early

model-test:
	python3 tests/model/test_model.py

signoff-bench:
	signoff run signoff/rosebud.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci-bench

signoff-early: ci-flow
	signoff run signoff/rosebud.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/ci-early

clean:
	rm -rf $(BUILD)/*
