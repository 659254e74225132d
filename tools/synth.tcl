# Synthesis of the block with gatesyn, run by tools/tools.mk

set out $::env(SYNTH_DIR)
file mkdir $out/reports

# libraries: a cell library first for the time unit, the SRAM macros last
foreach lib $::env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(SYNTH_THREADS)

# Flops must keep a scan twin for the swap after the floorplan (DFFHQN to SDFH), so the
# other sequential cells are barred. Scan flops and clock gates come only from the RTL.
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as the RTL names them, in their own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units stay apart for the counts, and are optimised across their borders
set_keep_hierarchy -all -across

# design
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $::env(DESIGN_NAME) {*}$parameters {*}$::env(SYNTH_RTL)
link_design

# Instantiated clock gates stay, also those whose enable is tied on.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells_by_unit.txt
report_cell_usage -flat > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_design_area > $out/reports/area.txt
write_register_record -flat $out/reports/registers.tsv
write_netlist -flat -paths $out/$::env(DESIGN_NAME).v
