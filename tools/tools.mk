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
