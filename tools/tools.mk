# Commands of the team's tools, for mk/flow.mk (versions and steps in tools/README.rst)

# synthesis by tools/synth.tcl, which reads its settings from SYNTH_* variables
SYNTH_RUN = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# place and route, run by ORFS in place of openroad
LAYOUT_EXE = /usr/local/bin/laypnr

# equivalence of a layout netlist with the RTL: tools/equiv.sh FOLDER NETLIST STAGES
EQUIV_RUN = DESIGN_NAME=rosebud EQUIV_THREADS=$(THREADS) EQUIV_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" \
	EQUIV_PARAMETERS="$(ROSEBUD_PARAMETERS)" EQUIV_RTL="$(RTL_FILES)" tools/equiv.sh

# Timing repair of the shrink ECO (eco/shrink.tcl). Before detailed routing laypnr's repair
# resizes cells across the whole design unless -few_cells keeps it to failing paths. Forced
# onto the shrunk database, where no end failed, it resized 12,511 cells without the option
# and 16 with it.
SHRINK_REPAIR_ARGS = -few_cells

# Overflow that the global-route stage's last route left, read from the stage's log:
# tools/grt_overflow.py LOG prints the gate's lines "overflow" and "overflow_edges".
GRT_OVERFLOW = python3 tools/grt_overflow.py

# The reading on logs shortened from runs 38 (an incremental route removed the full route's
# overflow) and 45 (one track left), and on an unfinished one, which must fail.
.PHONY: check-grt-overflow
check-grt-overflow:
	@test "$$($(GRT_OVERFLOW) tools/tests/grt_cleared.log | tr '\n' ' ')" = "overflow 0 overflow_edges 0 " \
	    || { echo "check-grt-overflow: grt_cleared.log does not read as no overflow"; exit 1; }
	@test "$$($(GRT_OVERFLOW) tools/tests/grt_left.log | tr '\n' ' ')" = "overflow 1 overflow_edges 1 " \
	    || { echo "check-grt-overflow: grt_left.log does not read as one track on one edge"; exit 1; }
	@if $(GRT_OVERFLOW) tools/tests/grt_unfinished.log > /dev/null 2>&1; then \
	    echo "check-grt-overflow: grt_unfinished.log was read"; exit 1; fi
	@echo "check-grt-overflow: the three logs read as expected"
