# Before detailed placement: lift the density limit of the east strip, keep the port buffers

# The detailed placer takes the partial blockage for a hard one and then finds the taps and end
# caps in the strip illegal. Global placement has already thinned the strip, so the blockage
# goes here.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Setup repair may rebuild the logic behind a port and drop the buffer or inverter that the
# port meets, as it did on chk_ld_late in run 13, and every port that switches needs one.
# These cells on the signal ports are therefore kept as they stand from here on, at the
# price of their size.
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
utl::info FLW 960 "$kept port buffers and inverters kept from repair."
