# Wire parasitics: the platform's values, and M8 and M9 of the supply mesh

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which the drop analysis of the mesh needs.
# These are the values of the platform's extraction rules (rcx_patterns.rules).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
