# Shrunk revision: the east edge moved west on the first revision's routed database, up to
# the incremental global route and its timing repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

proc to_dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc physical_only {inst} {
    expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}
}

# new outline
lassign [lmap value $::env(SHRINK_DIE_AREA) {to_dbu $value}] die_left die_bottom die_right die_top
lassign [lmap value $::env(SHRINK_CORE_AREA) {to_dbu $value}] core_left core_bottom core_right core_top
set old_die [$block getDieArea]
set old_core [$block getCoreArea]
set old_die_right [$old_die xMax]
set old_core_right [$old_core xMax]
# The rows end one site row under the top of the core as set, so the core's top is the rows'.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
if {$die_left != [$old_die xMin] || $die_bottom != [$old_die yMin] || $die_top != [$old_die yMax]
    || $core_left != [$old_core xMin] || $core_bottom != [$old_core yMin]
    || $core_top < [$old_core yMax] || $core_top >= [$old_core yMax] + $row_height} {
    utl::error FLW 970 "The shrink moves the east edge only."
}
set core_top [$old_core yMax]
if {$die_right - $core_right != $old_die_right - $old_core_right} {
    utl::error FLW 971 "The die margin on the east edge changes."
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
if {($core_right - $core_left) % $site_width} {
    utl::error FLW 972 "The new core edge is off the site grid."
}
utl::info FLW 973 "Core from [expr {$old_core_right / double($dbu)}] to [expr {$core_right / double($dbu)}] um,\
    die to [expr {$die_right / double($dbu)}] um."

# start state of every cell, for the counts at the end
set start {}
set start_flops 0
foreach inst [$block getInsts] {
    if {[physical_only $inst]} { continue }
    dict set start [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[[$inst getMaster] isSequential]} { incr start_flops }
}

remove_fillers

# die, core and rows
$block setDieArea [odb::new_Rect $die_left $die_bottom $die_right $die_top]
$block setCoreArea [odb::new_Rect $core_left $core_bottom $core_right $core_top]
set rows_cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $core_right} { continue }
    set name [$row getName]
    set row_site [$row getSite]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$x < $core_right} {
        set count [expr {($core_right - $x) / $spacing}]
        odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $count $spacing
        incr rows_cut
    }
}
utl::info FLW 974 "$rows_cut rows cut at the new core edge."

# Tracks keep their origins and steps, which the router may have moved from the platform's,
# and stop at the new die edge.
foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    set patterns_x {}
    set patterns_y {}
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
        lappend patterns_x [$grid getGridPatternX $index]
    }
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
        lappend patterns_y [$grid getGridPatternY $index]
    }
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    foreach pattern $patterns_x {
        lassign $pattern origin count step
        $grid addGridPatternX $origin [expr {($die_right - $origin) / $step + 1}] $step
    }
    foreach pattern $patterns_y {
        $grid addGridPatternY {*}$pattern
    }
}

# Taps beyond the edge go. Each row's east end cap moves with the edge, so every row still
# ends on a tap.
set tap_width [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
set taps_removed 0
set caps_moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} { continue }
    set box [$inst getBBox]
    if {[$box xMax] <= $core_right} { continue }
    if {[$box xMax] == $old_core_right} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$core_right - [$box dx]}] [$box yMin]
        $inst setPlacementStatus $status
        incr caps_moved
    } else {
        odb::dbInst_destroy $inst
        incr taps_removed
    }
}
set caps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [[$inst getBBox] xMax] == $core_right} {
        dict set caps [[$inst getBBox] yMin] 1
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] == $core_right && ![dict exists $caps [$box yMin]]} {
        utl::error FLW 975 "Row [$row getName] does not end on a tap."
    }
}
utl::info FLW 976 "$taps_removed taps removed, $caps_moved end caps moved to the new edge."

# Power grid. Vertical straps, their vias and the M9 supply pins beyond the edge go, and no
# strap may cross it. The rails end at the new core edge, and each horizontal strap ends on the
# last strap of its net on the layers above and below, as the grid generator ends them. A
# rail's via array is cut to the shorter rail.
proc via_name {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    return [$via getName]
}

set vertical_ends {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box dy] <= [$box dx]} { continue }
            if {[$box xMin] < $core_right && [$box xMax] > $core_right} {
                utl::error FLW 977 "A $net_name strap on [[$box getTechLayer] getName] crosses the new core edge."
            }
            if {[$box xMax] > $core_right} { continue }
            set key "$net_name [[$box getTechLayer] getRoutingLevel]"
            if {![dict exists $vertical_ends $key] || [dict get $vertical_ends $key] < [$box xMax]} {
                dict set vertical_ends $key [$box xMax]
            }
        }
    }
}

proc strap_end {net_name layer core_right} {
    upvar vertical_ends vertical_ends
    set level [$layer getRoutingLevel]
    if {$level <= 2} { return $core_right }
    set end 0
    foreach neighbour [list [expr {$level - 1}] [expr {$level + 1}]] {
        if {[dict exists $vertical_ends "$net_name $neighbour"]} {
            set end [expr {max($end, [dict get $vertical_ends "$net_name $neighbour"])}]
        }
    }
    return $end
}

set shapes_removed 0
set shapes_cut 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] <= $core_right} { continue }
            if {[$box xMin] >= $core_right} {
                odb::dbSBox_destroy $box
                incr shapes_removed
                continue
            }
            set type [$box getWireShapeType]
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || ![$via hasParams]} {
                    utl::error FLW 978 "Via [via_name $box] crosses the new core edge."
                }
                set params [$via getViaParams]
                set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
                set cut [expr {($old_core_right - $core_right) / $pitch}]
                if {$cut * $pitch != $old_core_right - $core_right} {
                    utl::error FLW 979 "The edge moves by no whole number of cuts of [$via getName]."
                }
                set columns [expr {[$params getNumCutCols] - $cut}]
                regexp {^(.*)_(\d+)_(\d+)_(\d+)_(\d+)_(\d+)_(\d+)$} [$via getName] -> stem width height rows - pitch_x pitch_y
                set name [join [list $stem [expr {$width - ($old_core_right - $core_right)}] $height $rows $columns $pitch_x $pitch_y] _]
                set new_via [$block findVia $name]
                if {$new_via eq "NULL"} {
                    set new_via [odb::dbVia_create $block $name]
                    $params setNumCutCols $columns
                    $new_via setViaParams $params
                }
                lassign [$box getViaXY] x y
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $new_via [expr {$x - ($old_core_right - $core_right) / 2}] $y $type
            } else {
                set layer [$box getTechLayer]
                set end [strap_end $net_name $layer $core_right]
                set x_min [$box xMin]
                set y_min [$box yMin]
                set y_max [$box yMax]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $layer $x_min $y_min $end $y_max $type
            }
            incr shapes_cut
        }
    }
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMin] >= $core_right} {
                    odb::dbBox_destroy $box
                    incr shapes_removed
                } elseif {[$box xMax] > $core_right} {
                    utl::error FLW 980 "A $net_name pin crosses the new core edge."
                }
            }
            if {![llength [$bpin getBoxes]]} {
                odb::dbBPin_destroy $bpin
            }
        }
    }
}
utl::info FLW 981 "Power grid: $shapes_removed shapes and pins beyond the edge removed, $shapes_cut cut at it."

# East pins move with the die edge and keep their layer and y.
set east_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    set box [$bterm getBBox]
    if {[$box xMax] == $old_die_right} {
        lappend east_pins [list [$box yMin] [$bterm getName]]
    }
}
set east_pins [lsort -integer -index 0 $east_pins]
foreach pin $east_pins {
    lassign $pin y_min name
    set bterm [$block findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set y [expr {[$box yCenter] / double($dbu)}]
    place_pin -pin_name $name -layer $layer -location [list [expr {$die_right / double($dbu)}] $y] -force_to_die_boundary
    set box [$bterm getBBox]
    if {[$box xMax] != $die_right || [$box yMin] != $y_min} {
        utl::error FLW 982 "Pin $name did not keep its y on the new edge."
    }
}
set order {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    if {[[$bterm getBBox] xMax] == $die_right} {
        lappend order [list [[$bterm getBBox] yMin] [$bterm getName]]
    }
}
set order [lmap pin [lsort -integer -index 0 $order] {lindex $pin 1}]
if {$order ne [lmap pin $east_pins {lindex $pin 1}]} {
    utl::error FLW 983 "The east pins changed their order."
}
utl::info FLW 984 "[llength $order] east pins moved to the new edge, south to north: $order"

# Standard cells beyond the edge or on the new end caps move west, and only the neighbours
# that legalization needs move with them: every other cell is locked meanwhile.
proc place_locked {movable} {
    set block [ord::get_db_block]
    set statuses {}
    foreach inst [$block getInsts] {
        if {[dict exists $movable [$inst getName]]} { continue }
        set status [$inst getPlacementStatus]
        if {$status eq "PLACED"} {
            dict set statuses [$inst getName] $status
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
}

set movers {}
foreach inst [$block getInsts] {
    if {[physical_only $inst] || [[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[$box xMax] > $core_right - $tap_width} {
        set x [expr {$core_right - $tap_width - [$box dx]}]
        $inst setLocation [expr {$x - ($x - $core_left) % $site_width}] [$box yMin]
        dict set movers [$inst getName] 1
    }
}
if {[dict size $movers]} {
    place_locked $movers
}
utl::info FLW 985 "[dict size $movers] standard cells lay beyond the new edge."

# Nets to route again: those of the moved pins and cells, and those with wire beyond the edge
set reroute {}
foreach pin $east_pins {
    dict set reroute [[[$block findBTerm [lindex $pin 1]] getNet] getName] 1
}
foreach inst [$block getInsts] {
    if {[physical_only $inst]} { continue }
    set name [$inst getName]
    if {![dict exists $start $name] || [lrange [dict get $start $name] 0 1] eq [$inst getLocation]} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set reroute [$net getName] 1 }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL" && [[$wire getBBox] xMax] > $core_right} {
        dict set reroute [$net getName] 1
    }
}

# Without a blockage the router ran two east nets up the die's edge outside the core, where
# the wires of a block that abuts could meet them. The vertical layers are blocked there until
# the route is done.
set min_level [$block getMinRoutingLayer]
set max_level [$block getMaxRoutingLayer]
foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $min_level && $level <= $max_level && [$layer getDirection] eq "VERTICAL"} {
        odb::dbObstruction_create $block $layer $core_right $die_bottom $die_right $die_top
    }
}

# incremental global route of those nets
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
foreach name [dict keys $reroute] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/6_0_congestion.rpt
utl::info FLW 986 "[dict size $reroute] nets routed again."

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Timing repair, only where the moved wires broke setup or hold. The clock network is kept as
# it stands, and repair rebuilds no logic, so that the netlist differs from the first
# revision's by sizes and buffers alone. The margins lie just under zero so that ends which
# meet get no padding, and SHRINK_REPAIR_ARGS keeps the router's repair to failing paths.
proc connections {} {
    set result {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} { continue }
        dict set result [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
        }]]
    }
    return $result
}

set repaired 0
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
    set kept {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} { continue }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                dict set kept [$inst getName] 1
            }
        }
    }
    set before [connections]
    global_route -start_incremental
    set repair_args {}
    if {[env_var_exists_and_non_empty SHRINK_REPAIR_ARGS]} {
        set repair_args $::env(SHRINK_REPAIR_ARGS)
    }
    repair_timing -setup -hold -setup_margin -0.1 -hold_margin -0.1 -skip_pin_swap -skip_last_gasp {*}$repair_args
    set movable {}
    foreach inst [$block getInsts] {
        if {![physical_only $inst] && ![dict exists $start [$inst getName]]} {
            dict set movable [$inst getName] 1
        }
    }
    place_locked $movable
    set after [connections]
    foreach name [dict keys $after] {
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} { continue }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr repaired
    }
    global_route -end_incremental -congestion_report_file $reports/6_0_congestion_repair.rpt
    foreach name [dict keys $kept] {
        [$block findInst $name] setDoNotTouch 0
    }
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
}
utl::info FLW 987 "$repaired nets changed by timing repair."

# Counts against the first revision. Taps, end caps and fill cells are left out.
set cells 0
set moved 0
set added 0
set flops 0
foreach inst [$block getInsts] {
    if {[physical_only $inst] || [[$inst getMaster] isBlock]} { continue }
    if {[[$inst getMaster] isSequential]} { incr flops }
    set name [$inst getName]
    if {![dict exists $start $name]} {
        incr added
        continue
    }
    incr cells
    if {[lrange [dict get $start $name] 0 1] ne [$inst getLocation]} { incr moved }
}
if {$flops > $start_flops} {
    utl::error FLW 988 "[expr {$flops - $start_flops}] flops were added."
}
if {$moved > 0.15 * $cells} {
    utl::error FLW 989 "$moved of $cells standard cells moved, more than 15%."
}

# Each congested gcell edge in a report carries its excess tracks as "congestion:N".
set overflow 0
foreach congestion [glob -nocomplain $reports/6_0_congestion*.rpt] {
    set stream [open $congestion]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {congestion:(\d+)} $line -> tracks]} { incr overflow $tracks }
    }
    close $stream
}

set summary [open $reports/6_0_shrink.txt w]
puts $summary "core_right_um [expr {$core_right / double($dbu)}]"
puts $summary "die_right_um [expr {$die_right / double($dbu)}]"
puts $summary "standard_cells $cells"
puts $summary "cells_moved $moved"
puts $summary "cells_added $added"
puts $summary "flops $flops"
puts $summary "taps_removed $taps_removed"
puts $summary "end_caps_moved $caps_moved"
puts $summary "nets_rerouted [expr {[dict size $reroute] + $repaired}]"
puts $summary "east_pins $order"
puts $summary "overflow $overflow"
puts $summary [format "setup %.1f" [sta::worst_slack -max]]
puts $summary [format "hold %.1f" [sta::worst_slack -min]]
close $summary
utl::info FLW 990 "$moved of $cells standard cells moved ([format %.2f [expr {100.0 * $moved / $cells}]]%),\
    $added added, overflow $overflow."

orfs_write_db $::env(RESULTS_DIR)/6_0_shrink_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_shrink_grt.sdc
