# Worst setup slack by path class at one corner, on a final layout with its extracted wires

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
source $::env(CLASSES_SDC)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# classes of the block's long paths, each as report_checks arguments
set queues [get_cells -quiet {g_port*.u_queue.*}]
set classes [list \
    "wakeup-select" [list -to $queues] \
    "grant back to the wakeup tags" [list -from $queues -to [get_cells -quiet {u_wakeup.* u_ready_table.*}]] \
    "flush to the port muxes' marks" [list -from [get_cells -quiet u_flush_epoch.*] -to [get_cells -quiet g_port*.u_mux.*]] \
    "shadow to disp_ready" [list -from [get_cells -quiet g_port*.u_shadow.*] -to [get_cells -quiet u_dispatch.disp_ready*]] \
    "other paths into the port muxes" [list -to [get_cells -quiet g_port*.u_mux.*]] \
    "checker verdicts and load write-back in" [list -from [get_ports {chk_* ldwb_*}]] \
    "dispatch and flush in" [list -from [get_ports {disp_* flush_*}]] \
    "issue and disp_ready out" [list -to [get_ports {iss_* disp_ready*}]] \
    "payload macro read" [list -from [get_cells -quiet g_port*.u_mux.u_payload.u_ram_*]] \
    "crossings from reg_clk" [list -from [get_clocks reg_clk] -to [get_clocks clk]] \
    "crossings from clk" [list -from [get_clocks clk] -to [get_clocks reg_clk]] \
    "all paths" {} \
]

set table [open $::env(CLASSES_OUT) w]
puts $table "class\tworst_ps\tfailing_ends\tstart\tend"
foreach {name arguments} $classes {
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0 {*}$arguments]
    set worst [lindex [find_timing_paths -path_delay max -sort_by_slack {*}$arguments] 0]
    if {$worst eq ""} {
        utl::error FLW 1040 "Class $name matches no path."
    }
    puts $table [format "%s\t%.1f\t%d\t%s\t%s" $name [expr {[$worst slack] * 1e12}] [llength $paths] \
        [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]]]
}
close $table
