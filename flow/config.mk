# Layout flow settings for glomma_cdp

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
KIT_DIR ?= $(PROJECT_ROOT)/build/kit

# Design: the build gives the level's top, netlist and macro kinds. Every
# layout's results stay under the nickname glomma_cdp.
TOP ?= glomma_cdp
NETLIST ?= $(PROJECT_ROOT)/build/synth/$(TOP).v
export DESIGN_NAME = $(TOP)
export DESIGN_NICKNAME = glomma_cdp
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(NETLIST)
export VERILOG_FILES = $(NETLIST)
# Functional constraints of the grade at which the layout is hardened: the
# build joins the grade's clock file and constraints/func.sdc
FUNC_SDC ?= $(PROJECT_ROOT)/build/constraints/1200/func.sdc
export FUNC_SDC
export SDC_FILE = $(FUNC_SDC)

# Leave scan_en free in the flow's constraints, so that shift paths get hold repair
export SCAN_EN_FREE = 1

# Libraries: first Vt for flops, clock and tap cells
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_KINDS ?= fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256
export MACRO_KINDS
MACRO_LIBS = $(foreach kind,$(MACRO_KINDS),$(KIT_DIR)/$(kind).lib)
export ADDITIONAL_LEFS = $(foreach kind,$(MACRO_KINDS),$(FLOW_HOME)/platforms/asap7/lef/$(kind).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Layout: LAYOUT names the settings of the outline, pins, macros, bumps,
# grid hot spot and spare grid: main, the L-shaped block, rect, the
# derivative's rectangle of the same netlist, or tlb2k, the rectangle of
# the 2,048-entry TLB's netlist.
LAYOUT ?= main
include $(PROJECT_ROOT)/flow/layout_$(LAYOUT).mk
export LAYOUT_SETTINGS = $(PROJECT_ROOT)/flow/layout_$(LAYOUT).mk

# Runs: results repeat exactly only at one thread count
export NUM_CORES = 6
export OR_SEED = 1

# Floorplan: outline, pins and macros come from the layout's own settings
# (below), scan flops are swapped in after the floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/bumps.tcl
export BUMP_MAP_FILE = $(RESULTS_DIR)/bumps.toml

# Placement: chains stitched after a first placement, spare cells added
# after timing repair so that the legalizer places them
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/port_buffers.tcl
export PLACE_DENSITY = 0.62
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/spares.tcl

# Clock tree: one root at clk, trunks on M5 to M7, timing repair only after
# the SDC is read again with the tree. The bound is 40 ps, not 60, because
# the 5% derates alone spread a 230 ps tree by another 23 ps. The tree is
# built of SLVT buffers, which took the mean insertion delay at SS from 390
# to 270 ps against the libraries' mixed threshold voltages, and its leaves
# drive up to 40 sinks.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_post.tcl
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_R
CTS_SINKS ?= 40
CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
	BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ARGS = -max_skew 40 -apply_ndr none -sink_clustering_size $(CTS_SINKS) -buf_list {$(CTS_BUFFERS)} \
	-root_buf BUFx24_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
# Hold repair aims 11 ps past the SDC's 8 ps hold uncertainty. At 833 ps
# sign-off read the input ports' hold paths (scan_in, fill_data) up to 4 ps
# below the flow's own figures, and the specification asks for 5 ps at FF.
export HOLD_SLACK_MARGIN = 11
export MIN_CLK_ROUTING_LAYER = M5

# Routing: M1 to M7 for signals, M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Hold repair on the routed wires of both layouts, in ps. Sign-off read the
# input ports' hold paths up to 7 ps below the repair after global routing,
# and on the L the fill data inputs came to +1.9 ps at FF without it.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_hold.tcl
export ROUTED_HOLD_MARGIN = 9

# Final report: drop analysis over the whole grid
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_report.tcl
