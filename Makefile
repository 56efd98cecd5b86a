# glomma_cdp build

include tools/tools.mk

ROOT := $(abspath .)
BUILD := $(ROOT)/build
VARIANT ?= main
NETLIST ?= $(BUILD)/synth/glomma_cdp.v
RTL := rtl/cdp_pkg.sv $(filter-out rtl/cdp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_KINDS := fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256
KIT_LIBS := $(foreach kind,$(MACRO_KINDS),$(BUILD)/kit/$(kind).lib)

# Release 1.2 change: a patched copy of the RTL, testbench and model
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/stop.patch eco/reset_done.patch eco/bench.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

# Layout flow
FLOW_WORK := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/glomma_cdp/$(VARIANT)
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(VARIANT) NETLIST=$(NETLIST) KIT_DIR=$(BUILD)/kit \
	OPENROAD_EXE=$(LAYOUT_TOOL) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: all kit synth eco-sources eco-synth eco-seeds eco-layout eco-timing eco-checks eco-picture \
	eco-views eco-view-check eco-sdc-check floorplan place cts route final placed-def placed-timing pictures ir-maps views view-check sdc-check early \
	signoff check-floorplan place-checks own-checks clock-report power-groups mutant-proofs ci clean

include tools/equivalence.mk

all: final

# Macro Liberty without power
kit: $(KIT_LIBS)
$(KIT_LIBS): scripts/macro_liberty.tcl
	tclsh scripts/macro_liberty.tcl $(BUILD)/kit

# Synthesis
synth: $(BUILD)/synth/glomma_cdp.v
$(BUILD)/synth/glomma_cdp.v: $(RTL) constraints/func.sdc tools/synth.tcl $(KIT_LIBS)
	mkdir -p $(BUILD)/synth
	KIT_DIR=$(BUILD)/kit $(call synthesize,$(BUILD)/synth,constraints/func.sdc,$(RTL)) \
		> $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	@$(call synth_summary,$(BUILD)/synth/synth.log)

# Copy the 1.1 sources and apply the change's patches in order. The list of
# patches is kept in a file that changes only with the list, so that a
# shorter list rebuilds the copy too.
ECO_LIST := $(ECO)/patches.txt
$(shell mkdir -p $(ECO) && echo '$(ECO_PATCHES)' | cmp -s - $(ECO_LIST) || echo '$(ECO_PATCHES)' > $(ECO_LIST))
eco-sources: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(RTL) $(wildcard tb/*.sv tb/*.svh tb/macros/*) model/cdp_model.sv $(ECO_PATCHES) $(ECO_LIST)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		echo "eco-sources: $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

# Synthesis of the patched RTL, the reference of the changed layout
eco-synth: $(ECO)/synth/glomma_cdp.v
$(ECO)/synth/glomma_cdp.v: $(ECO_SRC)/applied constraints/func.sdc tools/synth.tcl $(KIT_LIBS)
	mkdir -p $(ECO)/synth
	KIT_DIR=$(BUILD)/kit $(call synthesize,$(ECO)/synth,constraints/func.sdc,$(ECO_RTL)) \
		> $(ECO)/synth/synth.log 2>&1 || (tail -20 $(ECO)/synth/synth.log; exit 1)
	@$(call synth_summary,$(ECO)/synth/synth.log)

# The patched testbench on four more seeds, each of which sets the traffic
# and the block's start state. SEEDS="..." picks others.
eco-seeds: $(ECO_SRC)/applied
	CHECKS=$(ECO)/checks scripts/bench_seeds.sh

# Seed the flow with the synthesized netlist and the functional constraints.
# The flow is told that these two files are old, so remove every later
# result whenever one of them changes.
$(FLOW_RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	cp $(NETLIST) $@
$(FLOW_RESULTS)/1_2_yosys.sdc: constraints/func.sdc
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	cp constraints/func.sdc $@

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

# Release 1.2 change in metal only. It starts from the 1.1 layout that make
# final rebuilds, which must be the recorded one, and ends as a layout
# variant of its own, reported and streamed by the flow.
BASE_RESULTS := $(FLOW_WORK)/results/asap7/glomma_cdp/main
ECO_RESULTS := $(FLOW_WORK)/results/asap7/glomma_cdp/eco
ECO_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco NETLIST=$(NETLIST) KIT_DIR=$(BUILD)/kit \
	OPENROAD_EXE=$(LAYOUT_TOOL) DONT_USE_CELLS='$(FLOW_DONT_USE)'
eco-layout: final
	mkdir -p $(ECO_RESULTS)
	DB=$(BASE_RESULTS)/6_final.odb DEF=$(ECO_RESULTS)/base_check.def \
		$(call layout_script,flow/write_def.tcl) > $(ECO_RESULTS)/base_check.log 2>&1
	for def in $(BASE_RESULTS)/6_final.def $(ECO_RESULTS)/base_check.def; do \
		sum=$$(grep -v '^#' $$def | sha256sum | cut -d' ' -f1); \
		if [ "$$sum" != "$$(cat eco/base.sha256)" ]; then \
			echo "eco-layout: FAIL, $$def is not the recorded 1.1 layout"; exit 1; \
		fi; \
		echo "eco-layout: $$def is the recorded 1.1 layout"; \
	done
	BASE_DB=$(BASE_RESULTS)/6_final.odb ECO_DB=$(ECO_RESULTS)/6_1_fill.odb NET_LAYERS_TCL=$(NET_LAYERS_TCL) \
		$(call layout_script,eco/stop_eco.tcl) > $(ECO_RESULTS)/stop_eco.log 2>&1 \
		|| (tail -20 $(ECO_RESULTS)/stop_eco.log; exit 1)
	grep "^stop_eco:" $(ECO_RESULTS)/stop_eco.log
	cat $(BASE_RESULTS)/6_final.sdc constraints/func_eco.sdc > $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(BASE_RESULTS)/bumps.toml $(ECO_RESULTS)/bumps.toml
	$(ECO_FLOW) do-6_report do-gds

# Timing of the changed layout through its new gates, at SS and FF
eco-timing:
	DB=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_RESULTS)/6_final.spef KIT_DIR=$(BUILD)/kit \
		SDC_FILES="constraints/func.sdc constraints/func_eco.sdc" \
		$(call layout_script,eco/eco_timing.tcl)

# Hand-off views of the changed layout, with the change's exception in its
# functional constraints
$(ECO)/constraints/func.sdc: constraints/func.sdc constraints/func_eco.sdc
	mkdir -p $(dir $@)
	cat $^ > $@
$(ECO)/constraints/shift.sdc: constraints/shift.sdc
	mkdir -p $(dir $@)
	cp $< $@
ECO_VIEW_ARGS = VARIANT=eco VIEWS=$(BUILD)/views_eco VIEW_SDC_DIR=$(ECO)/constraints \
	IR_DIR=$(BUILD)/signoff/glomma_cdp-eco/ir IR_CONFIG=signoff/glomma_cdp_eco.toml
eco-views: $(ECO)/constraints/func.sdc $(ECO)/constraints/shift.sdc
	$(MAKE) views $(ECO_VIEW_ARGS)
eco-view-check: $(ECO)/constraints/func.sdc $(ECO)/constraints/shift.sdc
	$(MAKE) view-check $(ECO_VIEW_ARGS)
eco-sdc-check: $(ECO)/constraints/func.sdc $(ECO)/constraints/shift.sdc
	$(MAKE) sdc-check $(ECO_VIEW_ARGS)

# Placed layout as DEF, for sign-off's early run and for pictures
placed-def:
	DB=$(FLOW_RESULTS)/3_place.odb DEF=$(FLOW_RESULTS)/3_place.def \
		$(call layout_script,flow/write_def.tcl)

# Timing of the placed database
placed-timing:
	DB=$(FLOW_RESULTS)/3_place.odb SDC=$(FLOW_RESULTS)/3_place.sdc KIT_DIR=$(BUILD)/kit \
		$(call layout_script,flow/placed_timing.tcl) > $(FLOW_RESULTS)/placed_timing.txt
	grep -E "^(tns|wns|worst|failing)" $(FLOW_RESULTS)/placed_timing.txt

# Layout pictures of the placed and the final block, cells coloured by unit
pictures:
	mkdir -p $(BUILD)/pictures
	for stage in 3_place 6_final; do \
		DEF=$(FLOW_RESULTS)/$$stage.def PICTURE=$(BUILD)/pictures/glomma_cdp_$$stage.png \
		QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/layout_overview.py || exit 1; \
	done

# Close-up of the 1.2 change: its routed DEF, the spares in use and the
# nets that it changed
ECO_SPARES ?= spare_nand2_5 spare_nor2_5
ECO_NETS ?= eco_bist_failure eco_scan_enable _031675_ _010803_ _031584_ spare_low_5
eco-picture:
	mkdir -p $(BUILD)/pictures
	DEF=$(ECO_RESULTS)/6_final.def PICTURE=$(BUILD)/pictures/glomma_cdp_eco.png \
		SPARES='$(ECO_SPARES)' NETS='$(ECO_NETS)' TITLE='Release 1.2: stop after a failed memory test, in metal only' \
		QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/eco_picture.py
	DEF=$(ECO_RESULTS)/6_final.def PICTURE=$(BUILD)/pictures/glomma_cdp_eco_overview.png \
		QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/layout_overview.py

# IR drop maps of the virus case, from a sign-off run's voltage files: at
# the virus power against its 2.4% limit, and at 1.25 times it against the
# requirement's 3%. Static drop scales with the current.
IR_DIR ?= $(BUILD)/signoff/glomma_cdp/ir
IR_CONFIG ?= signoff/glomma_cdp.toml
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
VIEW_SDC_DIR ?= constraints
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
	VIEW_DIR=$(VIEWS) scripts/view_selftest.sh || status=1; \
	$(MAKE) sdc-check || status=1; \
	exit $$status

early: placed-def
	signoff run signoff/glomma_cdp.toml --early $(FLOW_RESULTS)/3_place.def -j 8 --out $(BUILD)/signoff_early

# Legal macros and connected supplies in the placed database
place-checks:
	DB=$(FLOW_RESULTS)/3_place.odb KIT_DIR=$(BUILD)/kit $(call layout_script,flow/place_checks.tcl)

# Floorplan and scan targets of a placed or routed layout
FLOORPLAN_DEF ?= $(FLOW_RESULTS)/3_place.def
check-floorplan:
	DEF=$(FLOORPLAN_DEF) openroad -exit -no_init scripts/check_floorplan.tcl

# Clock tree structure and insertion delay of a routed layout
CLOCK_DEF ?= $(FLOW_RESULTS)/6_final.def
CLOCK_SPEF ?= $(BUILD)/signoff/glomma_cdp/parasitics/SS.spef
CLOCK_CORNER ?= slow
clock-report:
	DEF=$(CLOCK_DEF) SPEF=$(CLOCK_SPEF) CORNER=$(CLOCK_CORNER) KIT_DIR=$(BUILD)/kit \
		openroad -threads 4 -exit -no_init scripts/clock_tree_report.tcl

# Power of the virus workload by group, from a sign-off run's inputs
SIGNOFF_DIR ?= $(BUILD)/signoff/glomma_cdp
power-groups:
	SIGNOFF_DIR=$(SIGNOFF_DIR) openroad -threads 4 -exit -no_init scripts/power_groups.tcl

# The project's own checks on the routed layout, for what sign-off does not
# measure. Each one runs, and the target fails if any of them failed.
own-checks:
	status=0; \
	scripts/four_state.sh || status=1; \
	scripts/scan_shift.sh || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(FLOW_RESULTS)/6_final.def || status=1; \
	DEF=$(FLOW_RESULTS)/6_final.def openroad -exit -no_init scripts/slvt_share.tcl || status=1; \
	DEF=$(FLOW_RESULTS)/6_final.def SPEF=$(FLOW_RESULTS)/6_final.spef \
		openroad -exit -no_init scripts/clock_skew.tcl || status=1; \
	scripts/virus_power.sh || status=1; \
	exit $$status

# The same checks on the changed layout of release 1.2, with the patched
# sources
eco-checks:
	status=0; \
	CHECKS=$(ECO)/checks DESIGN_JSON=eco/design.json FOUR_STATE_NETLIST=$(ECO)/synth/glomma_cdp.v \
		scripts/four_state.sh || status=1; \
	CHECKS=$(ECO)/checks scripts/scan_shift.sh $(ECO_RESULTS)/6_final.v || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(ECO_RESULTS)/6_final.def || status=1; \
	DEF=$(ECO_RESULTS)/6_final.def openroad -exit -no_init scripts/slvt_share.tcl || status=1; \
	DEF=$(ECO_RESULTS)/6_final.def SPEF=$(ECO_RESULTS)/6_final.spef \
		openroad -exit -no_init scripts/clock_skew.tcl || status=1; \
	CHECKS=$(ECO)/checks POWER_RESULTS=$(ECO_RESULTS) DESIGN_JSON=eco/design.json \
		scripts/virus_power.sh || status=1; \
	exit $$status

# Whole sign-off from a clean build, of the 1.1 layout and of its 1.2
# change, then the project's own checks on both. SIGNOFF_ARGS=--record
# renews runs/signoff.csv.
signoff: final eco-layout eco-synth
	status=0; \
	signoff run signoff/glomma_cdp.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	signoff run signoff/glomma_cdp_eco.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# Landing checks: the function checks of the 1.1 sources and of the 1.2
# patched copy side by side, the flow through placement, the placed
# netlist's equivalence with the RTL, sign-off's early check and the
# floorplan targets, then the patched testbench on more seeds and the
# patched RTL's synthesis proved equal to it
ci: eco-sources
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run signoff/glomma_cdp.toml --only lock,design,bench,coverage,mutants -j 7 \
		--out $(BUILD)/signoff/ci_function > $(BUILD)/signoff/ci_function.log 2>&1 & base=$$!; \
	signoff run signoff/glomma_cdp_eco.toml --only lock,design,bench,coverage,mutants -j 7 \
		--out $(BUILD)/signoff/ci_eco_function > $(BUILD)/signoff/ci_eco_function.log 2>&1 & change=$$!; \
	wait $$base || status=1; \
	wait $$change || status=1; \
	cat $(BUILD)/signoff/ci_function.log $(BUILD)/signoff/ci_eco_function.log; \
	exit $$status
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) place-checks
	$(MAKE) equivalence
	signoff run signoff/glomma_cdp.toml --early $(FLOW_RESULTS)/3_place.def -j 8 --out $(BUILD)/signoff/ci_early
	$(MAKE) check-floorplan
	$(MAKE) eco-seeds
	$(MAKE) eco-equivalence

# Proofs that the two surviving mutants change no output
mutant-proofs:
	tests/mutant_proofs/prove_all.sh $(BUILD)/mutant_proofs

clean:
	rm -rf $(BUILD)/synth $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
