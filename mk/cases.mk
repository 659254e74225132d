# Directed cases and their expected issue traces

PYTHON ?= python3
CASES_DIR ?= tests/cases
CASES_OUT ?= build/model/cases
CASE_NAMES = $(shell cat $(CASES_DIR)/index.txt)
CASE_FILES = $(addprefix $(CASES_DIR)/,$(addsuffix .case,$(CASE_NAMES)))

.PHONY: cases check-cases

cases:
	$(PYTHON) model/rosebud.py $(CASE_FILES)

# Every .case must be listed in the index, and every listed case must
# come out of the model exactly as committed.
check-cases:
	rm -rf $(CASES_OUT)
	$(PYTHON) model/rosebud.py --out-dir $(CASES_OUT) $(CASE_FILES)
	@for path in $(CASES_DIR)/*.case; do \
	  name=$$(basename $$path .case); \
	  grep -qx "$$name" $(CASES_DIR)/index.txt || { echo "$$name is not in index.txt"; exit 1; }; \
	done
	@for name in $(CASE_NAMES); do \
	  diff -u $(CASES_DIR)/$$name.expect $(CASES_OUT)/$$name.expect || exit 1; \
	done
	@echo "$(words $(CASE_NAMES)) cases match the model"
