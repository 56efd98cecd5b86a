# Setup repair after placement

# Repair setup on the placed netlist, so that the tree is built on paths
# that already meet the clock and the placed report shows what remains.
estimate_parasitics -placement
repair_timing_helper -setup
