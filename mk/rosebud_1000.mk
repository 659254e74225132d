# 1,000 MHz grade: the rules of mk/flow.mk, from synthesis to the views, run in a folder of their
# own with the grade's constraints (constraints_1000/), settings and floorplan scripts
# (flow/rosebud_1000/). make grade-final builds its layout, make grade-views its views.

GRADE_FLOW_DIR = $(BUILD)/flow/rosebud_1000
GRADE_FILES = flow/config.mk $(sort $(wildcard flow/rosebud_1000/*)) doc/pins/rosebud_shrink_pins.tsv
GRADE_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(GRADE_FLOW_DIR) FLOW_CONFIG=flow/rosebud_1000/config.mk \
	FLOW_CONFIG_FILES="$(GRADE_FILES)" FLOW_SDC=constraints_1000/rosebud_flow.sdc \
	FUNC_SDC=constraints_1000/rosebud_func.sdc \
	MODE_SDC="constraints_1000/rosebud_func.sdc constraints_1000/rosebud_shift.sdc" VIEWS_CONSTRAINTS=constraints_1000

GRADE_STEPS = synth floorplan place cts grt route final views ci-flow
.PHONY: $(addprefix grade-,$(GRADE_STEPS))

$(addprefix grade-,$(GRADE_STEPS)): grade-%:
	$(GRADE_MAKE) $*
