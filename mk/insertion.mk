# Insertion delay of clk at the port registers: the 1,000 MHz grade's final layout against the
# shrunk revision's, whose clock tree the port budgets were set on

INSERTION_DIR = $(BUILD)/insertion
INSERTION_CORNERS = slow typical fast
INSERTION_LIMIT = 30

# One layout's tables, measured with the settings and constraints of the make that runs this
# rule, so the grade's come through $(GRADE_MAKE).
INSERTION_NAME ?= final
INSERTION_VARIANT ?= base
INSERTION_ODB ?= $(FLOW_RESULTS)/6_final.odb
INSERTION_SPEF ?= $(FLOW_RESULTS)/6_final.spef
INSERTION_PARASITICS ?= extracted
INSERTION_TABLES = $(INSERTION_DIR)/$(INSERTION_NAME)

# The placed database for the bad case: the grade's, or the first revision's, from which the
# shrunk revision was cut, while the grade has none.
INSERTION_PLACED_ODB ?= $(firstword $(wildcard $(GRADE_FLOW_DIR)/orfs/results/asap7/rosebud/base/3_place.odb) \
	$(FLOW_RESULTS)/3_place.odb)

.PHONY: insertion-tables insertion-grade insertion-shrunk insertion-placed check-insertion check-insertion-bad

# one session a corner, because with several corners loaded the timer mixes their latencies
insertion-tables:
	$(call need,$(INSERTION_ODB) $(if $(filter extracted,$(INSERTION_PARASITICS)),$(INSERTION_SPEF)) $(FUNC_SDC))
	@mkdir -p $(INSERTION_TABLES)
	@for corner in $(INSERTION_CORNERS); do \
	    table=$(abspath $(INSERTION_TABLES))/$$corner.txt; rm -f $$table $$table.registers; start=$$(date +%s); \
	    $(ORFS) FLOW_VARIANT=$(INSERTION_VARIANT) run RUN_SCRIPT=flow/clock_insertion.tcl \
	        RUN_LOG_NAME_STEM=7_insertion_$(INSERTION_NAME)_$$corner CORNERS=$$corner \
	        INSERTION_ODB=$(abspath $(INSERTION_ODB)) INSERTION_SPEF=$(abspath $(INSERTION_SPEF)) \
	        INSERTION_PARASITICS=$(INSERTION_PARASITICS) INSERTION_SDC=$(FUNC_SDC) INSERTION_TABLE=$$table \
	        > $(INSERTION_TABLES)/$$corner.log 2>&1 || \
	        { echo "$@: the $$corner session on $(INSERTION_ODB) failed, see $(INSERTION_TABLES)/$$corner.log"; exit 1; }; \
	    echo "$@: $(INSERTION_NAME) at $$corner in $$(( $$(date +%s) - start )) s"; \
	done

insertion-grade:
	$(GRADE_MAKE) insertion-tables INSERTION_NAME=grade

insertion-shrunk:
	$(MAKE) --no-print-directory insertion-tables INSERTION_NAME=shrunk INSERTION_VARIANT=shrink \
	    INSERTION_ODB=$(SHRINK_RESULTS)/6_final.odb INSERTION_SPEF=$(SHRINK_RESULTS)/6_final.spef

insertion-placed:
	$(GRADE_MAKE) insertion-tables INSERTION_NAME=placed INSERTION_ODB=$(INSERTION_PLACED_ODB) \
	    INSERTION_PARASITICS=placement

check-insertion: insertion-grade insertion-shrunk
	python3 scripts/check_insertion.py --layout grade $(INSERTION_DIR)/grade --reference shrunk $(INSERTION_DIR)/shrunk \
	    --corners $(INSERTION_CORNERS) --limit $(INSERTION_LIMIT)

# A placed database has no tree, so its registers see clk far later than the shrunk revision's.
check-insertion-bad: insertion-placed insertion-shrunk
	@log=$(INSERTION_DIR)/check_placed.log; \
	python3 scripts/check_insertion.py --layout placed $(INSERTION_DIR)/placed --reference shrunk $(INSERTION_DIR)/shrunk \
	    --corners $(INSERTION_CORNERS) --limit $(INSERTION_LIMIT) > $$log 2>&1; status=$$?; cat $$log; \
	if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL [a-z]* mean:' $$log) -eq $(words $(INSERTION_CORNERS)) ]; then \
	    echo "check-insertion-bad: $(INSERTION_PLACED_ODB) fails on the insertion delay at every corner as it should"; \
	else echo "check-insertion-bad: $(INSERTION_PLACED_ODB) was not rejected on the insertion delay, see $$log"; exit 1; fi
