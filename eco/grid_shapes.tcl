# Supply shapes of a database, one a line; with GRID_REBUILD the grid of flow/pdn.tcl is first
# built anew on the shrunk outline

read_db $::env(GRID_ODB)
set block [ord::get_db_block]

if {[info exists ::env(GRID_REBUILD)] && $::env(GRID_REBUILD)} {
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value $::env(SHRINK_DIE_AREA) {expr {round($value * $dbu)}}] die_left die_bottom die_right die_top
    set core_right [expr {round([lindex $::env(SHRINK_CORE_AREA) 2] * $dbu)}]
    set core [$block getCoreArea]
    $block setDieArea [odb::new_Rect $die_left $die_bottom $die_right $die_top]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $core_right [$core yMax]]
    foreach row [$block getRows] {
        if {[[$row getBBox] xMax] <= $core_right} { continue }
        set name [$row getName]
        set site [$row getSite]
        lassign [$row getOrigin] x y
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL [expr {($core_right - $x) / $spacing}] $spacing
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [[$inst getBBox] xMax] > $core_right} {
            odb::dbInst_destroy $inst
        }
    }
    source flow/pdn.tcl
    pdngen
}

set shapes {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lappend shapes "$net_name via [$via getName] [$box getViaXY]"
            } else {
                lappend shapes "$net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes "$net_name pin [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}
set stream [open $::env(GRID_SHAPES) w]
puts $stream [join [lsort $shapes] "\n"]
close $stream
utl::info FLW 993 "[llength $shapes] supply shapes written to $::env(GRID_SHAPES)."
