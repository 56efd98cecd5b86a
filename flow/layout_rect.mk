# Layout settings of the derivative with the rectangular outline (variant
# rect), hardened for the level glomma_cdp_rect from the same netlist as
# the L. Every script that both outlines use reads these through the
# environment.

# Outline: a rectangle 1.5 times as wide as it is high, sized so that the
# L's routed cells, taps and macros (14,981.8 um2) fill 53% of the core
# inside its 1.08 um margin. 208.17 um is 771 rows of 0.27 um and
# 139.32 um is 516, both multiples of the 0.054 um site: width over height
# is 1.494, the die 29,002 um2 and the core 28,256 um2.
export OUTLINE_SHAPE = rect
export OUTLINE_WIDTH = 208.17
export OUTLINE_HEIGHT = 139.32

# Pins and macros, and the edge of each port group for the floorplan check:
# fill observation west, demand monitor and prefetch requests on the north
# edge's east half, the rest south, nothing east
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/rect_pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/rect_macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/pins_south.tcl
export PIN_SIDES = fill_* west dmd_* north_east pf_* north_east tlb_* south axi_* south clk south \
	ctrl_phase south rst_n south ctrl_rst_n south scan_* south

# Bumps: 4 columns and 3 rows fit the outline; the flow stops unless the
# map holds this many
export BUMP_COUNT = 12

# Hot spot: the tracker loop under the north edge's east half, between the
# demand and the request pins
export HOT_SPOT = 140.0 139.32
export HOT_SPOT_SPAN = 30.0
export HOT_SPOT_REACH = 12.0
export SPARE_HOT_SPOT_CLEAR = 15.0

# Spare cells: a grid, keep-outs beyond the macros' halos and the TLB
# channel (name, then the box in um), and the count below which the flow stops
export SPARE_ORIGIN = 12.0 12.0
export SPARE_PITCH = 35.0
export SPARE_KEEPOUTS = queue_gap 40.8 0.0 56.8 30.0
export SPARE_COUNT = 17
