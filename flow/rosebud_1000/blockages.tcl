# 1,000 MHz grade: the monitor keep-out at the shrunk revision's coordinates

source flow/rosebud_1000/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# no cells, and no wires on M1 to M4
create_blockage -region $monitor_box
foreach layer {M1 M2 M3 M4} {
    set box [lmap value $monitor_box { expr {round($value * $dbu)} }]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
}

# A ring at half the density leaves room for the nets that go round the keep-out on M1 to M4,
# as in the 937.5 MHz grade. It binds global placement only (flow/pre_detail_place.tcl).
lassign $monitor_box left bottom right top
set ring 3.0
create_blockage -region [list [expr {$left - $ring}] [expr {$bottom - $ring}] $left [expr {$top + $ring}]] -max_density 50
create_blockage -region [list $right [expr {$bottom - $ring}] [expr {$right + $ring}] [expr {$top + $ring}]] -max_density 50
create_blockage -region [list $left [expr {$bottom - $ring}] $right $bottom] -max_density 50
create_blockage -region [list $left $top $right [expr {$top + $ring}]] -max_density 50

# no macro under the keep-out
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[$box xMax] > $left * $dbu && [$box xMin] < $right * $dbu && [$box yMax] > $bottom * $dbu && [$box yMin] < $top * $dbu} {
        utl::error FLW 1030 "Macro [$inst getName] lies under the monitor keep-out."
    }
}
