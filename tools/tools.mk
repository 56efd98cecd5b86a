# Tool commands

# Synthesis: gatesyn, with the script beside this file
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# $(call synthesize,OUT_DIR,SDC,SOURCES)
synthesize = $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) $(3)

# Place and route: laypnr under the OpenROAD flow's make scripts
LAYOUT_TOOL := $(shell command -v laypnr)
# $(call layout_script,SCRIPT): one batch run
layout_script = $(LAYOUT_TOOL) -exit -no_init $(1)

# Simulation and equivalence
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
