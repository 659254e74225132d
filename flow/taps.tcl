# Taps and end caps, rows cut close around the macros

source flow/geometry.tcl

# Taps 25 um apart keep every cell within 30 um of one along its row.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $macro_row_halo \
    -halo_width_y $macro_row_halo

# The monitor keep-out is a hard blockage, and the detailed placer rejects a fixed tap inside
# it. Taps stand 25 um apart and the keep-out is 10 um wide, so a cell beside it is still
# within 30 um of a tap after those taps are removed.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        continue
    }
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
utl::info FLW 961 "$removed taps under the monitor keep-out removed."
