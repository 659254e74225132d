# Rosebud-RS, 1,000 MHz grade: scan shift mode (ps, fF)
# Shift runs both clocks at 100 MHz in either grade, so these are the 937.5 MHz grade's.

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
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
# scan_en is 1 while the chains shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# port budgets, 40% of the shift period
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

# core ports
port_budget clk 4000 {disp_valid* disp_uop* flush_* chk_* ldwb_* fill_*} {disp_ready* iss_*}

# register port
port_budget reg_clk 4000 {reg_req reg_we reg_addr* reg_wdata*} {reg_ack reg_rdata*}

# scan chains 0 to 2 on clk, chain 3 on reg_clk
port_budget clk 4000 {scan_en scan_in[0] scan_in[1] scan_in[2]} {scan_out[0] scan_out[1] scan_out[2]}
port_budget reg_clk 4000 {scan_in[3]} {scan_out[3]}

# crossings
# reg_clk stays asynchronous to clk while shifting. Each crossing is held to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# asynchronous crossing, no hold relation
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# asynchronous crossing, bounded by one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# asynchronous crossing, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# asynchronous resets
# rst_n only reaches its two-stage synchronizer, bounded by one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# asynchronous input, no hold relation
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n only reaches its two-stage synchronizer, bounded by one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
# asynchronous input, no hold relation
set_false_path -hold -from [get_ports reg_rst_n]
