# glomma_cdp build

include tools/tools.mk

ROOT := $(abspath .)
BUILD := $(ROOT)/build
VARIANT ?= main
NETLIST ?= $(BUILD)/synth/glomma_cdp.v
RTL := rtl/cdp_pkg.sv $(filter-out rtl/cdp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_KINDS := fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256
KIT_LIBS := $(foreach kind,$(MACRO_KINDS),$(BUILD)/kit/$(kind).lib)

# Sign-off configurations and design files of the two grades
CONFIG_1200 := signoff/glomma_cdp_1200.toml
CONFIG_1060 := signoff/glomma_cdp.toml
DESIGN_1200 := design.json
DESIGN_1060 := design_1060.json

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
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(VARIANT) NETLIST=$(NETLIST) KIT_DIR=$(BUILD)/kit \
	FUNC_SDC=$(SDC) OPENROAD_EXE=$(LAYOUT_TOOL) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: all kit constraints synth seeds floorplan place cts route final placed-def placed-timing path-classes pictures \
	ir-maps views view-check sdc-check early signoff check-floorplan place-checks own-checks clock-report \
	power-groups mutant-proofs rtl-proofs ci clean

include tools/equivalence.mk

all: final

# Macro Liberty without power
kit: $(KIT_LIBS)
$(KIT_LIBS): scripts/macro_liberty.tcl
	tclsh scripts/macro_liberty.tcl $(BUILD)/kit

# Synthesis at the layout's grade
synth: $(BUILD)/synth/glomma_cdp.v
$(BUILD)/synth/glomma_cdp.v: $(RTL) $(SDC) tools/synth.tcl $(KIT_LIBS)
	mkdir -p $(BUILD)/synth
	KIT_DIR=$(BUILD)/kit $(call synthesize,$(BUILD)/synth,$(SDC),$(RTL)) \
		> $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	@$(call synth_summary,$(BUILD)/synth/synth.log)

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
	DB=$(FLOW_RESULTS)/3_place.odb SDC=$(FLOW_RESULTS)/3_place.sdc KIT_DIR=$(BUILD)/kit \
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
	DB=$(FLOW_RESULTS)/$(CLASS_STAGE).odb SDC=$(SDC) KIT_DIR=$(BUILD)/kit OUT=$(CLASS_OUT) \
		SPEF=$(if $(filter 6_final,$(CLASS_STAGE)),$(FLOW_RESULTS)/6_final.spef) \
		$(call layout_script,scripts/path_classes.tcl) > $(CLASS_OUT)/path_classes.log 2>&1 \
		|| (tail -20 $(CLASS_OUT)/path_classes.log; exit 1)
	grep "^path_classes:" $(CLASS_OUT)/path_classes.log

# Layout pictures of the placed and the final block, cells coloured by unit
pictures:
	mkdir -p $(BUILD)/pictures
	for stage in 3_place 6_final; do \
		DEF=$(FLOW_RESULTS)/$$stage.def PICTURE=$(BUILD)/pictures/glomma_cdp_$$stage.png \
		QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/layout_overview.py || exit 1; \
	done

# IR drop maps of the virus case, from a sign-off run's voltage files: at
# the virus power against its 2.4% limit, and at 1.25 times it against the
# requirement's 3%. Static drop scales with the current.
IR_DIR ?= $(BUILD)/signoff/glomma_cdp_1200/ir
IR_CONFIG ?= signoff/glomma_cdp_1200.toml
$(IR_DIR)/VDD.voltage.csv $(IR_DIR)/VSS.voltage.csv &:
	signoff run $(IR_CONFIG) --only power,ir -j 8 --out $(dir $(IR_DIR))
ir-maps: $(IR_DIR)/VDD.voltage.csv $(IR_DIR)/VSS.voltage.csv
	mkdir -p $(BUILD)/pictures
	for net in VDD VSS; do \
		tclsh scripts/ir_map.tcl $(IR_DIR)/$$net.voltage.csv $(BUILD)/pictures/glomma_cdp_ir_$$net.png 1.0 2.4 \
			|| exit 1; \
		tclsh scripts/ir_map.tcl $(IR_DIR)/$$net.voltage.csv $(BUILD)/pictures/glomma_cdp_ir_$${net}_125.png \
			1.25 3.0 || exit 1; \
	done
	python3 scripts/ir_spots.py $(IR_DIR)

# Hand-off views of the routed block, made from the flow's results after
# make final. The parasitics are extracted from the DEF by OpenROAD, as
# sign-off extracts them, and every corner's timing view is written from
# them in a session of its own.
VIEWS ?= $(BUILD)/views
VIEW_SDC_DIR ?= $(SDC_DIR)
VIEW_CORNERS := slow typical fast
VIEW_FILES := $(VIEWS)/glomma_cdp.gds $(VIEWS)/glomma_cdp.lef $(VIEWS)/glomma_cdp.v \
	$(VIEWS)/glomma_cdp_physical.v $(VIEWS)/glomma_cdp.spef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/glomma_cdp_$(corner).lib) \
	$(VIEWS)/glomma_cdp_func.sdc $(VIEWS)/glomma_cdp_shift.sdc $(VIEWS)/glomma_cdp_bumps.toml
views: $(VIEW_FILES) ir-maps
	cp $(BUILD)/pictures/glomma_cdp_ir_*.png $(VIEWS)/

$(VIEWS)/glomma_cdp_%.lib: $(FLOW_RESULTS)/6_final.odb $(VIEWS)/glomma_cdp.spef $(VIEW_SDC_DIR)/func.sdc \
		flow/block_views.tcl $(KIT_LIBS)
	mkdir -p $(VIEWS)/logs
	CORNER=$* DB=$(FLOW_RESULTS)/6_final.odb SPEF=$(VIEWS)/glomma_cdp.spef \
		SDC=$(VIEW_SDC_DIR)/func.sdc KIT_DIR=$(BUILD)/kit VIEWS=$(VIEWS) \
		$(call layout_script,flow/block_views.tcl) > $(VIEWS)/logs/glomma_cdp_$*.log 2>&1 \
		|| (tail -20 $(VIEWS)/logs/glomma_cdp_$*.log; exit 1)
	grep -E "^(worst slack|block_views:)" $(VIEWS)/logs/glomma_cdp_$*.log

$(VIEWS)/glomma_cdp.lef $(VIEWS)/glomma_cdp.v $(VIEWS)/glomma_cdp_physical.v &: \
		$(FLOW_RESULTS)/6_final.odb flow/physical_views.tcl
	mkdir -p $(VIEWS)/logs
	DB=$(FLOW_RESULTS)/6_final.odb VIEWS=$(VIEWS) \
		$(call layout_script,flow/physical_views.tcl) > $(VIEWS)/logs/physical_views.log 2>&1 \
		|| (tail -20 $(VIEWS)/logs/physical_views.log; exit 1)
	grep "^physical_views:" $(VIEWS)/logs/physical_views.log

$(VIEWS)/glomma_cdp.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/glomma_cdp.spef: $(FLOW_RESULTS)/6_final.def flow/extract_views.tcl
	mkdir -p $(VIEWS)/logs
	DEF=$< SPEF=$@ openroad -exit -no_init flow/extract_views.tcl > $(VIEWS)/logs/extract_views.log 2>&1 \
		|| (tail -20 $(VIEWS)/logs/extract_views.log; exit 1)
	grep "^extract_views:" $(VIEWS)/logs/extract_views.log
$(VIEWS)/glomma_cdp_bumps.toml: $(FLOW_RESULTS)/bumps.toml
	mkdir -p $(VIEWS)
	cp $< $@
# Constraints that stand alone: each port budget counts from a named
# register near the mean clock arrival, measured at SS on the routed block
$(VIEWS)/glomma_cdp_%.sdc: $(VIEW_SDC_DIR)/%.sdc $(FLOW_RESULTS)/6_final.def $(VIEWS)/glomma_cdp.spef \
		scripts/standalone_sdc.tcl scripts/clock_reference.tcl $(KIT_LIBS)
	mkdir -p $(VIEWS)/logs
	MODE=$* SDC=$< DEF=$(FLOW_RESULTS)/6_final.def SPEF=$(VIEWS)/glomma_cdp.spef KIT_DIR=$(BUILD)/kit \
		VIEWS=$(VIEWS) openroad -exit -no_init scripts/standalone_sdc.tcl \
		> $(VIEWS)/logs/standalone_sdc_$*.log 2>&1 || (tail -20 $(VIEWS)/logs/standalone_sdc_$*.log; exit 1)
	grep "^standalone_sdc:" $(VIEWS)/logs/standalone_sdc_$*.log

# The written constraints timed against the project's own at SS and FF,
# and once with a widened budget that must fail
sdc-check: $(VIEWS)/glomma_cdp_func.sdc $(VIEWS)/glomma_cdp_shift.sdc
	status=0; \
	DEF=$(FLOW_RESULTS)/6_final.def SPEF=$(VIEWS)/glomma_cdp.spef KIT_DIR=$(BUILD)/kit VIEW_DIR=$(VIEWS) \
		SDC_DIR=$(VIEW_SDC_DIR) SDC_WORK=$(VIEWS)/checks/sdc tclsh scripts/sdc_compare.tcl || status=1; \
	DEF=$(FLOW_RESULTS)/6_final.def SPEF=$(VIEWS)/glomma_cdp.spef KIT_DIR=$(BUILD)/kit VIEW_DIR=$(VIEWS) \
		SDC_DIR=$(VIEW_SDC_DIR) scripts/sdc_selftest.sh || status=1; \
	exit $$status

# The abstract read back against the routed layout, the timing views
# against the flat block at every corner, and the written constraints
# against the project's own
view-check: views
	status=0; \
	DB=$(FLOW_RESULTS)/6_final.odb LEF=$(VIEWS)/glomma_cdp.lef \
		$(call layout_script,scripts/view_abstract_check.tcl) > $(VIEWS)/logs/view_abstract_check.log 2>&1 \
		|| status=1; \
	grep "^view_abstract_check:" $(VIEWS)/logs/view_abstract_check.log || status=1; \
	VIEW_DIR=$(VIEWS) VIEW_WORK=$(VIEWS)/checks/views SDC=$(VIEW_SDC_DIR)/func.sdc KIT_DIR=$(BUILD)/kit \
		tclsh scripts/view_timing_check.tcl || status=1; \
	VIEW_DIR=$(VIEWS) SDC=$(VIEW_SDC_DIR)/func.sdc KIT_DIR=$(BUILD)/kit scripts/view_selftest.sh || status=1; \
	$(MAKE) sdc-check || status=1; \
	exit $$status

early: placed-def
	signoff run $(CONFIG_1200) --early $(FLOW_RESULTS)/3_place.def -j 8 --out $(BUILD)/signoff_early

# Legal macros and connected supplies in the placed database
place-checks:
	DB=$(FLOW_RESULTS)/3_place.odb KIT_DIR=$(BUILD)/kit $(call layout_script,flow/place_checks.tcl)

# Floorplan and scan targets of a placed or routed layout
FLOORPLAN_DEF ?= $(FLOW_RESULTS)/3_place.def
check-floorplan:
	DEF=$(FLOORPLAN_DEF) openroad -exit -no_init scripts/check_floorplan.tcl

# Clock tree structure and insertion delay of a routed layout
CLOCK_DEF ?= $(FLOW_RESULTS)/6_final.def
CLOCK_SPEF ?= $(BUILD)/signoff/glomma_cdp_1200/parasitics/SS.spef
CLOCK_CORNER ?= slow
clock-report:
	DEF=$(CLOCK_DEF) SPEF=$(CLOCK_SPEF) CORNER=$(CLOCK_CORNER) KIT_DIR=$(BUILD)/kit \
		openroad -threads 4 -exit -no_init scripts/clock_tree_report.tcl

# Power of the virus workload by group, from a sign-off run's inputs
SIGNOFF_DIR ?= $(BUILD)/signoff/glomma_cdp_1200
power-groups:
	SIGNOFF_DIR=$(SIGNOFF_DIR) openroad -threads 4 -exit -no_init scripts/power_groups.tcl

# The project's own checks on the routed layout, for what sign-off does not
# measure. Each one runs, and the target fails if any of them failed. The
# virus power runs at each grade's clock, from its design file.
own-checks: constraints
	status=0; \
	scripts/four_state.sh || status=1; \
	scripts/scan_shift.sh || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(FLOW_RESULTS)/6_final.def || status=1; \
	DEF=$(FLOW_RESULTS)/6_final.def openroad -exit -no_init scripts/slvt_share.tcl || status=1; \
	DEF=$(FLOW_RESULTS)/6_final.def SPEF=$(FLOW_RESULTS)/6_final.spef SDC=$(SDC) \
		openroad -exit -no_init scripts/clock_skew.tcl || status=1; \
	$(foreach grade,$(GRADES),CHECKS=$(BUILD)/checks/$(grade) DESIGN_JSON=$(DESIGN_$(grade)) \
		SDC=$(BUILD)/constraints/$(grade)/func.sdc scripts/virus_power.sh || status=1;) \
	exit $$status


# Whole sign-off from a clean build, at both grades side by side, then the
# project's own checks. SIGNOFF_ARGS=--record renews runs/signoff.csv,
# each grade under its own configuration's name.
SIGNOFF_JOBS ?= 5
signoff: final constraints
	status=0; \
	signoff run $(CONFIG_1200) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_1200.log 2>&1 & fast=$$!; \
	signoff run $(CONFIG_1060) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_1060.log 2>&1 & slow=$$!; \
	wait $$fast || status=1; \
	wait $$slow || status=1; \
	cat $(BUILD)/signoff_1200.log $(BUILD)/signoff_1060.log; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Landing checks: the function checks at both grades side by side, the
# flow through placement, the placed netlist's equivalence with the RTL,
# sign-off's early check and the floorplan targets, then the testbench on
# more seeds
ci: constraints
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run $(CONFIG_1200) --only lock,design,bench,coverage,mutants -j 7 \
		--out $(BUILD)/signoff/ci_function_1200 > $(BUILD)/signoff/ci_function_1200.log 2>&1 & fast=$$!; \
	signoff run $(CONFIG_1060) --only lock,design,bench -j 7 \
		--out $(BUILD)/signoff/ci_function_1060 > $(BUILD)/signoff/ci_function_1060.log 2>&1 & slow=$$!; \
	wait $$fast || status=1; \
	wait $$slow || status=1; \
	cat $(BUILD)/signoff/ci_function_1200.log $(BUILD)/signoff/ci_function_1060.log; \
	exit $$status
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) place-checks
	$(MAKE) equivalence
	signoff run $(CONFIG_1200) --early $(FLOW_RESULTS)/3_place.def -j 8 --out $(BUILD)/signoff/ci_early
	$(MAKE) check-floorplan
	$(MAKE) seeds

# Proofs that the two surviving mutants change no output
mutant-proofs:
	tests/mutant_proofs/prove_all.sh $(BUILD)/mutant_proofs

# Proofs that the RTL timing fixes keep the next state of 1.2, each seen to
# fail on a planted bug
rtl-proofs:
	tests/rtl_proofs/prove_all.sh $(BUILD)/rtl_proofs

clean:
	rm -rf $(BUILD)/synth $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
