# After global routing: timing at each corner for the gate of make grt, which reads the overflow
# that the last route left from the stage's log

set reports $::env(REPORTS_DIR)

set gate [open $reports/5_1_gate.txt w]
puts $gate [format "setup %.1f" [sta::worst_slack -max]]
puts $gate [format "hold %.1f" [sta::worst_slack -min]]
puts $gate [format "setup_tns %.1f" [sta::total_negative_slack -max]]
close $gate

set report $reports/5_1_timing.txt
report_wns > $report
report_tns >> $report
report_wns -min >> $report
foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end >> $report
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end >> $report
}
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
    > $reports/5_1_setup.txt
report_failing_paths -format tsv -max_count 400 -file $reports/5_1_failing.tsv
