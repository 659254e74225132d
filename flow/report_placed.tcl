# Timing, area and congestion of the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_worst_slack -max > $reports/3_report_wns.txt
report_tns > $reports/3_report_tns.txt
report_worst_slack -min >> $reports/3_report_wns.txt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/3_report_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_report_hold.txt
report_failing_paths -format tsv -max_count 400 -file $reports/3_report_failing.tsv
report_design_area > $reports/3_report_area.txt
write_def $::env(RESULTS_DIR)/3_6_place_repair_timing.def
