# Drop-in checks of the 1,000 MHz grade against the shrunk revision, and the grade's floorplan check

DROPIN_LAYOUT ?= $(BUILD)/flow/rosebud_1000/final/rosebud.def
DROPIN_REFERENCE ?= $(SHRINK_DEF)
# A final DEF lists no obstructions, since ORFS's final report deletes them, so each side's are
# read from a placed DEF of the same layout. The shrunk revision has none of its own and keeps
# the first revision's keep-out.
DROPIN_LAYOUT_OBSTRUCTIONS ?= $(BUILD)/flow/rosebud_1000/place/rosebud_gp.def
DROPIN_REFERENCE_OBSTRUCTIONS ?= $(PLACED_DEF)
DROPIN_DIR = $(BUILD)/dropin
DROPIN_BAD_PIN = flush_valid
DROPIN_BAD_SUPPLY = VDD
# one placement row north (um)
DROPIN_KEEPOUT_MOVE = 0 0.27

GRADE_PLACED_DEF ?= $(BUILD)/flow/rosebud_1000/place/rosebud_gp.def
# The grade's outline is the shrunk revision's, 248.4 x 180 um.
GRADE_FLOORPLAN = --config flow/rosebud_1000/config.mk --geometry flow/rosebud_1000/geometry.tcl --keepout box \
	--aspect 1.38
# further than the check's tolerance of 1% of the core width (um)
GRADE_KEEPOUT_MOVE = 10 0

.PHONY: check-dropin check-dropin-bad grade-check-floorplan grade-check-floorplan-bad

# die, rows, pins, supply pins, keep-out and clock entries equal to the reference's
check-dropin: check-dropin-bad
	$(call need,$(DROPIN_LAYOUT) $(DROPIN_REFERENCE) $(DROPIN_LAYOUT_OBSTRUCTIONS) $(DROPIN_REFERENCE_OBSTRUCTIONS))
	python3 scripts/check_dropin.py --reference $(DROPIN_REFERENCE) --layout $(DROPIN_LAYOUT) \
	    $(call dropin_stand_ins,$(DROPIN_REFERENCE_OBSTRUCTIONS),$(DROPIN_LAYOUT_OBSTRUCTIONS))

dropin_stand_ins = $(if $(1),--reference-obstructions $(1)) $(if $(2),--layout-obstructions $(2))

# $(call dropin_bad,NAME,EDIT,FAIL_LINES,PATTERNS,LAYOUT_OBSTRUCTIONS): the reference with one edit
# must fail on exactly FAIL_LINES groups, each of PATTERNS among them. The copy is removed once it
# has failed as it should, because each is as large as the reference.
dropin_bad = @copy=$(DROPIN_DIR)/bad_$(1).def; log=$(DROPIN_DIR)/bad_$(1).log; \
	python3 tests/dropin/move_shapes.py --def $(DROPIN_REFERENCE) --out $$copy $(2) > $$log 2>&1 || \
	    { echo "check-dropin-bad: the $(1) edit found nothing to move, see $$log"; exit 1; }; \
	! cmp -s $(DROPIN_REFERENCE) $$copy || { echo "check-dropin-bad: the $(1) edit left the DEF as it was"; exit 1; }; \
	python3 scripts/check_dropin.py --reference $(DROPIN_REFERENCE) --layout $$copy \
	    $(call dropin_stand_ins,$(DROPIN_REFERENCE_OBSTRUCTIONS),$(5)) >> $$log 2>&1; status=$$?; \
	matched=1; for pattern in $(4); do grep -q "^FAIL $$pattern" $$log || matched=0; done; \
	if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL' $$log) -eq $(3) ] && [ $$matched -eq 1 ]; then \
	    echo "check-dropin-bad: $$(head -1 $$log | sed 's/^move_shapes: //; s/, written to .*//') is rejected as it should"; \
	    grep '^FAIL' $$log | cut -c 1-160; rm -f $$copy; \
	else echo "check-dropin-bad: the $(1) edit was not rejected on $(4) alone, see $$log"; exit 1; fi

# The keep-out case moves the keep-out in the reference's placed DEF as well, which stands in
# for the obstructions of the moved copy.
DROPIN_MOVED_OBSTRUCTIONS = $(if $(DROPIN_REFERENCE_OBSTRUCTIONS),$(DROPIN_DIR)/bad_keepout_obstructions.def)

check-dropin-bad:
	$(call need,$(DROPIN_REFERENCE) $(DROPIN_REFERENCE_OBSTRUCTIONS))
	@mkdir -p $(DROPIN_DIR)
	@python3 scripts/check_dropin.py --reference $(DROPIN_REFERENCE) --layout $(DROPIN_REFERENCE) \
	    $(call dropin_stand_ins,$(DROPIN_REFERENCE_OBSTRUCTIONS),$(DROPIN_REFERENCE_OBSTRUCTIONS)) \
	    > $(DROPIN_DIR)/reference.log 2>&1 || \
	    { echo "check-dropin-bad: the reference fails against itself, see $(DROPIN_DIR)/reference.log"; exit 1; }
	@echo "check-dropin-bad: the reference passes against itself ($$(grep -c '^PASS' $(DROPIN_DIR)/reference.log) groups)"
	$(call dropin_bad,pin,--pin $(DROPIN_BAD_PIN),1,"signal pins: 1 of .* $(DROPIN_BAD_PIN) point",$(DROPIN_REFERENCE_OBSTRUCTIONS))
	$(call dropin_bad,supply,--supply $(DROPIN_BAD_SUPPLY) --layer M9,1,"supply pins: .*$(DROPIN_BAD_SUPPLY) M9",$(DROPIN_REFERENCE_OBSTRUCTIONS))
	$(if $(DROPIN_MOVED_OBSTRUCTIONS),@python3 tests/dropin/move_shapes.py --def $(DROPIN_REFERENCE_OBSTRUCTIONS) \
	    --out $(DROPIN_MOVED_OBSTRUCTIONS) --keepout $(DROPIN_KEEPOUT_MOVE) > $(DROPIN_DIR)/bad_keepout_obstructions.log)
	$(call dropin_bad,keepout,--keepout $(DROPIN_KEEPOUT_MOVE),2,"placement blockages" "obstructions",$(DROPIN_MOVED_OBSTRUCTIONS))
	@rm -f $(DROPIN_MOVED_OBSTRUCTIONS)

# The grade's placed DEF against its own settings. Its keep-out is at an absolute box and it
# has no east strip; the flow's results come from make grade-ci-flow.
grade-check-floorplan: grade-check-floorplan-bad
	$(call need,$(GRADE_PLACED_DEF))
	python3 scripts/check_floorplan.py --def $(GRADE_PLACED_DEF) $(GRADE_FLOORPLAN)

grade-check-floorplan-bad:
	$(call need,$(GRADE_PLACED_DEF))
	@mkdir -p $(DROPIN_DIR)
	@copy=$(DROPIN_DIR)/grade_keepout_moved.def; log=$(DROPIN_DIR)/grade_keepout_moved.log; \
	python3 tests/dropin/move_shapes.py --def $(GRADE_PLACED_DEF) --out $$copy --keepout $(GRADE_KEEPOUT_MOVE) > $$log 2>&1 || \
	    { echo "grade-check-floorplan-bad: the keep-out edit found nothing to move, see $$log"; exit 1; }; \
	python3 scripts/check_floorplan.py --def $$copy $(GRADE_FLOORPLAN) >> $$log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  monitor keep-out blocked for placement' $$log \
	    && grep -q '^FAIL  monitor keep-out blocked for routing on M1' $$log && grep -q '^NOTE  no east strip' $$log; then \
	    echo "grade-check-floorplan-bad: the keep-out moved by $(GRADE_KEEPOUT_MOVE) um is rejected as it should"; rm -f $$copy; \
	else echo "grade-check-floorplan-bad: the moved keep-out was not rejected, see $$log"; exit 1; fi
