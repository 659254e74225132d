# 1,000 MHz grade: every signal pin at the shrunk revision's place, from its committed pin table

set block [ord::get_db_block]
set table doc/pins/rosebud_shrink_pins.tsv
set stream [open $table]
set placed 0
foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "pin"} { continue }
    if {[llength $fields] != 5} {
        utl::error FLW 1010 "$table: cannot read '$line'."
    }
    lassign $fields pin edge x y layer
    if {[llength [get_ports -quiet $pin]] != 1} {
        utl::error FLW 1011 "Port $pin of $table is not in the design."
    }
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    incr placed
}
close $stream
utl::info FLW 1012 "$placed signal pins placed from $table."

# every signal port placed
foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} { continue }
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 1013 "Port [$port getName] is not in $table."
    }
}
