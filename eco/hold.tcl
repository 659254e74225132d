# Hold ECO on the routed and filled layout, run after the fill cells (POST_FILLCELL_TCL): a
# buffer ahead of each register input that misses hold, or meets it by less than
# ECO_HOLD_MARGIN (ps), on extracted wires at any corner, then an incremental route

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set margin $::env(ECO_HOLD_MARGIN)
set reserve $::env(ECO_SETUP_RESERVE)

# extracted wires at every corner
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco_before.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco_before.spef
}
report_worst_slack -min

# register inputs under the margin, each with setup slack to spare for the buffer
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set hold [expr {[$path slack] * 1e12}]
    if {$hold >= $margin} { continue }
    set pin [$path endpoint]
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        utl::error FLW 1050 "Output $name misses hold by [format %.1f $hold] ps, which a buffer ahead of a register can't mend."
    }
    set setup [expr {[[lindex [find_timing_paths -path_delay max -to $pin] 0] slack] * 1e12}]
    if {$setup < $reserve} {
        utl::error FLW 1051 "$name misses hold by [format %.1f $hold] ps but has only [format %.1f $setup] ps of setup slack."
    }
    utl::info FLW 1052 "$name: hold [format %.1f $hold] ps, setup [format %.1f $setup] ps."
    lappend ends $pin
}

set summary [open $reports/5_3_eco.txt w]
puts $summary "ends [llength $ends]"
if {[llength $ends]} {
    remove_fillers
    source $::env(FASTROUTE_TCL)
    source flow/pre_global_route.tcl
    global_route -start_incremental

    # one buffer beside each register, the other cells held where they stand
    set count 0
    foreach pin $ends {
        set inst [sta::sta_to_db_inst [$pin instance]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name hold_eco_$count -net_name hold_eco_$count
        incr count
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold_eco_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # the nets whose pins changed route again
    foreach inst [$block getInsts] {
        if {![string match hold_eco_* [$inst getName]]} { continue }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} { continue }
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
    detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    # timing on the new wires
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_3_eco_after.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco_after.spef
    }
    foreach pin $ends {
        set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
        puts $summary [format "%s hold %.1f ps" [get_full_name $pin] [expr {[$path slack] * 1e12}]]
    }
}
puts $summary [format "setup %.1f" [sta::worst_slack -max]]
puts $summary [format "hold %.1f" [sta::worst_slack -min]]
close $summary
report_worst_slack -max
report_worst_slack -min

if {[sta::worst_slack -min] < 0} {
    utl::error FLW 1053 "Hold still fails after the ECO, see $reports/5_3_eco.txt."
}
if {[llength $ends]} {
    orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
    utl::info FLW 1054 "[llength $ends] register inputs buffered for hold."
}
