# Pin placement by edge, each lane's pins over its port column

source flow/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set column_width [expr {4 * $replay_width + 2 * $replay_channel}]

proc bus {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Spread the pins evenly from one position to another along an edge, west to east or south to north.
proc spread {pins edge from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
    set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
    set count [llength $pins]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set position $from
    foreach pin $pins {
        if {[llength [get_ports -quiet $pin]] != 1} {
            utl::error FLW 910 "Port $pin is not in the design."
        }
        switch $edge {
            north { place_pin -pin_name $pin -layer M5 -location [list $position $die_height] -force_to_die_boundary }
            south { place_pin -pin_name $pin -layer M5 -location [list $position 0] -force_to_die_boundary }
            east { place_pin -pin_name $pin -layer M4 -location [list $die_width $position] -force_to_die_boundary }
            west { place_pin -pin_name $pin -layer M4 -location [list 0 $position] -force_to_die_boundary }
        }
        set position [expr {$position + $step}]
    }
}

# north: dispatch lanes, and the flush between lanes 1 and 2
set flush_slot 2.5
for {set lane 0} {$lane < 4} {incr lane} {
    set from [expr {$core_left + $lane * $column_width + 1.0}]
    set to [expr {$core_left + ($lane + 1) * $column_width - 1.0}]
    if {$lane == 1} { set to [expr {$to + 1.0 - $flush_slot}] }
    if {$lane == 2} { set from [expr {$from - 1.0 + $flush_slot}] }
    set pins [concat "disp_valid\[$lane\]" [bus disp_uop [expr {104 * $lane}] [expr {104 * $lane + 103}]] "disp_ready\[$lane\]"]
    spread $pins north $from $to
}
set middle [expr {$core_left + 2 * $column_width}]
spread [concat flush_valid flush_thread [bus flush_rob 0 7]] north [expr {$middle - 2.0}] [expr {$middle + 2.0}]

# south: issue ports
for {set lane 0} {$lane < 4} {incr lane} {
    set from [expr {$core_left + $lane * $column_width + 1.0}]
    set to [expr {$core_left + ($lane + 1) * $column_width - 1.0}]
    set pins [concat "iss_valid\[$lane\]" [bus iss_uop [expr {92 * $lane}] [expr {92 * $lane + 91}]] "iss_replay\[$lane\]"]
    spread $pins south $from $to
}

# east: verdicts beside the checkers, writeback tags beside the queues
proc height {share} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    expr {([$core yMin] + $share * [$core dy]) / double([$block getDbUnitsPerMicron])}
}
set verdicts [concat chk_ld_early chk_ld_late chk_ld_l2miss [bus chk_ld_fill 0 4] chk_sta_early chk_sta_late]
spread $verdicts east [height 0.30] [height 0.36]
spread [concat [bus ldwb_valid 0 1] [bus ldwb_tag 0 15]] east [height 0.56] [height 0.66]

# west: clock root in the middle of the edge, register port below it, scan chains beside their bands
spread {clk} west [expr {$die_height / 2}] [expr {$die_height / 2}]
spread {rst_n} west [height 0.48] [height 0.48]
spread {scan_en} west [height 0.53] [height 0.53]
spread [concat reg_clk reg_rst_n reg_req reg_we [bus reg_addr 0 7] [bus reg_wdata 0 31] reg_ack [bus reg_rdata 0 31]] west [height 0.18] [height 0.40]
spread [concat fill_valid [bus fill_tag 0 4]] west [height 0.43] [height 0.46]
spread {scan_in[0] scan_out[0]} west [height 0.12] [height 0.13]
spread {scan_in[1] scan_out[1]} west [height 0.55] [height 0.56]
spread {scan_in[2] scan_out[2]} west [height 0.85] [height 0.86]
spread {scan_in[3] scan_out[3]} west [height 0.41] [height 0.42]

# every port placed
foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} { continue }
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 911 "Port [$port getName] has no place."
    }
}
