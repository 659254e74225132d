# Shrunk revision: detailed route of the nets that the shrink touched, fill and checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_shrink_grt.odb 6_0_shrink_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

detailed_route -output_drc $reports/6_0_route_drc.rpt -verbose 1

# the blockages of the east margin, which the shrink put in for routing alone
set core [$block getCoreArea]
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == [$core xMax] && [$box xMax] == [$die xMax]} {
        odb::dbObstruction_destroy $obstruction
    }
}

# fill and supply connections
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

set antennas [check_antennas -report_file $reports/6_0_antennas.log]
utl::info FLW 991 "$antennas nets break the antenna rules."

set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fill }
}
utl::info FLW 992 "$fill fill cells placed."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
