# Rosebud-RS, 1,000 MHz grade: functional mode (ps, fF)
# The 937.5 MHz grade's functional constraints with the clk period of 1,000 ps. Each port budget
# keeps its share of the period of the clock that the delay refers to, and each bound that
# follows the clk period takes 1,000 ps.

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# mode
# Functional mode holds scan shift off. The flow leaves scan_en free so that shift paths get hold repair.
if {![info exists ::rosebud_scan_free] || !$::rosebud_scan_free} {
    # scan_en is 0 in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# The block's timing model is written without the driving cell, which would otherwise count
# into every arc from the clock port.
if {![info exists ::rosebud_timing_model] || !$::rosebud_timing_model} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# port budgets: 40% of the clk period for dispatch, issue and the clk scan ports, 45% for the
# flush, 55% for the verdicts, 50% for the load write-back and fill tags; the register port and
# scan chain 3, timed on reg_clk, take 40% of its 4,000 ps
proc port_budget {clock budget inputs outputs} {
    set reference [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $budget [get_ports $inputs]
        set_input_delay {*}$reference -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget [get_ports $outputs]
        set_output_delay {*}$reference -min 0 [get_ports $outputs]
    }
}

# dispatch and flush, north edge
port_budget clk 400 {disp_valid* disp_uop*} {disp_ready*}
port_budget clk 450 {flush_*} {}

# issue ports, south edge
port_budget clk 400 {} {iss_*}

# verdicts and load writeback tags, east edge
port_budget clk 550 {chk_*} {}
port_budget clk 500 {ldwb_*} {}

# fill tags, west edge
port_budget clk 500 {fill_*} {}

# register port, west edge
port_budget reg_clk 1600 {reg_req reg_we reg_addr* reg_wdata*} {reg_ack reg_rdata*}

# scan ports, west edge
port_budget clk 400 {scan_en scan_in[0] scan_in[1] scan_in[2]} {scan_out[0] scan_out[1] scan_out[2]}
port_budget reg_clk 1600 {scan_in[3]} {scan_out[3]}

# crossings
# reg_clk is asynchronous to clk. Each crossing is held to one period of the receiving clock,
# so that a word held for a handshake settles before its synchronized strobe.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# asynchronous crossing, no hold relation
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# asynchronous crossing, bounded by one reg_clk period
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# asynchronous crossing, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# asynchronous resets
# rst_n only reaches its two-stage synchronizer, bounded by one clk period
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# asynchronous input, no hold relation
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n only reaches its two-stage synchronizer, bounded by one reg_clk period
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
# asynchronous input, no hold relation
set_false_path -hold -from [get_ports reg_rst_n]
