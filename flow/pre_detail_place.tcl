# Before detailed placement: lift the density limit of the east strip

# The detailed placer takes the partial blockage for a hard one and then finds the taps and end
# caps in the strip illegal. Global placement has already thinned the strip, so the blockage
# goes here.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
