# Layout settings of the 2,048-entry TLB derivative (variant tlb2k),
# hardened for the level glomma_cdp_tlb2k from its own netlist. Every
# script that the outlines share reads these through the environment.

# Outline: a rectangle 1.5 times as wide as it is high, sized so that the
# routed cells, taps and macros fill 53% of the core inside its 1.08 um
# margin. A trial placement of the netlist with registered set state, in
# a 240.03 x 160.11 um outline, held 11,187.4 um2 of cells and taps beside
# 8,111.8 um2 of macros. On release 2.2's rectangle the cells and taps grew
# from 8,925.7 um2 placed to 9,279.8 um2 routed, by a factor of 1.0397, so
# 11,631.2 um2 are expected here when routed, and the core must be
# (11,631.2 + 8,111.8) / 0.53 = 37,251 um2. 239.22 um is 886 rows of
# 0.27 um and 159.30 um is 590, both multiples of the 0.054 um site:
# width over height is 1.502, the die 38,108 um2 and the core 37,252 um2.
export OUTLINE_SHAPE = rect
export OUTLINE_WIDTH = 239.22
export OUTLINE_HEIGHT = 159.30

# Pins and macros, and the edge of each port group for the floorplan check:
# the rectangle's edges, nothing east
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/rect_pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/tlb2k_macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/pins_south.tcl
export PIN_SIDES = fill_* west dmd_* north_east pf_* north_east tlb_* south axi_* south clk south \
	ctrl_phase south rst_n south ctrl_rst_n south scan_* south

# TLB channel between the two 256x256 ways, in um
export TLB_CHANNEL = 40.0

# Bumps: 5 columns and 3 rows of the checkerboard fit the outline, one
# VDD more than VSS; the flow stops unless the map holds these counts
export BUMP_VDD_COUNT = 8
export BUMP_VSS_COUNT = 7

# Hot spot: the tracker loop under the north edge's east half, between
# the demand and the request pins
export HOT_SPOT = 155.6 159.30
export HOT_SPOT_SPAN = 30.0
export HOT_SPOT_REACH = 12.0
export SPARE_HOT_SPOT_CLEAR = 15.0

# Spare cells: a grid, keep-outs beyond the macros' halos and the TLB
# channel (name, then the box in um), and the count below which the flow stops
export SPARE_ORIGIN = 12.0 12.0
export SPARE_PITCH = 35.0
export SPARE_KEEPOUTS = queue_gap 48.4 0.0 64.4 30.0
export SPARE_COUNT = 17
