# 1,000 MHz grade, macro placement: the replay-queue row on the south edge and a payload pair
# under each queue, in four port columns under the dispatch lanes and issue ports

source flow/rosebud_1000/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

set replay_pattern {^g_replay_thread\[(\d+)\]\.g_replay_port\[(\d+)\]\.u_replay\.u_ram\.u_ram_(lo|hi)$}
set payload_pattern {^g_port\[(\d+)\]\.u_mux\.u_payload\.u_ram_(lo|hi)$}

proc macro_slots {master pattern} {
    set slots {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} { continue }
        set name [string map {\\ {}} [$inst getName]]
        set fields [lrange [regexp -inline $pattern $name] 1 end]
        if {![llength $fields]} {
            utl::error FLW 1023 "Macro $name does not match $pattern."
        }
        set fields [string map {lo 0 hi 1} $fields]
        if {[dict exists $slots $fields]} {
            utl::error FLW 1020 "[$inst getName] and [dict get $slots $fields] take the same place."
        }
        dict set slots $fields [$inst getName]
    }
    return $slots
}

# As in the 937.5 MHz grade: the lo half is mirrored so that its pins face the channel, the hi
# half keeps its pins on the west edge, and thread 0 takes the western pair of each column.
set replay [macro_slots fakeregfile_64x64 $replay_pattern]
if {[dict size $replay] != 16} {
    utl::error FLW 1021 "Found [dict size $replay] replay-queue macros, not 16."
}
dict for {slot name} $replay {
    lassign $slot thread port bank
    set offset [expr {$thread * (2 * $replay_width + $replay_channel) + $bank * ($replay_width + $replay_channel)}]
    set x [expr {$core_left + $port * $column_width + $offset}]
    set orientation [expr {$bank == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $core_bottom] -orientation $orientation -exact
}

set payload [macro_slots fakeregfile_32x46 $payload_pattern]
if {[dict size $payload] != 8} {
    utl::error FLW 1022 "Found [dict size $payload] payload macros, not 8."
}
dict for {slot name} $payload {
    lassign $slot port bank
    set middle [expr {$core_left + ($port + 0.5) * $column_width}]
    if {$bank == 0} {
        set x [expr {$middle - $payload_channel / 2 - $payload_width}]
    } else {
        set x [expr {$middle + $payload_channel / 2}]
    }
    set orientation [expr {$bank == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x [expr {$core_bottom + $payload_y}]] \
        -orientation $orientation -exact
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
