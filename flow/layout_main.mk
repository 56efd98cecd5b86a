# Layout settings of the L-shaped block (variant main), hardened for the
# levels glomma_cdp_1200 and glomma_cdp. Every script that both outlines
# use reads these through the environment.

# Outline: a bounding box W x H with its north-east quadrant cut out for
# the L2's miss-handling block. It is sized from the routed cell area so
# that the routed layout lands at 53%. Its half, 100.17 um, is a multiple
# of both the 0.27 um row and the 0.054 um site.
export OUTLINE_SHAPE = L
export OUTLINE_WIDTH = 200.34
export OUTLINE_HEIGHT = 200.34

# Pins and macros, and the edge of each port group for the floorplan check:
# fill observation west, demand monitor on the notch's west-facing wall,
# prefetch requests on its south-facing wall, the rest south
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/pins_south.tcl
export PIN_SIDES = fill_* west dmd_* notch_west pf_* notch_south tlb_* south axi_* south clk south \
	ctrl_phase south rst_n south ctrl_rst_n south scan_* south

# Bumps: the flow stops unless the map holds this many
export BUMP_COUNT = 12

# Hot spot: the notch's inner corner, where the tracker loop and its clock
# buffers draw the most current next to a notch without bumps. Extra M7
# straps fill the regular pitch's gaps over HOT_SPOT_SPAN um either side of
# its x; the tree's buffers are moved HOT_SPOT_REACH um clear of it, in
# the two boxes of the L's corner, and no spare cluster sits within
# SPARE_HOT_SPOT_CLEAR um.
export HOT_SPOT = 100.17 100.17
export HOT_SPOT_SPAN = 30.0
export HOT_SPOT_REACH = 12.0
export SPARE_HOT_SPOT_CLEAR = 15.0

# Spare cells: a grid, keep-outs beyond the macros' halos and the TLB
# channel (name, then the box in um), and the count below which the flow stops
export SPARE_ORIGIN = 10.0 10.0
export SPARE_PITCH = 40.0
export SPARE_KEEPOUTS = queue_gap 37.0 0.0 52.0 30.0
export SPARE_COUNT = 17

# Clock tree: bypass the single-load pre-drivers that the tree builder puts
# between the root net and the trunk drivers, within this many cells of the
# clk port and this many um of their load. On the 2.2 netlist they came
# ahead of almost every branch and set the mean insertion delay at SS
# 16 ps later than 2.1's.
export TRUNK_BYPASS_LEVELS = 3
export TRUNK_BYPASS_REACH = 10
