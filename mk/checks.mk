# Scan, reset and layout-target checks on the flow's results

CHECK_DIR ?= $(BUILD)/dft
CHECK_CPUS ?= 0-2
CHECK_THREADS ?= 3
CHECK_TIMEOUT ?= 900
CHECK_RUN = taskset -c $(CHECK_CPUS) timeout $(CHECK_TIMEOUT)

KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_CELL_MODELS = tb/cells/ICGx1_ASAP7_75t_L.sv
MACRO_MODELS = models/fakeregfile_32x46.sv models/fakeregfile_64x64.sv
CELL_MODELS = python3 tests/scan/cell_models.py --kit $(KIT_VERILOG) --own $(OWN_CELL_MODELS)

SCAN_CHAIN_REPORT = $(FLOW_WORK)/reports/asap7/rosebud/base/3_scan_chains.txt
SCAN_CHAIN_LIST = $(FLOW_RESULTS)/scan_chains.tsv
SCAN_LENGTHS = awk 'NR > 1 && NF == 5 { printf "+length%s=%s ", $$1, $$3 }' $(SCAN_CHAIN_REPORT)

XCHECK_VIEWS ?= rtl synth placed

# Utilization is 44% for the first revision and 48% for the shrunk one. The requirement gives
# no tolerance, so we allow one point either way (about 420 um2 of the first core).
TARGETS_DEF ?= $(FLOW_DIR)/final/rosebud.def
TARGET_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)
TARGET_UTILIZATION ?= 44
TARGET_UTILIZATION_TOLERANCE ?= 1
TARGET_SLVT ?= 28

PINS_DEF ?= $(PLACED_DEF)
PINS_LIST = $(CHECK_DIR)/pins/rosebud_pins.tsv
PINS_REFERENCE ?=

# $(call need,FILES): a missing result of the flow stops the check
need = @for file in $(1); do test -s $$file || { echo "$@: $$file is missing"; exit 1; }; done

.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad check-targets check-targets-bad pins pins-bad

# scan shift through every chain of the stitched netlist
scan-sim: scan-sim-bad
	$(call need,$(PLACED_NETLIST) $(SCAN_CHAIN_REPORT))
	@mkdir -p $(CHECK_DIR)/scan
	$(CELL_MODELS) --out $(CHECK_DIR)/scan/cells.v $(PLACED_NETLIST)
	printf '%s\n' $(CHECK_DIR)/scan/cells.v $(OWN_CELL_MODELS) $(MACRO_MODELS) $(PLACED_NETLIST) \
	    tests/scan/scan_tb.sv > $(CHECK_DIR)/scan/files.f
	lengths=$$($(SCAN_LENGTHS)); \
	$(CHECK_RUN) $(call simulate,scan_tb,$(CHECK_DIR)/scan/files.f,$$lengths) > $(CHECK_DIR)/scan/scan.log 2>&1 || \
	    { tail -20 $(CHECK_DIR)/scan/scan.log; exit 1; }
	@grep '^scan:' $(CHECK_DIR)/scan/scan.log

# the same netlist with one flop of chain 3 bypassed must fail
scan-sim-bad:
	$(call need,$(PLACED_NETLIST) $(SCAN_CHAIN_REPORT) $(SCAN_CHAIN_LIST))
	@mkdir -p $(CHECK_DIR)/scan_bad
	python3 tests/scan/bypass_flop.py --netlist $(PLACED_NETLIST) --chains $(SCAN_CHAIN_LIST) --chain 3 \
	    --out $(CHECK_DIR)/scan_bad/rosebud.v
	$(CELL_MODELS) --out $(CHECK_DIR)/scan_bad/cells.v $(CHECK_DIR)/scan_bad/rosebud.v
	printf '%s\n' $(CHECK_DIR)/scan_bad/cells.v $(OWN_CELL_MODELS) $(MACRO_MODELS) $(CHECK_DIR)/scan_bad/rosebud.v \
	    tests/scan/scan_tb.sv > $(CHECK_DIR)/scan_bad/files.f
	@lengths=$$($(SCAN_LENGTHS)); log=$(CHECK_DIR)/scan_bad/scan.log; \
	if $(CHECK_RUN) $(call simulate,scan_tb,$(CHECK_DIR)/scan_bad/files.f,$$lengths) > $$log 2>&1; then \
	    echo "scan-sim-bad: a chain with a bypassed flop passed"; exit 1; \
	elif grep -q 'scan: 1 of 4 chains failed' $$log; then \
	    echo "scan-sim-bad: the bypassed flop in chain 3 is found as it should"; \
	else echo "scan-sim-bad: failed for another reason, see $$log"; exit 1; fi

# control outputs known after reset, on the RTL and the netlists
xcheck: xcheck-bad
	$(call need,$(if $(filter synth,$(XCHECK_VIEWS)),$(SYNTH_NETLIST)) $(if $(filter placed,$(XCHECK_VIEWS)),$(PLACED_NETLIST)))
	@mkdir -p $(CHECK_DIR)/xcheck
	printf '%s\n' $(RTL_FILES) $(OWN_CELL_MODELS) $(MACRO_MODELS) tests/xcheck/xcheck_tb.sv > $(CHECK_DIR)/xcheck/rtl.f
ifneq ($(filter synth placed,$(XCHECK_VIEWS)),)
	$(CELL_MODELS) --out $(CHECK_DIR)/xcheck/cells.v \
	    $(if $(filter synth,$(XCHECK_VIEWS)),$(SYNTH_NETLIST)) $(if $(filter placed,$(XCHECK_VIEWS)),$(PLACED_NETLIST))
	printf '%s\n' $(CHECK_DIR)/xcheck/cells.v $(OWN_CELL_MODELS) $(MACRO_MODELS) $(SYNTH_NETLIST) \
	    tests/xcheck/xcheck_tb.sv > $(CHECK_DIR)/xcheck/synth.f
	printf '%s\n' $(CHECK_DIR)/xcheck/cells.v $(OWN_CELL_MODELS) $(MACRO_MODELS) $(PLACED_NETLIST) \
	    tests/xcheck/xcheck_tb.sv > $(CHECK_DIR)/xcheck/placed.f
endif
	@for view in $(XCHECK_VIEWS); do \
	    log=$(CHECK_DIR)/xcheck/$$view.log; \
	    $(CHECK_RUN) $(call simulate,xcheck_tb,$(CHECK_DIR)/xcheck/$$view.f,) > $$log 2>&1 || \
	        { echo "xcheck: $$view failed"; tail -20 $$log; exit 1; }; \
	    grep '^xcheck:' $$log | sed "s/^xcheck:/xcheck $$view:/"; \
	done

# an RTL copy whose disp_ready register has lost its reset must fail
xcheck-bad:
	@mkdir -p $(CHECK_DIR)/xcheck_bad
	sed -e "s/ready_registered <= '0;/ready_registered <= ready_registered;/" rtl/rosebud_dispatch.sv \
	    > $(CHECK_DIR)/xcheck_bad/rosebud_dispatch.sv
	@! cmp -s rtl/rosebud_dispatch.sv $(CHECK_DIR)/xcheck_bad/rosebud_dispatch.sv || \
	    { echo "xcheck-bad: the reset of disp_ready is no longer where the edit expects it"; exit 1; }
	printf '%s\n' $(patsubst rtl/rosebud_dispatch.sv,$(CHECK_DIR)/xcheck_bad/rosebud_dispatch.sv,$(RTL_FILES)) \
	    $(OWN_CELL_MODELS) $(MACRO_MODELS) tests/xcheck/xcheck_tb.sv > $(CHECK_DIR)/xcheck_bad/files.f
	@log=$(CHECK_DIR)/xcheck_bad/xcheck.log; \
	if $(CHECK_RUN) $(call simulate,xcheck_tb,$(CHECK_DIR)/xcheck_bad/files.f,) > $$log 2>&1; then \
	    echo "xcheck-bad: an unreset disp_ready passed"; exit 1; \
	elif grep -q 'xcheck: control outputs unknown after reset' $$log; then \
	    echo "xcheck-bad: the unreset disp_ready is found as it should"; \
	else echo "xcheck-bad: failed for another reason, see $$log"; exit 1; fi

# utilization and SLVT share of the finished layout
check-targets: check-targets-bad
	$(call need,$(TARGETS_DEF))
	python3 scripts/check_targets.py --def $(TARGETS_DEF) --lef $(TARGET_LEFS) --utilization $(TARGET_UTILIZATION) \
	    --utilization-tolerance $(TARGET_UTILIZATION_TOLERANCE) --slvt-limit $(TARGET_SLVT)

check-targets-bad:
	@mkdir -p $(CHECK_DIR)
	@log=$(CHECK_DIR)/check_targets_bad.log; \
	python3 scripts/check_targets.py --def tests/cases/targets_bad.def --lef $(TARGET_LEFS) > $$log 2>&1; \
	if [ $$? -eq 1 ] && grep -q '^FAIL utilization' $$log && grep -q '^FAIL slvt' $$log; then \
	    echo "check-targets-bad: tests/cases/targets_bad.def misses both targets as it should"; \
	else echo "check-targets-bad: tests/cases/targets_bad.def was not rejected on both targets, see $$log"; exit 1; fi

# pin list of the layout, and its comparison with an earlier revision's list when one is given
pins: pins-bad
	$(call need,$(PINS_DEF) $(PINS_REFERENCE))
	@mkdir -p $(dir $(PINS_LIST))
	python3 scripts/dump_pins.py --def $(PINS_DEF) --out $(PINS_LIST)
	python3 scripts/dump_pins.py --compare $(PINS_LIST) $(PINS_DEF)
	$(if $(PINS_REFERENCE),python3 scripts/dump_pins.py --compare $(PINS_REFERENCE) $(PINS_LIST))

# a shrink that keeps its pins must pass, one that moves a north pin and swaps east pins must fail
pins-bad:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/dump_pins.py --compare tests/cases/pins_reference.tsv tests/cases/pins_shrunk.tsv \
	    > $(CHECK_DIR)/pins_shrunk.log 2>&1 || { echo "pins-bad: a correct shrink fails"; cat $(CHECK_DIR)/pins_shrunk.log; exit 1; }
	@log=$(CHECK_DIR)/pins_bad.log; \
	python3 scripts/dump_pins.py --compare tests/cases/pins_reference.tsv tests/cases/pins_moved.tsv > $$log 2>&1; \
	if [ $$? -eq 1 ] && grep -q '^FAIL flush_valid on the north edge moved' $$log && grep -q '^FAIL east pins out of order' $$log; then \
	    echo "pins-bad: tests/cases/pins_moved.tsv is rejected as it should"; \
	else echo "pins-bad: tests/cases/pins_moved.tsv was not rejected on both faults, see $$log"; exit 1; fi
