# Shrunk revision: the ECO on the first revision's routed database, its DEF, netlist and GDS.
# Read after flow.mk, whose paths it extends.

# Outline of the shrunk revision (um), derived in flow/README.rst. Only the east edge moves.
SHRINK_DIE_AREA = 0 0 248.400 180.000
SHRINK_CORE_AREA = 2.160 2.160 246.240 177.840
SHRINK_UTILIZATION = 48

SHRINK_DIR = $(FLOW_DIR)/shrink
SHRINK_RESULTS = $(FLOW_WORK)/results/asap7/rosebud/shrink
SHRINK_LOGS = $(FLOW_WORK)/logs/asap7/rosebud/shrink
SHRINK_REPORTS = $(FLOW_WORK)/reports/asap7/rosebud/shrink
SHRINK_FINAL = $(SHRINK_DIR)/final
SHRINK_DEF = $(SHRINK_FINAL)/rosebud.def
SHRINK_GDS = $(SHRINK_FINAL)/rosebud.gds
SHRINK_START = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc
SHRINK_GATE = $(SHRINK_REPORTS)/6_0_shrink.txt

ORFS_SHRINK = $(ORFS) FLOW_VARIANT=shrink SHRINK_DIE_AREA="$(SHRINK_DIE_AREA)" SHRINK_CORE_AREA="$(SHRINK_CORE_AREA)" \
	SHRINK_REPAIR_ARGS="$(SHRINK_REPAIR_ARGS)"

.PHONY: shrink shrink-grt shrink-route check-shrink check-shrink-grid check-targets-shrink-bad views-shrink check-views-shrink

# stage keys
$(FLOW_DIR)/keys/shrink_grt: FORCE
	@for file in $(SHRINK_START); do test -s $$file || { echo "shrink: $$file is missing; the first revision's layout (make final) comes first"; exit 1; }; done
	@python3 flow/stage_key.py $@ --text "$(SHRINK_DIE_AREA) $(SHRINK_CORE_AREA) $(SHRINK_REPAIR_ARGS)" $(SHRINK_START) \
	    eco/shrink.tcl flow/rc.tcl flow/pre_global_route.tcl

$(FLOW_DIR)/keys/shrink_route: $(FLOW_DIR)/keys/shrink_grt FORCE
	@python3 flow/stage_key.py $@ $< eco/shrink_route.tcl

$(FLOW_DIR)/keys/shrink_final: $(FLOW_DIR)/keys/shrink_route FORCE
	@python3 flow/stage_key.py $@ $< flow/report_stage.tcl

# The first revision's database is read, never rebuilt here: its stages are make final's.
# Detailed routing starts only from a route that passes the gate of make grt.
shrink-grt: $(SHRINK_RESULTS)/6_0_shrink_grt.odb

$(SHRINK_RESULTS)/6_0_shrink_grt.odb: $(FLOW_DIR)/keys/shrink_grt
	rm -rf $(SHRINK_RESULTS) $(SHRINK_LOGS) $(SHRINK_REPORTS)
	mkdir -p $(SHRINK_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(SHRINK_RESULTS)/6_0_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(SHRINK_RESULTS)/6_0_start.sdc
	$(ORFS_SHRINK) run RUN_SCRIPT=eco/shrink.tcl RUN_LOG_NAME_STEM=6_0_shrink_grt
	@cat $(SHRINK_GATE)
	@awk -v overflow=$(ROUTE_OVERFLOW_LIMIT) -v setup=$(ROUTE_SETUP_FLOOR) -v hold=$(ROUTE_HOLD_FLOOR) \
	    '$$1 == "overflow" && $$2 > overflow { print "shrink: overflow of " $$2 " tracks"; bad = 1 } \
	     $$1 == "setup" && $$2 < setup { print "shrink: setup slack " $$2 " ps is below " setup; bad = 1 } \
	     $$1 == "hold" && $$2 < hold { print "shrink: hold slack " $$2 " ps is below " hold; bad = 1 } \
	     { seen[$$1] = 1 } END { if (!seen["overflow"] || !seen["setup"] || !seen["hold"]) { print "shrink: gate report incomplete"; bad = 1 } exit bad }' \
	    $(SHRINK_GATE) || { mv $@ $(SHRINK_RESULTS)/6_0_shrink_grt_rejected.odb; exit 1; }

# detailed route and fill; a route that leaves violations is kept as 6_1_fill_rejected.odb
shrink-route: $(SHRINK_RESULTS)/6_1_fill.odb

$(SHRINK_RESULTS)/6_1_fill.odb: $(FLOW_DIR)/keys/shrink_route $(SHRINK_RESULTS)/6_0_shrink_grt.odb
	rm -f $(SHRINK_RESULTS)/6_1_* $(SHRINK_RESULTS)/6_final*
	$(ORFS_SHRINK) run RUN_SCRIPT=eco/shrink_route.tcl RUN_LOG_NAME_STEM=6_0_shrink_route
	@test -f $(SHRINK_REPORTS)/6_0_route_drc.rpt && test ! -s $(SHRINK_REPORTS)/6_0_route_drc.rpt || \
	    { echo "shrink: detailed routing left violations, see $(SHRINK_REPORTS)/6_0_route_drc.rpt"; \
	      mv $@ $(SHRINK_RESULTS)/6_1_fill_rejected.odb; exit 1; }

# final database, DEF, netlist and GDS as for the first revision, and timing on extracted wires
shrink: $(SHRINK_DEF) $(SHRINK_GDS)

$(SHRINK_DEF) $(SHRINK_GDS) &: $(FLOW_DIR)/keys/shrink_final $(SHRINK_RESULTS)/6_1_fill.odb
	rm -f $(SHRINK_RESULTS)/6_final* $(SHRINK_DEF) $(SHRINK_GDS)
	cp $(SHRINK_RESULTS)/6_1_fill.sdc $(SHRINK_RESULTS)/6_final.sdc
	$(ORFS_SHRINK) do-6_report
	$(ORFS_SHRINK) do-gds
	$(ORFS_SHRINK) run RUN_SCRIPT=flow/report_stage.tcl RUN_LOG_NAME_STEM=6_report_stage REPORT_STAGE=6_final \
	    REPORT_PARASITICS=extracted
	mkdir -p $(SHRINK_FINAL)
	cp $(SHRINK_RESULTS)/6_final.def $(SHRINK_DEF)
	cp $(SHRINK_RESULTS)/6_final.v $(SHRINK_FINAL)/rosebud.v
	cp $(SHRINK_RESULTS)/6_final.gds $(SHRINK_GDS)

# The project's own checks on the shrunk layout: pins against the first revision's, the grid
# against flow/pdn.tcl's, and utilization against its own target, after a placement at 44%
# has failed that target.
check-shrink: check-targets-shrink-bad check-shrink-grid
	$(MAKE) --no-print-directory pins PINS_DEF=$(SHRINK_DEF) PINS_REFERENCE=$(FINAL_DEF) CHECK_DIR=$(CHECK_DIR)/shrink
	$(MAKE) --no-print-directory check-targets TARGETS_DEF=$(SHRINK_DEF) TARGET_UTILIZATION=$(SHRINK_UTILIZATION) \
	    CHECK_DIR=$(CHECK_DIR)/shrink

check-targets-shrink-bad:
	@mkdir -p $(CHECK_DIR)
	@log=$(CHECK_DIR)/check_targets_shrink_bad.log; \
	python3 scripts/check_targets.py --def tests/cases/targets_44.def --lef $(TARGET_LEFS) \
	    --utilization $(TARGET_UTILIZATION) > $$log.first 2>&1 || \
	    { echo "check-targets-shrink-bad: tests/cases/targets_44.def fails the first revision's target, see $$log.first"; exit 1; }; \
	python3 scripts/check_targets.py --def tests/cases/targets_44.def --lef $(TARGET_LEFS) \
	    --utilization $(SHRINK_UTILIZATION) > $$log 2>&1; \
	if [ $$? -eq 1 ] && grep -q '^FAIL utilization' $$log && grep -q '^PASS slvt' $$log; then \
	    echo "check-targets-shrink-bad: tests/cases/targets_44.def misses the shrink's target as it should"; \
	else echo "check-targets-shrink-bad: tests/cases/targets_44.def was not rejected on utilization alone, see $$log"; exit 1; fi

# The grid that the shrink leaves must equal the one that flow/pdn.tcl builds on the shrunk
# outline from the first revision's tap-cell database, and the first revision's own grid
# must differ from it.
GRID_CHECK_DIR = $(CHECK_DIR)/shrink/grid
grid_shapes = $(ORFS_SHRINK) run RUN_SCRIPT=eco/grid_shapes.tcl RUN_LOG_NAME_STEM=7_grid_$(1) \
	GRID_ODB=$(abspath $(2)) GRID_SHAPES=$(abspath $(GRID_CHECK_DIR))/$(1).txt $(3) > $(GRID_CHECK_DIR)/$(1).log 2>&1

check-shrink-grid: $(SHRINK_DEF)
	$(call need,$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_RESULTS)/6_final.odb)
	@mkdir -p $(GRID_CHECK_DIR)
	$(call grid_shapes,rebuilt,$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb,GRID_REBUILD=1)
	$(call grid_shapes,shrunk,$(SHRINK_RESULTS)/6_final.odb)
	$(call grid_shapes,first,$(FLOW_RESULTS)/6_final.odb)
	@cmp -s $(GRID_CHECK_DIR)/first.txt $(GRID_CHECK_DIR)/rebuilt.txt && \
	    { echo "check-shrink-grid: the first revision's grid passes as the shrunk one"; exit 1; } || true
	@cmp -s $(GRID_CHECK_DIR)/shrunk.txt $(GRID_CHECK_DIR)/rebuilt.txt || \
	    { echo "check-shrink-grid: the shrunk grid differs from pdn.tcl's on the shrunk outline:"; \
	      diff $(GRID_CHECK_DIR)/shrunk.txt $(GRID_CHECK_DIR)/rebuilt.txt | head -10; exit 1; }
	@echo "check-shrink-grid: $$(wc -l < $(GRID_CHECK_DIR)/shrunk.txt) supply shapes equal to pdn.tcl's on the shrunk outline, and the first revision's grid differs"

# hand-off views of the shrunk revision, one corner a session as for the first
SHRINK_VIEWS_DIR = $(SHRINK_DIR)/views
views-shrink: $(SHRINK_VIEWS_DIR)/rosebud_slow.lib $(SHRINK_VIEWS_DIR)/rosebud_fast.lib \
    $(SHRINK_VIEWS_DIR)/rosebud_shift.sdc

$(SHRINK_VIEWS_DIR)/rosebud_%.lib: $(SHRINK_DEF) flow/views.tcl
	mkdir -p $(SHRINK_VIEWS_DIR)
	$(ORFS_SHRINK) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_$* CORNERS=$* \
	    VIEWS_DIR=$(abspath $(SHRINK_VIEWS_DIR))

$(SHRINK_VIEWS_DIR)/rosebud_shift.sdc: $(SHRINK_DEF) flow/views.tcl $(MODE_SDC)
	mkdir -p $(SHRINK_VIEWS_DIR)
	$(ORFS_SHRINK) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_shift CORNERS=slow VIEWS_MODE=shift \
	    VIEWS_DIR=$(abspath $(SHRINK_VIEWS_DIR))

$(SHRINK_PIN_TABLE): $(SHRINK_DEF) scripts/dump_pins.py
	mkdir -p $(SHRINK_VIEWS_DIR)
	python3 scripts/dump_pins.py --def $(SHRINK_DEF) --out $@ \
	    --title "Signal pins of the shrunk revision, $(PIN_TABLE_TITLE)"

check-views-shrink: views-shrink
	python3 scripts/check_views.py --def $(SHRINK_DEF) --lef $(SHRINK_VIEWS_DIR)/rosebud.lef \
	    --lib $(SHRINK_VIEWS_DIR)/rosebud_slow.lib $(SHRINK_VIEWS_DIR)/rosebud_fast.lib
