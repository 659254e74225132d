# Rosebud-RS layout settings for the ORFS flow, run from the project root by mk/flow.mk

export DESIGN_NAME = rosebud
export DESIGN_NICKNAME = rosebud
export PLATFORM = asap7

# synthesized netlist and constraints
ROSEBUD_NETLIST ?= build/flow/synth/rosebud.v
export SYNTH_NETLIST_FILES = $(ROSEBUD_NETLIST)
export SDC_FILE = constraints/rosebud_flow.sdc
export ROSEBUD_SDC = $(SDC_FILE)

# libraries
# LVT comes first, so the taps and fill cells are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNER = WC
# Repair sees all three corners of sign-off. With only slow and fast, a scan path passed hold
# at both with 2.6 ps and missed it at typical.
export CORNERS = slow typical fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = flow/rc.tcl

# The platform sets its own list after this file is read, so ours is an override. Flops without a
# scan twin stay barred after synthesis, and the scan flops that the swap puts in may be resized.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

# floorplan
# Die and core are sized in flow/README.rst. Width to height is 1.5, long edges north and south.
export DIE_AREA = 0 0 270.000 180.000
export CORE_AREA = 2.160 2.160 267.840 177.840
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_FLOORPLAN_TCL = flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/blockages.tcl
export TAPCELL_TCL = flow/taps.tcl
export PDN_TCL = flow/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = flow/pre_detail_place.tcl

# clock tree
# Port budgets follow the tree, so the constraints are read again before timing repair.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/pre_cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/post_global_route.tcl
# The technology LEF has no antenna rules, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Extracted wires decide the last few picoseconds of hold on the register inputs from the
# dispatch ports, after global routing has left margin on them. A scripted ECO after the fill
# cells buffers each register input under the margin at any corner and routes the changed
# nets again.
export POST_FILLCELL_TCL = eco/hold.tcl
export ECO_HOLD_MARGIN = 4
export ECO_SETUP_RESERVE = 50
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_R

# finishing
# The SRAMs have no layout in the kit and stay black boxes in the GDS.
export GDS_ALLOW_EMPTY = fake.*
