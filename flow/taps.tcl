# Taps and end caps, rows cut close around the macros

source flow/geometry.tcl

# Taps 25 um apart keep every cell within 30 um of one along its row.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $macro_row_halo \
    -halo_width_y $macro_row_halo
