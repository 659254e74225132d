# Monitor keep-out, and the east strip that the shrink removes

source flow/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# monitor keep-out: no cells, and no wires on M1 to M4
set monitor_left [expr {$core_left + $monitor_x * $core_width}]
set monitor_bottom [expr {$core_bottom + $monitor_y * $core_height}]
set monitor [list $monitor_left $monitor_bottom [expr {$monitor_left + $monitor_size}] [expr {$monitor_bottom + $monitor_size}]]
create_blockage -region $monitor
foreach layer {M1 M2 M3 M4} {
    set box [lmap value $monitor { expr {round($value * $dbu)} }]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
}

# Nets that would cross the keep-out on M1 to M4 go round it, and with cells packed against
# its edges the global router ran out of tracks beside it. A ring at half the density leaves
# room for the detours. Like the east strip, it binds global placement only.
set ring 3.0
set ring_left [expr {$monitor_left - $ring}]
set ring_bottom [expr {$monitor_bottom - $ring}]
set ring_right [expr {$monitor_left + $monitor_size + $ring}]
set ring_top [expr {$monitor_bottom + $monitor_size + $ring}]
create_blockage -region [list $ring_left $ring_bottom $monitor_left $ring_top] -max_density 50
create_blockage -region [list [lindex $monitor 2] $ring_bottom $ring_right $ring_top] -max_density 50
create_blockage -region [list $monitor_left $ring_bottom [lindex $monitor 2] $monitor_bottom] -max_density 50
create_blockage -region [list $monitor_left [lindex $monitor 3] [lindex $monitor 2] $ring_top] -max_density 50

# The east strip holds the east pins' registers at about half the average density, so that the
# shrink moves few cells.
set strip_left [expr {$core_right - $east_strip * $core_width}]
create_blockage -region [list $strip_left $core_bottom $core_right $core_top] -max_density $east_strip_density

# no macro in the strip
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] > $strip_left * $dbu} {
        utl::error FLW 930 "Macro [$inst getName] reaches into the east strip."
    }
}
