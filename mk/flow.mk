# Layout flow: synthesis, floorplan, placement, clock tree, routing and the final layout, and
# the CI flow through global placement. The commands of the team's tools come from tools/tools.mk.

FLOW_DIR ?= $(BUILD)/flow
FLOW_WORK = $(FLOW_DIR)/orfs
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/rosebud/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/rosebud/base
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# results that others read
SYNTH_DIR = $(FLOW_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/rosebud.v
PLACED_DEF = $(FLOW_DIR)/place/rosebud_gp.def
PLACED_NETLIST = $(FLOW_DIR)/place/rosebud_gp.v
FLOW_SDC = constraints/rosebud_flow.sdc
MODE_SDC = constraints/rosebud_func.sdc constraints/rosebud_shift.sdc
# The 1,000 MHz grade (mk/rosebud_1000.mk) runs these rules in a folder of its own with its own
# settings, constraints and floorplan scripts; the defaults here are the 937.5 MHz grade's.
FUNC_SDC ?= constraints/rosebud_func.sdc
FLOW_CONFIG ?= flow/config.mk
FLOW_CONFIG_FILES ?= flow/config.mk
FINAL_DIR = $(FLOW_DIR)/final
FINAL_DEF = $(FINAL_DIR)/rosebud.def
FINAL_GDS = $(FINAL_DIR)/rosebud.gds

# sources, as design.json lists them
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
# Parameters of the top for trial runs, such as ROSEBUD_PARAMETERS=N=12; the RTL's own by default.
ROSEBUD_PARAMETERS ?=

# slow-corner cell libraries of the three flavours, the SRAM macros apart
CELL_LIBS = $(foreach flavor,LVT RVT SLVT,$(foreach kind,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(kind)_$(flavor)_SS_nldm_2*.lib.gz)) $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib)
MACRO_LIBS = $(LIB_DIR)/fakeregfile_32x46.lib $(LIB_DIR)/fakeregfile_64x64.lib
CELL_LEFS = $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Flops without a scan twin are barred, so that every flop can become an SDFH after the floorplan.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

export FLOW_HOME

.PHONY: synth floorplan place cts grt route final views check-views check-views-bad signoff ci-flow check-floorplan check-floorplan-bad flow-clean-keys FORCE

# stage keys: content of each stage's inputs, chained to the stage before
$(FLOW_DIR)/keys/synth: FORCE
	@test -n "$(RTL_FILES)" || { echo "flow: no RTL files (design.json missing?)"; exit 1; }
	@python3 flow/stage_key.py $@ --text "$(ROSEBUD_PARAMETERS) $(SYNTH_DONT_USE)" \
	    $(RTL_FILES) tools/synth.tcl $(FLOW_SDC) $(FUNC_SDC)

$(FLOW_DIR)/keys/floorplan: $(FLOW_DIR)/keys/synth FORCE
	@python3 flow/stage_key.py $@ $< $(FLOW_CONFIG_FILES) flow/rc.tcl flow/geometry.tcl flow/post_floorplan.tcl \
	    flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/blockages.tcl flow/taps.tcl flow/pdn.tcl

$(FLOW_DIR)/keys/global_place: $(FLOW_DIR)/keys/floorplan FORCE
	@python3 flow/stage_key.py $@ $< flow/scan_stitch.tcl flow/check_placed.tcl

$(FLOW_DIR)/keys/place: $(FLOW_DIR)/keys/global_place FORCE
	@python3 flow/stage_key.py $@ $< flow/pre_detail_place.tcl flow/report_placed.tcl

$(FLOW_DIR)/keys/cts: $(FLOW_DIR)/keys/place FORCE
	@python3 flow/stage_key.py $@ $< flow/pre_cts.tcl flow/post_cts.tcl flow/report_stage.tcl

$(FLOW_DIR)/keys/grt: $(FLOW_DIR)/keys/cts FORCE
	@python3 flow/stage_key.py $@ $< flow/pre_global_route.tcl flow/post_global_route.tcl

# The hold ECO runs inside the route stage, after the fill cells.
ROUTE_KEY_FILES ?= eco/hold.tcl
$(FLOW_DIR)/keys/route: $(FLOW_DIR)/keys/grt FORCE
	@python3 flow/stage_key.py $@ $< $(ROUTE_KEY_FILES)

$(FLOW_DIR)/keys/final: $(FLOW_DIR)/keys/route FORCE
	@python3 flow/stage_key.py $@ $<

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(FLOW_DIR)/keys/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) DESIGN_NAME=rosebud PLATFORM_DIR=$(PLATFORM_DIR) \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(THREADS) SYNTH_PARAMETERS="$(ROSEBUD_PARAMETERS)" SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC=$(FLOW_SDC) $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 flow/cell_report.py --verilog $@ --out $(SYNTH_DIR)/reports/units.txt

# ORFS stages, each started afresh by its do- target; the stage keys decide what reruns
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYOUT_EXE) ROSEBUD_NETLIST=$(SYNTH_NETLIST) \
	PLACED_DEF=$(abspath $(PLACED_DEF)) PLACED_NETLIST=$(abspath $(PLACED_NETLIST))

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_DIR)/keys/floorplan $(SYNTH_NETLIST)
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS)
	$(ORFS) do-yosys do-1_synth do-floorplan

# global placement with the scan chains stitched, its checks, DEF and netlist
$(PLACED_DEF) $(PLACED_NETLIST) &: $(FLOW_DIR)/keys/global_place $(FLOW_RESULTS)/2_floorplan.odb
	mkdir -p $(dir $(PLACED_DEF))
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	python3 flow/sdc_log_check.py $(FLOW_LOGS)/1_synth.log
	$(ORFS) run RUN_SCRIPT=flow/check_placed.tcl RUN_LOG_NAME_STEM=3_3_check || \
	    { rm -f $(PLACED_DEF) $(PLACED_NETLIST); exit 1; }

# placement: repair of slews and loads, legal placement, then setup repair; the clock tree
# starts from the repaired placement
place: $(FLOW_RESULTS)/3_6_place_repair_timing.odb

$(FLOW_RESULTS)/3_6_place_repair_timing.odb: $(FLOW_DIR)/keys/place $(PLACED_DEF)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) do-3_6_place_repair_timing
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=flow/report_placed.tcl RUN_LOG_NAME_STEM=3_report || { rm -f $@; exit 1; }

# clock tree from the repaired placement, with its own repair (flow/post_cts.tcl)
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_DIR)/keys/cts $(FLOW_RESULTS)/3_6_place_repair_timing.odb
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(ORFS) do-cts
	$(ORFS) run RUN_SCRIPT=flow/report_stage.tcl RUN_LOG_NAME_STEM=4_report REPORT_STAGE=4_cts \
	    REPORT_PARASITICS=placement || { rm -f $@; exit 1; }

# Global routing with its repair. Detailed routing starts only from a route with no more than
# ROUTE_OVERFLOW_LIMIT tracks of overflow and with timing within ROUTE_SETUP_FLOOR and
# ROUTE_HOLD_FLOOR (ps) of closure; a route that misses is kept as 5_1_grt_rejected.odb. The
# overflow is that of the stage's last route as its log tells ($(GRT_OVERFLOW)), since a
# congestion report can hold the markers of an earlier route; the timing comes from
# flow/post_global_route.tcl.
ROUTE_OVERFLOW_LIMIT ?= 0
ROUTE_SETUP_FLOOR ?= -60
ROUTE_HOLD_FLOOR ?= -5
ROUTE_GATE = $(FLOW_WORK)/reports/asap7/rosebud/base/5_1_gate.txt
grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_DIR)/keys/grt $(FLOW_RESULTS)/4_cts.odb
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* $(ROUTE_GATE) $(dir $(ROUTE_GATE))congestion*.rpt
	$(ORFS) do-5_1_grt
	@{ $(GRT_OVERFLOW) $(FLOW_LOGS)/5_1_grt.log && cat $(ROUTE_GATE); } > $(ROUTE_GATE).new \
	    || { echo "grt: overflow not read from $(FLOW_LOGS)/5_1_grt.log"; mv $@ $(FLOW_RESULTS)/5_1_grt_rejected.odb; exit 1; }
	@mv $(ROUTE_GATE).new $(ROUTE_GATE)
	@cat $(ROUTE_GATE)
	@awk -v overflow=$(ROUTE_OVERFLOW_LIMIT) -v setup=$(ROUTE_SETUP_FLOOR) -v hold=$(ROUTE_HOLD_FLOOR) \
	    '$$1 == "overflow" && $$2 > overflow { print "grt: overflow of " $$2 " tracks"; bad = 1 } \
	     $$1 == "setup" && $$2 < setup { print "grt: setup slack " $$2 " ps is below " setup; bad = 1 } \
	     $$1 == "hold" && $$2 < hold { print "grt: hold slack " $$2 " ps is below " hold; bad = 1 } \
	     { seen[$$1] = 1 } END { if (!seen["overflow"] || !seen["setup"] || !seen["hold"]) { print "grt: gate report incomplete"; bad = 1 } exit bad }' \
	    $(ROUTE_GATE) || { mv $@ $(FLOW_RESULTS)/5_1_grt_rejected.odb; exit 1; }

# detailed routing and fill cells
route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_DIR)/keys/route $(FLOW_RESULTS)/5_1_grt.odb
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/6_*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, DEF, netlist and GDS, with the SRAMs as black boxes; timing on extracted wires
final: $(FINAL_DEF) $(FINAL_GDS)

$(FINAL_DEF) $(FINAL_GDS) &: $(FLOW_DIR)/keys/final $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_RESULTS)/6_* $(FINAL_DEF) $(FINAL_GDS)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	$(ORFS) run RUN_SCRIPT=flow/report_stage.tcl RUN_LOG_NAME_STEM=6_report_stage REPORT_STAGE=6_final \
	    REPORT_PARASITICS=extracted
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(FLOW_RESULTS)/6_final.v $(FINAL_DIR)/rosebud.v
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS)

# Hand-off views beside the final DEF, GDS and netlist: the abstract LEF, SPEF, SDC and the
# timing model at SS and FF. Each corner's model comes from a session with only that corner's
# libraries loaded, because with several loaded the fast model takes the slow clock to output.
VIEWS_DIR = $(FLOW_DIR)/views
VIEWS_CONSTRAINTS ?= constraints
views: $(VIEWS_DIR)/rosebud_slow.lib $(VIEWS_DIR)/rosebud_fast.lib $(VIEWS_DIR)/rosebud_shift.sdc

$(VIEWS_DIR)/rosebud_%.lib: $(FINAL_DEF) flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	$(ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_$* CORNERS=$* VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	    VIEWS_CONSTRAINTS=$(VIEWS_CONSTRAINTS)

$(VIEWS_DIR)/rosebud_shift.sdc: $(FINAL_DEF) flow/views.tcl $(MODE_SDC)
	mkdir -p $(VIEWS_DIR)
	$(ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_shift CORNERS=slow VIEWS_MODE=shift \
	    VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_CONSTRAINTS=$(VIEWS_CONSTRAINTS)

# Pin tables for chip integration. make pin-tables copies the built ones into doc/pins, and the
# sign-off's rebuilt check holds the committed copies to the layouts.
PIN_TABLE = $(VIEWS_DIR)/rosebud_pins.tsv
# The shrunk revision's rule is in mk/shrink.mk, which make reads after this file, so its
# path is set here for the prerequisites below.
SHRINK_PIN_TABLE = $(FLOW_DIR)/shrink/views/rosebud_pins.tsv
PIN_TABLE_TITLE = generated by make pin-tables (scripts/dump_pins.py) from the routed DEF

$(PIN_TABLE): $(FINAL_DEF) scripts/dump_pins.py
	mkdir -p $(VIEWS_DIR)
	python3 scripts/dump_pins.py --def $(FINAL_DEF) --out $@ \
	    --title "Signal pins of the first revision, $(PIN_TABLE_TITLE)"

.PHONY: pin-tables
pin-tables: $(PIN_TABLE) $(SHRINK_PIN_TABLE)
	mkdir -p doc/pins
	cp $(PIN_TABLE) doc/pins/rosebud_pins.tsv
	cp $(SHRINK_PIN_TABLE) doc/pins/rosebud_shrink_pins.tsv

# The views against the final DEF. An abstract without one pin and a model with one pin's
# direction turned must both fail.
VIEWS_BAD_DIR = $(BUILD)/dft/views_bad
check-views: views check-views-bad
	python3 scripts/check_views.py --def $(FINAL_DEF) --lef $(VIEWS_DIR)/rosebud.lef \
	    --lib $(VIEWS_DIR)/rosebud_slow.lib $(VIEWS_DIR)/rosebud_fast.lib

check-views-bad: views
	@mkdir -p $(VIEWS_BAD_DIR)
	@sed -e '/^  PIN iss_valid\[0\]$$/,/^  END iss_valid\[0\]$$/d' $(VIEWS_DIR)/rosebud.lef > $(VIEWS_BAD_DIR)/rosebud.lef
	@sed -e '/pin("flush_valid")/,/direction/ s/direction : input;/direction : output;/' \
	    $(VIEWS_DIR)/rosebud_fast.lib > $(VIEWS_BAD_DIR)/rosebud_fast.lib
	@log=$(VIEWS_BAD_DIR)/check.log; \
	python3 scripts/check_views.py --def $(FINAL_DEF) --lef $(VIEWS_BAD_DIR)/rosebud.lef \
	    --lib $(VIEWS_DIR)/rosebud_slow.lib $(VIEWS_BAD_DIR)/rosebud_fast.lib > $$log 2>&1; \
	if [ $$? -eq 1 ] && grep -q '^FAIL lef has no pin iss_valid\[0\]$$' $$log \
	    && grep -q '^FAIL rosebud_fast.lib pin flush_valid is output' $$log; then \
	    echo "check-views-bad: the altered abstract and model are rejected as they should"; \
	else echo "check-views-bad: the altered views were not rejected on both faults, see $$log"; exit 1; fi

# Sign-off from a clean checkout: both revisions to GDS, a whole sign-off run of each and the
# project's own checks. SIGNOFF_CONFIGS=rosebud_1000 does the same for the 1,000 MHz grade. The two runs go one after the other, because two side by side at this
# size ran the machine's 47 GB out of memory, and the own checks run beside the first on the
# last cores. Each step runs even when one before it failed, and the verdicts close the output.
# A release run gives SIGNOFF_FLAGS=--release, which compares the figures with
# runs/signoff.csv and may not write them. The own checks call make by name, not through
# $(MAKE), because make -n runs every line that names $(MAKE) and would start the runs.
SIGNOFF_OUT ?= $(BUILD)/signoff/full
SIGNOFF_CONFIGS ?= rosebud rosebud_shrink
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS ?= 8
SIGNOFF_CPUS ?= 0-11
SIGNOFF_CHECK_CPUS ?= 12-14
# the layouts and own checks of each configuration, in order, each named once
SIGNOFF_BUILD_rosebud = final $(PIN_TABLE)
SIGNOFF_BUILD_rosebud_shrink = shrink $(SHRINK_PIN_TABLE)
SIGNOFF_CHECKS_rosebud = scan-sim xcheck check-targets pins check-cases check-views
SIGNOFF_CHECKS_rosebud_shrink = check-shrink check-views-shrink
# The 1,000 MHz grade's run rebuilds both 937.5 MHz revisions beside the grade, whose drop-in and
# insertion checks compare it with the shrunk one.
SIGNOFF_BUILD_rosebud_1000 = final shrink grade-final grade-views
SIGNOFF_CHECKS_rosebud_1000 = check-cases grade-scan-sim grade-xcheck \
	grade-check-targets check-dropin check-insertion grade-check-views
once = $(if $(1),$(firstword $(1)) $(call once,$(filter-out $(firstword $(1)),$(1))))
SIGNOFF_CHECKS = $(call once,$(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_CHECKS_$(config))))
VERDICTS = $(FLOW_DIR)/verdicts.txt

signoff: $(call once,$(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_BUILD_$(config))))
	@rm -f $(VERDICTS) $(VERDICTS).checks
	@(for config in $(SIGNOFF_CONFIGS); do \
	    taskset -c $(SIGNOFF_CPUS) signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	        --out $(SIGNOFF_OUT)/$$config > $(FLOW_DIR)/signoff_$$config.log 2>&1; \
	done) & \
	for check in $(SIGNOFF_CHECKS); do \
	    if make --no-print-directory BUILD=$(BUILD) CHECK_CPUS=$(SIGNOFF_CHECK_CPUS) THREADS=3 $$check; \
	    then echo "$$check: passed" >> $(VERDICTS).checks; \
	    else echo "$$check: FAILED" >> $(VERDICTS).checks; fi; \
	done; wait
	@for config in $(SIGNOFF_CONFIGS); do \
	    tail -3 $(FLOW_DIR)/signoff_$$config.log; \
	    verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(FLOW_DIR)/signoff_$$config.log | tail -1); \
	    echo "signoff run $$config: $${verdict:-no verdict}" >> $(VERDICTS); \
	done
	@cat $(VERDICTS).checks >> $(VERDICTS)
	@echo "Verdicts"; cat $(VERDICTS)
	@! grep -q -e FAILED -e 'no verdict' $(VERDICTS)
	@! grep '^signoff run' $(VERDICTS) | grep -v -q 'SIGNOFF PASS$$'

# CI: the flow through global placement and the equivalence of its netlist with the RTL
ci-flow: $(PLACED_DEF) $(FLOW_DIR)/equiv/passed

$(FLOW_DIR)/equiv/passed: $(PLACED_NETLIST)
	rm -f $@
	$(EQUIV_RUN) $(FLOW_DIR)/equiv $(PLACED_NETLIST) $(SYNTH_DIR)/stages
	touch $@

# floorplan and scan targets on the placed DEF; the bad case must fail
check-floorplan: $(PLACED_DEF) check-floorplan-bad
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk --geometry flow/geometry.tcl

check-floorplan-bad:
	@mkdir -p $(FLOW_DIR)
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --config flow/config.mk \
	    --geometry flow/geometry.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else echo "check_floorplan.py rejects tests/cases/floorplan_bad.def as it should"; fi

flow-clean-keys:
	rm -rf $(FLOW_DIR)/keys
