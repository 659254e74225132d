# Checks on the globally placed design, then its DEF and netlist for sign-off and the equivalence check

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

# unconstrained endpoints
# The first stages of the reset synchronizers count as unconstrained to check_setup, although the
# set_max_delay from their asynchronous port times them. An endpoint passes only with such a path.
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
puts $setup_report
set reported 0
regexp {(\d+) unconstrained endpoint} $setup_report -> reported
set listed 0
foreach line [split $setup_report "\n"] {
    if {![regexp {^\s+(\S+/\S+)\s*$} $line -> pin]} { continue }
    incr listed
    with_output_to_variable path { report_checks -to [get_pins $pin] -format end }
    if {[regexp {max_delay} $path]} {
        puts "Endpoint $pin is bounded by set_max_delay alone."
    } else {
        puts "FAIL: endpoint $pin is unconstrained"
        incr faults
    }
}
if {$listed != $reported} {
    puts "FAIL: check_setup counts $reported unconstrained endpoints and lists $listed"
    incr faults
}

# macros: fixed, inside the core, on the grid, apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        puts "FAIL: macro [$inst getName] is not fixed"
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL: macro [$inst getName] lies outside the core"
        incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        puts "FAIL: macro [$inst getName] lies off the manufacturing grid"
        incr faults
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "FAIL: macros [$inst getName] and [$other getName] overlap"
            incr faults
        }
    }
    lappend macros $inst
}
puts "Checked [llength $macros] macros."

# supplies: every supply pin on its net, and the grid of both nets in one piece
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins} {
    puts "FAIL: $open_pins supply pins are not connected"
    incr faults
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "FAIL: supply net $net: $message"
        incr faults
    }
}

write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)

if {$faults} {
    error "$faults checks failed on the placed design"
}
puts "Placed design checks passed."
