# After global routing: overflow left by the last incremental route, and timing at each corner

set reports $::env(REPORTS_DIR)

# Each congested gcell edge in the report carries its excess tracks as "congestion:N". The
# router writes the report only when edges are left over capacity, and make deletes the old
# reports before the stage, so a missing report means no overflow.
set overflow 0
set edges 0
set congestion $reports/congestion_post_recover_power.rpt
if {[file exists $congestion]} {
    set stream [open $congestion]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {congestion:(\d+)} $line -> tracks]} {
            incr overflow $tracks
            incr edges
        }
    }
    close $stream
}

set gate [open $reports/5_1_gate.txt w]
puts $gate "overflow $overflow"
puts $gate "overflow_edges $edges"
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
