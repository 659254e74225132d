# 1,000 MHz grade: the rules of mk/flow.mk, from synthesis to the views, run in a folder of their
# own with the grade's constraints (constraints_1000/), settings and floorplan scripts
# (flow/rosebud_1000/). make grade-final builds its layout, make grade-views its views.

GRADE_FLOW_DIR = $(BUILD)/flow/rosebud_1000
GRADE_FILES = flow/config.mk $(sort $(wildcard flow/rosebud_1000/*)) doc/pins/rosebud_shrink_pins.tsv
GRADE_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(GRADE_FLOW_DIR) FLOW_CONFIG=flow/rosebud_1000/config.mk \
	FLOW_CONFIG_FILES="$(GRADE_FILES)" FLOW_SDC=constraints_1000/rosebud_flow.sdc \
	FUNC_SDC=constraints_1000/rosebud_func.sdc \
	MODE_SDC="constraints_1000/rosebud_func.sdc constraints_1000/rosebud_shift.sdc" VIEWS_CONSTRAINTS=constraints_1000 \
	CHECK_DIR=$(BUILD)/dft/rosebud_1000 TARGET_UTILIZATION=48 ROUTE_KEY_FILES=eco/hold.tcl

GRADE_STEPS = synth floorplan place cts grt route final views ci-flow scan-sim xcheck check-targets check-views
.PHONY: $(addprefix grade-,$(GRADE_STEPS))

$(addprefix grade-,$(GRADE_STEPS)): grade-%:
	$(GRADE_MAKE) $*

# Release 1.0 stays as it was signed off. Its function and constraint files are those of the
# commit that recorded its release runs, and its netlist and both layouts rebuild byte for byte
# as runs 19 to 22 built them (tests/release/rosebud_1.0.md5, paths under build/flow).
RELEASE_1_0_COMMIT = fef1d99
RELEASE_1_0_FILES = rtl constraints design.json signoff/rosebud.toml signoff/rosebud_shrink.toml
RELEASE_1_0_SUMS = tests/release/rosebud_1.0.md5
.PHONY: check-frozen-1.0 check-frozen-1.0-bad check-rebuilt-1.0 check-rebuilt-1.0-bad

check-frozen-1.0:
	@git rev-parse -q --verify $(RELEASE_1_0_COMMIT)^{commit} > /dev/null || \
	    { echo "check-frozen-1.0: commit $(RELEASE_1_0_COMMIT) is not in this checkout"; exit 2; }
	@git diff --exit-code --stat $(RELEASE_1_0_COMMIT) -- $(RELEASE_1_0_FILES) && \
	    echo "check-frozen-1.0: $(RELEASE_1_0_FILES) equal those of $(RELEASE_1_0_COMMIT)"
	@$(MAKE) --no-print-directory check-frozen-1.0-bad

# The same comparison on an index whose functional constraints take the grade's period must fail.
check-frozen-1.0-bad:
	@mkdir -p $(BUILD)/frozen
	@cp "$$(git rev-parse --git-path index)" $(BUILD)/frozen/index
	@blob=$$(sed 's/-period 1067/-period 1000/' constraints/rosebud_func.sdc | git hash-object -w --stdin) && \
	GIT_INDEX_FILE=$(BUILD)/frozen/index git update-index --cacheinfo 100644,$$blob,constraints/rosebud_func.sdc
	@if GIT_INDEX_FILE=$(BUILD)/frozen/index git diff --cached --quiet $(RELEASE_1_0_COMMIT) -- $(RELEASE_1_0_FILES); then \
	    echo "check-frozen-1.0-bad: a changed clk period passes"; exit 1; \
	else echo "check-frozen-1.0-bad: a changed clk period in constraints/rosebud_func.sdc is found as it should"; fi

check-rebuilt-1.0: $(SYNTH_NETLIST) $(FINAL_DEF) $(SHRINK_DEF) check-rebuilt-1.0-bad
	cd $(FLOW_DIR) && md5sum --check --strict $(abspath $(RELEASE_1_0_SUMS))

# the grade's own netlist and layout in place of 1.0's must fail
check-rebuilt-1.0-bad:
	$(call need,$(GRADE_FLOW_DIR)/synth/rosebud.v)
	@if (cd $(GRADE_FLOW_DIR) && md5sum --check --strict --status $(abspath $(RELEASE_1_0_SUMS))); then \
	    echo "check-rebuilt-1.0-bad: the grade's results pass as 1.0's"; exit 1; \
	else echo "check-rebuilt-1.0-bad: the grade's results differ from 1.0's as they should"; fi

# Setup slack by path class at SS, of the shrunk revision's layout under the grade's
# constraints and under its own, and of the grade's layout (flow/path_classes.tcl)
CLASSES_DIR = $(BUILD)/classes
.PHONY: path-classes grade-path-classes

path-classes: $(SHRINK_DEF)
	mkdir -p $(CLASSES_DIR)
	$(ORFS_SHRINK) run RUN_SCRIPT=flow/path_classes.tcl RUN_LOG_NAME_STEM=8_classes_1000 CORNERS=slow \
	    CLASSES_SDC=constraints_1000/rosebud_func.sdc CLASSES_OUT=$(abspath $(CLASSES_DIR))/shrink_at_1000.tsv
	$(ORFS_SHRINK) run RUN_SCRIPT=flow/path_classes.tcl RUN_LOG_NAME_STEM=8_classes_1067 CORNERS=slow \
	    CLASSES_SDC=constraints/rosebud_func.sdc CLASSES_OUT=$(abspath $(CLASSES_DIR))/shrink_at_1067.tsv
	column -t -s '	' $(CLASSES_DIR)/shrink_at_1000.tsv

grade-path-classes:
	mkdir -p $(CLASSES_DIR)
	$(GRADE_MAKE) run-path-classes CLASSES_OUT=$(abspath $(CLASSES_DIR))/grade.tsv
	column -t -s '	' $(CLASSES_DIR)/grade.tsv

.PHONY: run-path-classes
run-path-classes: $(FINAL_DEF)
	$(ORFS) run RUN_SCRIPT=flow/path_classes.tcl RUN_LOG_NAME_STEM=8_classes CORNERS=slow \
	    CLASSES_SDC=$(FUNC_SDC) CLASSES_OUT=$(CLASSES_OUT)


# the grade's placement for its run record, at the shrunk revision's scale, routing left out
.PHONY: picture-1000
picture-1000: grade-final
	mkdir -p $(BUILD)/picture
	PICTURE_DEF=$(GRADE_FLOW_DIR)/final/rosebud.def PICTURE_FLOORPLAN=1 PICTURE_PNG=$(BUILD)/picture/layout_1000.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -exit flow/picture.tcl > $(BUILD)/picture/picture_1000.log 2>&1
	convert $(BUILD)/picture/layout_1000.png -resize 589x -colors 128 doc/images/layout_1000.png
