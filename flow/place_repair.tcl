# Setup repair after placement

# Lift the density caps, which served global placement alone. The
# legalizer would count them as hard blockages over the fixed edge cells.
set lifted 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr lifted
    }
}
puts "place_repair: $lifted density caps lifted"

# Repair setup on the placed netlist, so that the tree is built on paths
# that already meet the clock and the placed report shows what remains.
estimate_parasitics -placement
repair_timing_helper -setup
