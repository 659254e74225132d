# Hand-off views of the final layout: Liberty at one corner a session, and with the slow one
# the abstract LEF, SPEF, SDC and netlist. The shift mode's SDC is written in a session of its own.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set views $::env(VIEWS_DIR)
set corner $::env(CORNERS)
set mode func
if {[info exists ::env(VIEWS_MODE)]} {
    set mode $::env(VIEWS_MODE)
}

# The mode's constraints as built. The functional ones leave out the driving cell of the inputs,
# which the timing model would otherwise count into every arc from the clock port.
set ::clock_tree_built 1
set ::rosebud_timing_model 1
set constraints constraints
if {[info exists ::env(VIEWS_CONSTRAINTS)]} {
    set constraints $::env(VIEWS_CONSTRAINTS)
}
source $constraints/rosebud_$mode.sdc
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

if {$mode eq "shift"} {
    write_sdc -no_timestamp $views/rosebud_shift.sdc
} else {
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -scene $corner $views/rosebud_$corner.lib
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $views/rosebud.lef
        file copy -force $::env(RESULTS_DIR)/6_final.spef $views/rosebud.spef
        file copy -force $::env(RESULTS_DIR)/6_final.v $views/rosebud.v
        write_sdc -no_timestamp $views/rosebud_func.sdc
    }
}
