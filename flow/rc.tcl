# Wire parasitics: the platform's values, and M8 and M9 of the supply mesh

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire (51 ohm/um) is an average of all layers. The tree is routed on
# M4 and up and its trunks on M5, so the estimates take M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which the drop analysis of the mesh needs.
# These are the values of the platform's extraction rules (rcx_patterns.rules).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
