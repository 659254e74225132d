# Before the clock tree: SRAM clock pins off clk

# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers. Their rclk and wclk pins leave clk here, and post_cts.tcl clocks each SRAM from
# the register tree beside it.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 950 "SRAM [$inst getName] has no $pin connection."
        }
        if {[[$iterm getNet] getName] ne "clk"} {
            utl::error FLW 951 "SRAM [$inst getName] $pin is on [[$iterm getNet] getName], not clk."
        }
        $iterm disconnect
        lappend ::sram_clock_pins $iterm
    }
}
utl::info FLW 952 "[llength $::sram_clock_pins] SRAM clock pins taken off clk for the tree."
