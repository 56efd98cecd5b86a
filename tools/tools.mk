# Tool commands

# Synthesis: gatesyn, with the script beside this file
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# $(call synthesize,OUT_DIR,SDC,SOURCES)
synthesize = $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) $(3)
# $(call synth_summary,LOG): the clock and relaxation messages
synth_summary = grep -E "FLOW-04[0-4]" $(1)

# Place and route: laypnr under the OpenROAD flow's make scripts
LAYOUT_TOOL := $(shell command -v laypnr)
# $(call layout_script,SCRIPT): one batch run
layout_script = $(LAYOUT_TOOL) -exit -no_init $(1)

# Tree balancing by skew, a command of the layout tool's own, sourced by
# the tree hook
export TREE_BALANCE_TCL := $(abspath tools/tree_balance.tcl)

# Simulation and equivalence
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
