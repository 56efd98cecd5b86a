# glomma_cdp build

include tools/tools.mk

ROOT := $(abspath .)
BUILD := $(ROOT)/build
RTL := rtl/cdp_pkg.sv $(filter-out rtl/cdp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_KINDS := fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256 fakeram7_256x256
KIT_LIBS := $(foreach kind,$(MACRO_KINDS),$(BUILD)/kit/$(kind).lib)

# Sign-off configurations and design files of the two grades
CONFIG_1200 := signoff/glomma_cdp_1200.toml
CONFIG_1060 := signoff/glomma_cdp.toml
DESIGN_1200 := design.json
DESIGN_1060 := design_1060.json

# Levels. The 512-entry block's netlist has two layouts: main, the L-shaped
# block signed off at both grades (glomma_cdp_1200 and glomma_cdp), and
# rect, the derivative with the rectangular outline (glomma_cdp_rect) at
# 833 ps. tlb2k is the 2,048-entry TLB derivative (glomma_cdp_tlb2k), a
# netlist of its own from the same RTL with the define CDP_TLB_SETS_256,
# laid out as a rectangle at 833 ps. LEVEL selects the layout, its netlist,
# results, sign-off configuration and folder, the grades of its power check
# and the name of its views for every target below.
LEVEL ?= glomma_cdp_1200
LEVELS := glomma_cdp_1200 glomma_cdp glomma_cdp_rect glomma_cdp_tlb2k
CONFIG_glomma_cdp_1200 := $(CONFIG_1200)
CONFIG_glomma_cdp := $(CONFIG_1060)
CONFIG_glomma_cdp_rect := signoff/glomma_cdp_rect.toml
CONFIG_glomma_cdp_tlb2k := signoff/glomma_cdp_tlb2k.toml
LAYOUT_glomma_cdp_1200 := main
LAYOUT_glomma_cdp := main
LAYOUT_glomma_cdp_rect := rect
LAYOUT_glomma_cdp_tlb2k := tlb2k
GRADES_main := 1200 1060
GRADES_rect := 1200
GRADES_tlb2k := 1200
VIEW_NAME_main := glomma_cdp
VIEW_NAME_rect := glomma_cdp_rect
VIEW_NAME_tlb2k := glomma_cdp_tlb2k
# Netlist of each layout: top, defines, macro kinds and synthesis folder
TOP_main := glomma_cdp
TOP_rect := glomma_cdp
TOP_tlb2k := glomma_cdp_tlb2k
DEFINES_tlb2k := CDP_TLB_SETS_256
MACROS_512 := fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256
MACROS_main := $(MACROS_512)
MACROS_rect := $(MACROS_512)
MACROS_tlb2k := fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_256x256
SYNTH_DIR_main := $(BUILD)/synth
SYNTH_DIR_rect := $(BUILD)/synth
SYNTH_DIR_tlb2k := $(BUILD)/synth_tlb2k
# Design file of each layout and grade
DESIGN_main_1200 := $(DESIGN_1200)
DESIGN_main_1060 := $(DESIGN_1060)
DESIGN_rect_1200 := $(DESIGN_1200)
DESIGN_tlb2k_1200 := design_tlb2k.json
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL $(LEVEL) is none of $(LEVELS))
endif
CONFIG := $(CONFIG_$(LEVEL))
LAYOUT := $(LAYOUT_$(LEVEL))
VARIANT ?= $(LAYOUT)
VIEW_NAME := $(VIEW_NAME_$(LAYOUT))
TOP := $(TOP_$(LAYOUT))
DEFINES := $(DEFINES_$(LAYOUT))
LAYOUT_MACROS := $(MACROS_$(LAYOUT))
SYNTH_DIR := $(SYNTH_DIR_$(LAYOUT))
NETLIST ?= $(SYNTH_DIR)/$(TOP).v
SIGNOFF_DIR ?= $(BUILD)/signoff/$(LEVEL)

# Speed grades. The layout is hardened at the 1,200 MHz grade and signed
# off at both. Each grade's core clock period stands in one place, its
# clock file constraints/clock_GRADE.sdc; the functional constraints
# count every time from that clock. The build joins the two into one file
# for synthesis, the layout flow and the views.
GRADE ?= 1200
GRADES := 1200 1060
SDC_DIR := $(BUILD)/constraints/$(GRADE)
SDC := $(SDC_DIR)/func.sdc
$(BUILD)/constraints/%/func.sdc: constraints/clock_%.sdc constraints/func.sdc
	mkdir -p $(dir $@)
	cat $^ > $@
$(BUILD)/constraints/%/shift.sdc: constraints/shift.sdc
	mkdir -p $(dir $@)
	cp $< $@
constraints: $(foreach grade,$(GRADES),$(BUILD)/constraints/$(grade)/func.sdc $(BUILD)/constraints/$(grade)/shift.sdc)

# Layout flow
FLOW_WORK := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/glomma_cdp/$(VARIANT)
FLOW_RESULTS_main := $(FLOW_WORK)/results/asap7/glomma_cdp/main
FLOW_RESULTS_rect := $(FLOW_WORK)/results/asap7/glomma_cdp/rect
FLOW_RESULTS_tlb2k := $(FLOW_WORK)/results/asap7/glomma_cdp/tlb2k
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk LAYOUT=$(LAYOUT) \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(VARIANT) NETLIST=$(NETLIST) KIT_DIR=$(BUILD)/kit \
	TOP=$(TOP) MACRO_KINDS='$(LAYOUT_MACROS)' \
	FUNC_SDC=$(SDC) OPENROAD_EXE=$(LAYOUT_TOOL) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: all kit constraints synth seeds floorplan place cts route final placed-def placed-timing path-classes pictures \
	ir-maps views view-check sdc-check early signoff check-floorplan place-checks own-checks final-equivalence \
	bump-map \
	clock-report \
	power-groups mutant-proofs rtl-proofs ci clean release-2-2-netlist release-2-2-layouts tlb-lockstep \
	bench-equal

include tools/equivalence.mk

all: final

# Macro Liberty without power
kit: $(KIT_LIBS)
$(KIT_LIBS): scripts/macro_liberty.tcl
	tclsh scripts/macro_liberty.tcl $(BUILD)/kit

# Synthesis at the layout's grade: the 512-entry block's netlist, or with
# LEVEL=glomma_cdp_tlb2k the derivative's
synth: $(NETLIST)
$(SYNTH_DIR_main)/$(TOP_main).v $(SYNTH_DIR_tlb2k)/$(TOP_tlb2k).v: $(RTL) $(SDC) tools/synth.tcl $(KIT_LIBS)
	mkdir -p $(SYNTH_DIR)
	KIT_DIR=$(BUILD)/kit TOP=$(TOP) SYNTH_DEFINES='$(DEFINES)' SYNTH_MACROS='$(LAYOUT_MACROS)' \
		$(call synthesize,$(SYNTH_DIR),$(SDC),$(RTL)) \
		> $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@$(call synth_summary,$(SYNTH_DIR)/synth.log)

# The testbench on four more seeds, each of which sets the traffic and the
# block's start state. SEEDS="..." picks others.
seeds:
	CHECKS=$(BUILD)/checks scripts/bench_seeds.sh

# Seed the flow with the synthesized netlist and the functional constraints.
# The flow is told that these two files are old, so remove every later
# result whenever one of them changes.
$(FLOW_RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	cp $(NETLIST) $@
$(FLOW_RESULTS)/1_2_yosys.sdc: $(SDC)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	cp $(SDC) $@

FLOW_SEED := $(KIT_LIBS) $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

floorplan: $(FLOW_SEED)
	$(FLOW) floorplan
place: $(FLOW_SEED)
	$(FLOW) place
	$(MAKE) placed-def
cts: $(FLOW_SEED)
	$(FLOW) cts
route: $(FLOW_SEED)
	$(FLOW) route
final: $(FLOW_SEED)
	$(FLOW) finish

# Placed layout as DEF, for sign-off's early run and for pictures
placed-def:
	DB=$(FLOW_RESULTS)/3_place.odb DEF=$(FLOW_RESULTS)/3_place.def \
		$(call layout_script,flow/write_def.tcl)

# Timing of the placed database
placed-timing:
	DB=$(FLOW_RESULTS)/3_place.odb SDC=$(FLOW_RESULTS)/3_place.sdc KIT_DIR=$(BUILD)/kit MACRO_KINDS='$(LAYOUT_MACROS)' \
		$(call layout_script,flow/placed_timing.tcl) > $(FLOW_RESULTS)/placed_timing.txt
	grep -E "^(tns|wns|worst|failing)" $(FLOW_RESULTS)/placed_timing.txt

# Failing endpoints by class, the slack histogram, every port's slack at
# SS and FF and the paths that the release plan names, of the placed
# layout (CLASS_STAGE=3_place, parasitics estimated) or the routed one
# (CLASS_STAGE=6_final, with the flow's extracted parasitics)
CLASS_STAGE ?= 3_place
CLASS_OUT ?= $(BUILD)/path_classes/$(VARIANT)_$(CLASS_STAGE)
path-classes: $(SDC)
	mkdir -p $(CLASS_OUT)
	DB=$(FLOW_RESULTS)/$(CLASS_STAGE).odb SDC=$(SDC) KIT_DIR=$(BUILD)/kit OUT=$(CLASS_OUT) MACRO_KINDS='$(LAYOUT_MACROS)' \
		SPEF=$(if $(filter 6_final,$(CLASS_STAGE)),$(FLOW_RESULTS)/6_final.spef) \
		$(call layout_script,scripts/path_classes.tcl) > $(CLASS_OUT)/path_classes.log 2>&1 \
		|| (tail -20 $(CLASS_OUT)/path_classes.log; exit 1)
	grep "^path_classes:" $(CLASS_OUT)/path_classes.log

# Layout pictures of the placed and the final block, cells coloured by
# unit; PICTURE_STAGES=3_place draws a layout that is only placed
PICTURE_STAGES ?= 3_place 6_final
pictures: placed-def
	mkdir -p $(BUILD)/pictures
	for stage in $(PICTURE_STAGES); do \
		DEF=$(FLOW_RESULTS)/$$stage.def PICTURE=$(BUILD)/pictures/$(VIEW_NAME)_$$stage.png \
		TOP=$(TOP) MACRO_KINDS='$(LAYOUT_MACROS)' \
		QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/layout_overview.py || exit 1; \
	done

# IR drop maps of the virus case, from a sign-off run's voltage files: at
# the virus power against its 2.4% limit, and at 1.25 times it against the
# requirement's 3%. Static drop scales with the current.
IR_DIR ?= $(SIGNOFF_DIR)/ir
IR_CONFIG ?= $(CONFIG)
$(IR_DIR)/VDD.voltage.csv $(IR_DIR)/VSS.voltage.csv &:
	signoff run $(IR_CONFIG) --only power,ir -j 8 --out $(dir $(IR_DIR))
ir-maps: $(IR_DIR)/VDD.voltage.csv $(IR_DIR)/VSS.voltage.csv
	mkdir -p $(BUILD)/pictures
	for net in VDD VSS; do \
		tclsh scripts/ir_map.tcl $(IR_DIR)/$$net.voltage.csv $(BUILD)/pictures/$(VIEW_NAME)_ir_$$net.png 1.0 2.4 \
			|| exit 1; \
		tclsh scripts/ir_map.tcl $(IR_DIR)/$$net.voltage.csv $(BUILD)/pictures/$(VIEW_NAME)_ir_$${net}_125.png \
			1.25 3.0 || exit 1; \
	done
	python3 scripts/ir_spots.py $(IR_DIR)

# Hand-off views of the routed block, made from the flow's results after
# make final. The parasitics are extracted from the DEF by OpenROAD, as
# sign-off extracts them, and every corner's timing view is written from
# them in a session of its own. Each layout's views have a folder and a
# file prefix of their own: build/views/glomma_cdp_* for the L,
# build/views_rect/glomma_cdp_rect_* for the rectangle and
# build/views_tlb2k/glomma_cdp_tlb2k_* for the TLB derivative. Each holds
# the cell of its netlist's top, glomma_cdp or glomma_cdp_tlb2k.
VIEWS_main := $(BUILD)/views
VIEWS_rect := $(BUILD)/views_rect
VIEWS_tlb2k := $(BUILD)/views_tlb2k
VIEWS ?= $(VIEWS_$(LAYOUT))
VIEW_SDC_DIR ?= $(SDC_DIR)
VIEW_CORNERS := slow typical fast
VIEW := $(VIEWS)/$(VIEW_NAME)
VIEW_FILES := $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW)_physical.v $(VIEW).spef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner).lib) \
	$(VIEW)_func.sdc $(VIEW)_shift.sdc $(VIEW)_bumps.toml
views: $(VIEW_FILES) ir-maps
	cp $(BUILD)/pictures/$(VIEW_NAME)_ir_*.png $(VIEWS)/

$(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner).lib): $(VIEW)_%.lib: $(FLOW_RESULTS)/6_final.odb $(VIEW).spef \
		$(VIEW_SDC_DIR)/func.sdc flow/block_views.tcl $(KIT_LIBS)
	mkdir -p $(VIEWS)/logs
	CORNER=$* DB=$(FLOW_RESULTS)/6_final.odb SPEF=$(VIEW).spef VIEW_NAME=$(VIEW_NAME) \
		SDC=$(VIEW_SDC_DIR)/func.sdc KIT_DIR=$(BUILD)/kit VIEWS=$(VIEWS) MACRO_KINDS='$(LAYOUT_MACROS)' \
		$(call layout_script,flow/block_views.tcl) > $(VIEWS)/logs/$(VIEW_NAME)_$*.log 2>&1 \
		|| (tail -20 $(VIEWS)/logs/$(VIEW_NAME)_$*.log; exit 1)
	grep -E "^(worst slack|block_views:)" $(VIEWS)/logs/$(VIEW_NAME)_$*.log

$(VIEW).lef $(VIEW).v $(VIEW)_physical.v &: $(FLOW_RESULTS)/6_final.odb flow/physical_views.tcl
	mkdir -p $(VIEWS)/logs
	DB=$(FLOW_RESULTS)/6_final.odb VIEWS=$(VIEWS) VIEW_NAME=$(VIEW_NAME) \
		$(call layout_script,flow/physical_views.tcl) > $(VIEWS)/logs/physical_views.log 2>&1 \
		|| (tail -20 $(VIEWS)/logs/physical_views.log; exit 1)
	grep "^physical_views:" $(VIEWS)/logs/physical_views.log

$(VIEW).gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@
$(VIEW).spef: $(FLOW_RESULTS)/6_final.def flow/extract_views.tcl
	mkdir -p $(VIEWS)/logs
	DEF=$< SPEF=$@ MACRO_KINDS='$(LAYOUT_MACROS)' openroad -exit -no_init flow/extract_views.tcl > $(VIEWS)/logs/extract_views.log 2>&1 \
		|| (tail -20 $(VIEWS)/logs/extract_views.log; exit 1)
	grep "^extract_views:" $(VIEWS)/logs/extract_views.log
$(VIEW)_bumps.toml: $(FLOW_RESULTS)/bumps.toml
	mkdir -p $(VIEWS)
	cp $< $@
# Constraints that stand alone: each port budget counts from a named
# register near the mean clock arrival, measured at SS on the routed block
$(VIEW)_func.sdc $(VIEW)_shift.sdc: $(VIEW)_%.sdc: $(VIEW_SDC_DIR)/%.sdc $(FLOW_RESULTS)/6_final.def $(VIEW).spef \
		scripts/standalone_sdc.tcl scripts/clock_reference.tcl $(KIT_LIBS)
	mkdir -p $(VIEWS)/logs
	MODE=$* SDC=$< DEF=$(FLOW_RESULTS)/6_final.def SPEF=$(VIEW).spef KIT_DIR=$(BUILD)/kit \
		MACRO_KINDS='$(LAYOUT_MACROS)' VIEWS=$(VIEWS) VIEW_NAME=$(VIEW_NAME) openroad -exit -no_init scripts/standalone_sdc.tcl \
		> $(VIEWS)/logs/standalone_sdc_$*.log 2>&1 || (tail -20 $(VIEWS)/logs/standalone_sdc_$*.log; exit 1)
	grep "^standalone_sdc:" $(VIEWS)/logs/standalone_sdc_$*.log

# The written constraints timed against the project's own at SS and FF,
# and once with a widened budget that must fail
sdc-check: $(VIEW)_func.sdc $(VIEW)_shift.sdc
	status=0; \
	export MACRO_KINDS='$(LAYOUT_MACROS)'; \
	DEF=$(FLOW_RESULTS)/6_final.def SPEF=$(VIEW).spef KIT_DIR=$(BUILD)/kit VIEW_DIR=$(VIEWS) \
		VIEW_NAME=$(VIEW_NAME) SDC_DIR=$(VIEW_SDC_DIR) SDC_WORK=$(VIEWS)/checks/sdc \
		tclsh scripts/sdc_compare.tcl || status=1; \
	DEF=$(FLOW_RESULTS)/6_final.def SPEF=$(VIEW).spef KIT_DIR=$(BUILD)/kit VIEW_DIR=$(VIEWS) \
		VIEW_NAME=$(VIEW_NAME) SDC_DIR=$(VIEW_SDC_DIR) SELFTEST_WORK=$(VIEWS)/checks/sdc_bad \
		scripts/sdc_selftest.sh || status=1; \
	exit $$status

# The abstract read back against the routed layout, the timing views
# against the flat block at every corner, and the written constraints
# against the project's own
view-check: views
	status=0; \
	export TOP=$(TOP) MACRO_KINDS='$(LAYOUT_MACROS)'; \
	DB=$(FLOW_RESULTS)/6_final.odb LEF=$(VIEW).lef VIEW_NAME=$(VIEW_NAME) \
		$(call layout_script,scripts/view_abstract_check.tcl) > $(VIEWS)/logs/view_abstract_check.log 2>&1 \
		|| status=1; \
	grep "^view_abstract_check:" $(VIEWS)/logs/view_abstract_check.log || status=1; \
	VIEW_DIR=$(VIEWS) VIEW_NAME=$(VIEW_NAME) VIEW_WORK=$(VIEWS)/checks/views SDC=$(VIEW_SDC_DIR)/func.sdc \
		KIT_DIR=$(BUILD)/kit tclsh scripts/view_timing_check.tcl || status=1; \
	VIEW_DIR=$(VIEWS) VIEW_NAME=$(VIEW_NAME) VIEW_DB=$(FLOW_RESULTS)/6_final.odb SDC=$(VIEW_SDC_DIR)/func.sdc \
		KIT_DIR=$(BUILD)/kit SELFTEST_WORK=$(VIEWS)/checks/views_bad scripts/view_selftest.sh || status=1; \
	$(MAKE) sdc-check || status=1; \
	exit $$status

early: placed-def
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.def -j 8 --out $(BUILD)/signoff_early/$(LEVEL)

# The level's bump map for sign-off's power sources, copied from the
# flow's bump step with a first line that names this target
bump-map:
	{ echo "# Written by make bump-map LEVEL=$(LEVEL) from the flow's bump map of the $(LAYOUT) layout"; \
		cat $(FLOW_RESULTS)/bumps.toml; } > signoff/$(VIEW_NAME).bumps.toml

# Legal macros and connected supplies in the placed database
place-checks:
	DB=$(FLOW_RESULTS)/3_place.odb KIT_DIR=$(BUILD)/kit MACRO_KINDS='$(LAYOUT_MACROS)' \
		$(call layout_script,flow/place_checks.tcl)

# Floorplan and scan targets of a placed or routed layout, against the
# layout's own settings
FLOORPLAN_DEF ?= $(FLOW_RESULTS)/3_place.def
check-floorplan:
	DEF=$(FLOORPLAN_DEF) LAYOUT_SETTINGS=flow/layout_$(LAYOUT).mk MACRO_KINDS='$(LAYOUT_MACROS)' \
		openroad -exit -no_init scripts/check_floorplan.tcl

# Clock tree structure and insertion delay of a routed layout, with the
# level's own parasitics from its sign-off run
CLOCK_DEF ?= $(FLOW_RESULTS)/6_final.def
CLOCK_SPEF ?= $(SIGNOFF_DIR)/parasitics/SS.spef
CLOCK_CORNER ?= slow
clock-report:
	DEF=$(CLOCK_DEF) SPEF=$(CLOCK_SPEF) CORNER=$(CLOCK_CORNER) KIT_DIR=$(BUILD)/kit MACRO_KINDS='$(LAYOUT_MACROS)' \
		openroad -threads 4 -exit -no_init scripts/clock_tree_report.tcl

# Power of the virus workload by group, from a sign-off run's inputs, with
# the macros' own power from the level's limits (the 833 ps figures for the
# 1,200 MHz grade). The tables by unit, clock gate, register bank and fill
# data bit go to POWER_DETAIL_DIR.
LIMITS := $(patsubst %.toml,%.limits.toml,$(CONFIG))
POWER_DETAIL_DIR ?= $(BUILD)/power_detail/$(LEVEL)
power-groups:
	SIGNOFF_DIR=$(SIGNOFF_DIR) LIMITS=$(LIMITS) POWER_DETAIL_DIR=$(POWER_DETAIL_DIR) \
		openroad -threads 4 -exit -no_init scripts/power_groups.tcl

# The project's own checks on the level's routed layout, for what sign-off
# does not measure. Each one runs, and the target fails if any of them
# failed. Every check takes the netlist's top, defines and macro kinds, and
# the four-state check its synthesized netlist and the design file of the
# layout's first grade. The virus power runs at the clock of each grade
# that the layout serves, from its design file.
CHECKS_DIR := $(BUILD)/checks/$(LAYOUT)
own-checks: constraints
	status=0; \
	export TOP=$(TOP) DEFINES='$(DEFINES)' MACRO_KINDS='$(LAYOUT_MACROS)'; \
	CHECKS=$(CHECKS_DIR) FOUR_STATE_NETLIST=$(NETLIST) DESIGN_JSON=$(DESIGN_$(LAYOUT)_$(firstword $(GRADES_$(LAYOUT)))) \
		scripts/four_state.sh || status=1; \
	CHECKS=$(CHECKS_DIR) SCAN_DB=$(FLOW_RESULTS)/6_final.odb scripts/scan_shift.sh || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(FLOW_RESULTS)/6_final.def || status=1; \
	DEF=$(FLOW_RESULTS)/6_final.def openroad -exit -no_init scripts/slvt_share.tcl || status=1; \
	DEF=$(FLOW_RESULTS)/6_final.def SPEF=$(FLOW_RESULTS)/6_final.spef SDC=$(SDC) \
		openroad -exit -no_init scripts/clock_skew.tcl || status=1; \
	$(foreach grade,$(GRADES_$(LAYOUT)),CHECKS=$(CHECKS_DIR)/$(grade) DESIGN_JSON=$(DESIGN_$(LAYOUT)_$(grade)) \
		POWER_RESULTS=$(FLOW_RESULTS) SDC=$(BUILD)/constraints/$(grade)/func.sdc scripts/virus_power.sh \
		|| status=1;) \
	$(MAKE) final-equivalence || status=1; \
	exit $$status

# The routed netlist of the level's layout proved equal to the RTL
final-equivalence:
	$(MAKE) equivalence EQUIV_DB=$(FLOW_RESULTS)/6_final.odb EQUIV_NAME=equivalence_$(LAYOUT)_final


# Whole sign-off from a clean build: one synthesis, both layouts to GDS
# side by side, the L at both grades side by side, then the rectangle
# while the L's own checks run, then the rectangle's own checks. Three
# whole sign-offs at once would take more cores than the machine has.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, each level under its own
# configuration's name.
SIGNOFF_JOBS ?= 5
SIGNOFF_JOBS_RECT ?= 10
signoff: constraints
	$(MAKE) synth
	status=0; \
	$(MAKE) final LEVEL=glomma_cdp_1200 > $(BUILD)/final_main.log 2>&1 & main=$$!; \
	$(MAKE) final LEVEL=glomma_cdp_rect > $(BUILD)/final_rect.log 2>&1 & rect=$$!; \
	wait $$main || { tail -20 $(BUILD)/final_main.log; status=1; }; \
	wait $$rect || { tail -20 $(BUILD)/final_rect.log; status=1; }; \
	exit $$status
	status=0; \
	signoff run $(CONFIG_1200) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_1200.log 2>&1 & fast=$$!; \
	signoff run $(CONFIG_1060) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_1060.log 2>&1 & slow=$$!; \
	wait $$fast || status=1; \
	wait $$slow || status=1; \
	cat $(BUILD)/signoff_1200.log $(BUILD)/signoff_1060.log; \
	signoff run $(CONFIG_glomma_cdp_rect) -j $(SIGNOFF_JOBS_RECT) $(SIGNOFF_ARGS) \
		> $(BUILD)/signoff_rect.log 2>&1 & rect=$$!; \
	$(MAKE) own-checks LEVEL=glomma_cdp_1200 > $(BUILD)/own_checks_main.log 2>&1 || status=1; \
	wait $$rect || status=1; \
	cat $(BUILD)/signoff_rect.log $(BUILD)/own_checks_main.log; \
	$(MAKE) own-checks LEVEL=glomma_cdp_rect || status=1; \
	exit $$status

# Landing checks: the function checks of both grades and of the 2,048-entry
# derivative side by side, the 64-set netlist against release 2.2's and the
# derivative's TLB in lockstep with the flop-reading one, the flow through
# placement for all three layouts, the placed netlists' equivalence with the
# RTL, sign-off's early check and the floorplan targets of each layout, then
# the testbench on more seeds
ci: constraints
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run $(CONFIG_1200) --only lock,design,bench,coverage,mutants -j 5 \
		--out $(BUILD)/signoff/ci_function_1200 > $(BUILD)/signoff/ci_function_1200.log 2>&1 & fast=$$!; \
	signoff run $(CONFIG_1060) --only lock,design,bench -j 3 \
		--out $(BUILD)/signoff/ci_function_1060 > $(BUILD)/signoff/ci_function_1060.log 2>&1 & slow=$$!; \
	signoff run $(CONFIG_glomma_cdp_tlb2k) --only lock,design,bench,coverage,mutants -j 6 \
		--out $(BUILD)/signoff/ci_function_tlb2k > $(BUILD)/signoff/ci_function_tlb2k.log 2>&1 & tlb2k=$$!; \
	wait $$fast || status=1; \
	wait $$slow || status=1; \
	wait $$tlb2k || status=1; \
	cat $(BUILD)/signoff/ci_function_1200.log $(BUILD)/signoff/ci_function_1060.log \
		$(BUILD)/signoff/ci_function_tlb2k.log; \
	exit $$status
	$(MAKE) synth
	$(MAKE) synth LEVEL=glomma_cdp_tlb2k
	$(MAKE) release-2-2-netlist
	$(MAKE) tlb-lockstep
	status=0; \
	$(MAKE) place LEVEL=glomma_cdp_1200 > $(BUILD)/place_main.log 2>&1 & main=$$!; \
	$(MAKE) place LEVEL=glomma_cdp_rect > $(BUILD)/place_rect.log 2>&1 & rect=$$!; \
	wait $$main || status=1; \
	wait $$rect || status=1; \
	tail -5 $(BUILD)/place_main.log $(BUILD)/place_rect.log; \
	exit $$status
	status=0; \
	$(MAKE) place LEVEL=glomma_cdp_tlb2k > $(BUILD)/place_tlb2k.log 2>&1 & tlb2k=$$!; \
	$(MAKE) place-checks LEVEL=glomma_cdp_1200 || status=1; \
	$(MAKE) place-checks LEVEL=glomma_cdp_rect || status=1; \
	$(MAKE) equivalence || status=1; \
	wait $$tlb2k || status=1; \
	tail -5 $(BUILD)/place_tlb2k.log; \
	exit $$status
	$(MAKE) place-checks LEVEL=glomma_cdp_tlb2k
	$(MAKE) equivalence LEVEL=glomma_cdp_tlb2k EQUIV_NAME=equivalence_tlb2k_placed
	signoff run $(CONFIG_1200) --early $(FLOW_RESULTS_main)/3_place.def -j 8 --out $(BUILD)/signoff/ci_early
	signoff run $(CONFIG_glomma_cdp_rect) --early $(FLOW_RESULTS_rect)/3_place.def -j 8 \
		--out $(BUILD)/signoff/ci_early_rect
	signoff run $(CONFIG_glomma_cdp_tlb2k) --early $(FLOW_RESULTS_tlb2k)/3_place.def -j 8 \
		--out $(BUILD)/signoff/ci_early_tlb2k
	$(MAKE) check-floorplan LEVEL=glomma_cdp_1200
	$(MAKE) check-floorplan LEVEL=glomma_cdp_rect
	$(MAKE) check-floorplan LEVEL=glomma_cdp_tlb2k
	$(MAKE) seeds

# The 64-set netlist against release 2.2's, and after make final of both
# layouts their routed DEFs, byte for byte
release-2-2-netlist: $(SYNTH_DIR_main)/$(TOP_main).v
	scripts/release_2_2_check.sh netlist $(SYNTH_DIR_main)/$(TOP_main).v
release-2-2-layouts:
	scripts/release_2_2_check.sh main $(FLOW_RESULTS_main)/6_final.def rect $(FLOW_RESULTS_rect)/6_final.def

# The 12 testbench runs at 64 sets, at release 2.2 and now: closing line,
# counters and FIGURE lines of each, against the committed record
# (BENCH_EQUAL=record writes it anew)
BENCH_EQUAL ?= check
bench-equal:
	python3 tests/bench_equal/bench_equal.py $(BENCH_EQUAL) --work $(BUILD)/bench_equal

# The 256-set TLB in lockstep with the flop-reading TLB of the first
# parameterized RTL, on random traffic and with planted faults
tlb-lockstep:
	tests/tlb_lockstep/run_lockstep.sh $(BUILD)/tlb_lockstep

# Proofs that the two surviving mutants change no output
mutant-proofs:
	tests/mutant_proofs/prove_all.sh $(BUILD)/mutant_proofs

# Proofs that the RTL timing fixes keep the next state of 1.2, each seen to
# fail on a planted bug
rtl-proofs:
	tests/rtl_proofs/prove_all.sh $(BUILD)/rtl_proofs

clean:
	rm -rf $(BUILD)/synth $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
