# 1,000 MHz grade: the layout settings of flow/config.mk at the shrunk revision's outline, with
# the grade's constraints, pins, macros and keep-out

include flow/config.mk

export SDC_FILE = constraints_1000/rosebud_flow.sdc
export ROSEBUD_SDC = $(SDC_FILE)

# the shrunk revision's outline
export DIE_AREA = 0 0 248.400 180.000
export CORE_AREA = 2.160 2.160 246.240 177.840

export POST_FLOORPLAN_TCL = flow/rosebud_1000/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/rosebud_1000/macros.tcl
export POST_MACRO_PLACE_TCL = flow/rosebud_1000/blockages.tcl
export POST_CTS_TCL = flow/rosebud_1000/post_cts.tcl

# placement
export PLACE_DENSITY = 0.60
