# Scan stitching by location after global placement: chains 0 to 2 on clk, chain 3 on reg_clk

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Follow a net back through buffers and inverters (and clock gates, with through_gates) to the
# driving port or cell pin. Returns {kind name inverted}, kind being port or pin.
proc source_of {net {through_gates 0}} {
    set inverted 0
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} { return {} }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [list port [$port getName] $inverted] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INV} $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } elseif {$through_gates && [regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list pin [$inst getName] $inverted]
        }
    }
    return {}
}

# flops and their clocks
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} { continue }
    lassign [source_of [[$inst findITerm CLK] getNet] 1] kind clock inverted
    if {$kind ne "port" || $clock ni {clk reg_clk} || $inverted} {
        utl::error FLW 940 "Flop [$inst getName] is not on a rising clk or reg_clk."
    }
    dict set domain [$inst getName] $clock
    lappend flops $inst
}

# A synchronizer's first stage takes its D from an asynchronous port or from the other clock.
# No chain may end on one, or scan_out would become a second reader of that stage.
set first_stages {}
foreach inst $flops {
    lassign [source_of [[$inst findITerm D] getNet]] kind name
    set name_domain [expr {[dict exists $domain $name] ? [dict get $domain $name] : ""}]
    if {($kind eq "port" && $name in {rst_n reg_rst_n}) ||
        ($kind eq "pin" && $name_domain ne "" && $name_domain ne [dict get $domain [$inst getName]])} {
        lappend first_stages [$inst getName]
    }
}

# Order a group of flops as a snake of horizontal stripes about ten microns high. An even number
# of stripes starts and ends the chain on the west side, where its scan ports are.
proc snake {group} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set ys [lmap inst $group { lindex [$inst getLocation] 1 }]
    set low [tcl::mathfunc::min {*}$ys]
    set high [expr {[tcl::mathfunc::max {*}$ys] + 1}]
    set stripes [expr {2 * max(1, round(($high - $low) / (20.0 * $dbu)))}]
    set ordered {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set members {}
        foreach inst $group {
            set y [lindex [$inst getLocation] 1]
            if {int(($y - $low) * $stripes / ($high - $low)) == $stripe} {
                lappend members [list [lindex [$inst getLocation] 0] $inst]
            }
        }
        set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
        foreach member [lsort -integer -index 0 $direction $members] {
            lappend ordered [lindex $member 1]
        }
    }
    return $ordered
}

# chains 0 to 2: clk flops in three bands of equal count, south to north
set clk_flops {}
set reg_flops {}
foreach inst $flops {
    if {[dict get $domain [$inst getName]] eq "clk"} {
        lappend clk_flops [list [lindex [$inst getLocation] 1] $inst]
    } else {
        lappend reg_flops $inst
    }
}
set clk_flops [lmap entry [lsort -integer -index 0 $clk_flops] { lindex $entry 1 }]
set count [llength $clk_flops]
set chains {}
for {set chain 0} {$chain < 3} {incr chain} {
    set band [lrange $clk_flops [expr {$chain * $count / 3}] [expr {($chain + 1) * $count / 3 - 1}]]
    lappend chains [snake $band]
}
lappend chains [snake $reg_flops]

# A buffer beside a port of the scan chains, placed at the core edge next to the pin
proc port_buffer {port name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    set pin [[$block findBTerm $port] getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $buffer setLocation [[$block getCoreArea] xMin] $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The net after the scan_in port and its buffer. The RTL leaves scan_in unread, so the port
# gets its buffer here.
proc scan_in_net {chain} {
    set block [ord::get_db_block]
    set port "scan_in\[$chain\]"
    set net [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    if {[llength $loads]} {
        utl::error FLW 946 "$port already drives logic."
    }
    set buffer [port_buffer $port scan_in_buffer_$chain]
    set follow [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $follow
    return $follow
}

# The scan_out port, so far tied low by the RTL, is driven by the chain's last flop through a buffer.
proc drive_scan_out {chain net} {
    set block [ord::get_db_block]
    set port "scan_out\[$chain\]"
    set port_net [[$block findBTerm $port] getNet]
    set driver [driver_of $port_net]
    if {$driver eq ""} {
        utl::error FLW 943 "$port has no driver."
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^BUF} $master]} {
        set input [[$driver getInst] findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net

        # drop the tie cell once nothing else reads it
        if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
            odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
        }
    } elseif {[regexp {^TIE} $master]} {
        odb::dbInst_destroy [$driver getInst]
        set buffer [port_buffer $port scan_out_buffer_$chain]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    } else {
        utl::error FLW 947 "$port is driven by a $master, not by the tie of the RTL."
    }
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
set order [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain clock flops first last"
for {set chain 0} {$chain < 4} {incr chain} {
    set members [lindex $chains $chain]
    if {![llength $members]} {
        utl::error FLW 941 "Chain $chain has no flops."
    }

    # end on a flop that is no synchronizer first stage
    set last [expr {[llength $members] - 1}]
    while {$last >= 0 && [[lindex $members $last] getName] in $first_stages} { incr last -1 }
    if {$last < 0} {
        utl::error FLW 942 "Chain $chain holds only synchronizer first stages."
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    # scan_in, then each flop's QN into the next SI, and the last one to scan_out
    set previous [scan_in_net $chain]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    drive_scan_out $chain $previous

    set clock [dict get $domain [[lindex $members 0] getName]]
    puts $report "$chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    set position 0
    foreach inst $members {
        puts $order "$chain\t$position\t[$inst getName]"
        incr position
    }
}
close $report
close $order

foreach inst $flops {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        utl::error FLW 944 "Flop [$inst getName] is in no chain."
    }
}
global_connect
utl::info FLW 945 "Stitched [llength $flops] flops into 4 chains."
