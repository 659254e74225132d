# After the clock tree: SRAM clocks on the register tree, port budgets against the tree, repair

set block [ord::get_db_block]

# The clock port that a net's tree starts from, through buffers and inverters; empty behind a
# clock gate or any other cell.
proc clock_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
}

# leaf nets of the ungated clk tree, with the place of their driver
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { incr flops }
    }
    if {!$flops || [clock_source $net] ne "clk"} { continue }
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net $x $y]
}
if {![llength $leaves]} {
    utl::error FLW 953 "No leaf net of the clk tree found for the SRAM clocks."
}

# Each SRAM gets a buffer of its own beside the leaf driver nearest its clock pins, fed from
# the same net as that driver. The two clock pins load 50 fF, so hung on the leaf itself they
# would slow every register of that leaf, and the SRAM would still be clocked late.
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set pins {}
    foreach iterm $::sram_clock_pins {
        if {[$iterm getInst] eq $inst} { lappend pins $iterm }
    }
    set box [[lindex $pins 0] getBBox]
    set pin_x [$box xMin]
    set pin_y [$box yMin]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set driver [[$best getFirstOutput] getInst]
    set feed [[$driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$driver getMaster] sram_clock_buffer_$count]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    utl::info FLW 954 "[$inst getName] clocked by [$buffer getName] ([[$driver getMaster] getName]) beside\
        [$driver getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away."
    incr count
}
global_connect

# port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(ROSEBUD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# setup and hold repair at every corner
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
