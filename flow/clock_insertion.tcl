# Arrival of clk at the port registers of a layout, at one corner

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

# With several corners loaded the timer mixes their clock latencies, so each corner gets a session.
if {[llength $::env(CORNERS)] != 1} {
    error "clock_insertion: one corner a session, not '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set odb $::env(INSERTION_ODB)
set parasitics $::env(INSERTION_PARASITICS)
read_db $odb

# the mode's constraints behind a built tree
set ::clock_tree_built 1
source $::env(INSERTION_SDC)
source $::env(LAYER_PARASITICS_FILE)

# A database before routing has no SPEF and takes estimates from its placement instead.
if {$parasitics eq "extracted"} {
    set spef $::env(INSERTION_SPEF)
    if {[file mtime $spef] < [file mtime $odb]} {
        error "clock_insertion: $spef is older than $odb"
    }
    read_spef $spef
    set source [file tail $spef]
} elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
    set source "placement estimate"
} else {
    error "clock_insertion: INSERTION_PARASITICS is extracted or placement, not '$parasitics'"
}
set_propagated_clock [all_clocks]
report_parasitic_annotation

# port registers
# The clk groups of the functional constraints, without the clock, reset and scan ports.
set inputs {disp_valid* disp_uop* flush_* chk_* ldwb_* fill_*}
set outputs {disp_ready* iss_*}

set clock_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    # The SRAMs' Liberty marks them as memories, which the timer need not count as macros.
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
        continue
    }
    dict set clock_pins [get_full_name $cell] $pin
}

set port_cells [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]]
set registers [lsort -unique [lmap cell $port_cells {
    set name [get_full_name $cell]
    if {![dict exists $clock_pins $name]} continue
    set name
}]]
if {![llength $registers]} {
    error "clock_insertion: no rising-edge clk register on a port path"
}

# arrival midway between early and late, from the rising edge of clk
set clock [lindex [get_clocks clk] 0]
set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
set arrivals {}
foreach name $registers {
    set pin [dict get $clock_pins $name]
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(clk \^\) r +([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_insertion: no rising clk arrival at [get_full_name $pin]:\n$text"
    }
    dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0 - $edge}]
}

set times [dict values $arrivals]
set count [llength $times]
set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
set farthest ""
set distance -1
dict for {pin time} $arrivals {
    if {abs($time - $mean) > $distance} {
        set distance [expr {abs($time - $mean)}]
        set farthest $pin
    }
}

# table and the arrival of each register
set table $::env(INSERTION_TABLE)
set out [open $table.registers w]
dict for {pin time} $arrivals {
    puts $out [format "%-60s %8.2f" $pin $time]
}
close $out

set lines {}
lappend lines "# clk arrival at the port registers (ps), [file tail $odb], $source"
lappend lines "# mean_clock_arrival clk of the constraints, over all its registers: [format %.2f [mean_clock_arrival clk]]"
lappend lines [format "%-8s %9s %8s %8s %8s %8s  %s" corner registers mean min max distance farthest]
lappend lines [format "%-8s %9d %8.2f %8.2f %8.2f %8.2f  %s" $::env(CORNERS) $count $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $distance $farthest]
set out [open $table w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
