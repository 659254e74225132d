# Layout flow: synthesis, floorplan, placement and the CI flow through global placement.
# The commands of the team's tools come from tools/tools.mk.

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

.PHONY: synth floorplan place ci-flow check-floorplan check-floorplan-bad flow-clean-keys FORCE

# stage keys: content of each stage's inputs, chained to the stage before
$(FLOW_DIR)/keys/synth: FORCE
	@test -n "$(RTL_FILES)" || { echo "flow: no RTL files (design.json missing?)"; exit 1; }
	@python3 flow/stage_key.py $@ --text "$(ROSEBUD_PARAMETERS) $(SYNTH_DONT_USE)" \
	    $(RTL_FILES) tools/synth.tcl $(FLOW_SDC) constraints/rosebud_func.sdc

$(FLOW_DIR)/keys/floorplan: $(FLOW_DIR)/keys/synth FORCE
	@python3 flow/stage_key.py $@ $< flow/config.mk flow/rc.tcl flow/geometry.tcl flow/post_floorplan.tcl \
	    flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/blockages.tcl flow/taps.tcl flow/pdn.tcl

$(FLOW_DIR)/keys/global_place: $(FLOW_DIR)/keys/floorplan FORCE
	@python3 flow/stage_key.py $@ $< flow/scan_stitch.tcl flow/check_placed.tcl

$(FLOW_DIR)/keys/place: $(FLOW_DIR)/keys/global_place FORCE
	@python3 flow/stage_key.py $@ $< flow/pre_detail_place.tcl flow/report_placed.tcl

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
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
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
