# Timing at each corner, skew, limits and area of a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# parasitics: estimated before routing, extracted after it
if {$::env(REPORT_PARASITICS) eq "extracted"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$stage.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/${stage}_timing.txt
report_wns > $report
report_tns >> $report
report_wns -min >> $report
report_tns -min >> $report
foreach corner $::env(CORNERS) {
    puts "Corner $corner"
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end >> $report
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end >> $report
    report_clock_skew -setup -corner $corner >> $report
    report_clock_skew -hold -corner $corner >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
    > $::env(REPORTS_DIR)/${stage}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/${stage}_hold.txt
report_failing_paths -format tsv -max_count 400 -file $::env(REPORTS_DIR)/${stage}_failing.tsv
report_design_area >> $report
report_cell_usage -verbose > $::env(REPORTS_DIR)/${stage}_cells.txt
