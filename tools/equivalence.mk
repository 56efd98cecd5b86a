# Equivalence of the placed netlist and the RTL

EQUIV_DB ?= $(FLOW_RESULTS)/3_place.odb
EQUIV_NAME ?= eqcheck
EQUIV_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/$(EQUIV_NAME)
# A netlist to prove in place of the placed database's, the RTL and the
# synthesis hints
EQUIV_NETLIST ?=
EQUIV_SOURCES ?= $(RTL)
EQUIV_HINTS ?= $(SYNTH_DIR)/hints
EQUIV_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
# A sed script applied to the netlist, for the check's own bad input
EQUIV_EDIT ?=

.PHONY: equivalence
equivalence: $(KIT_LIBS)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in/lib

# Write the placed netlist and take its scan outputs off
	$(if $(EQUIV_NETLIST),cp $(EQUIV_NETLIST),tools/write_netlist.sh $(EQUIV_DB)) $(EQUIV_DIR)/in/placed.v
	sed -E -e '/^ +scan_out,$$/d' -e 's/, scan_out\);$$/);/' -e 's/^ +output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
		$(if $(EQUIV_EDIT),-f $(EQUIV_EDIT)) $(EQUIV_DIR)/in/placed.v > $(EQUIV_DIR)/in/net.v
	! grep -q 'output .*scan_out' $(EQUIV_DIR)/in/net.v

# Unpack the slow-corner libraries
	for vt in LVT RVT SLVT; do \
		for group in AO INVBUF OA SIMPLE; do \
			zcat $(EQUIV_LIBS)/asap7sc7p5t_$${group}_$${vt}_SS_nldm_2*.lib.gz > $(EQUIV_DIR)/in/lib/$${group}_$${vt}.lib; \
		done; \
		cp $(EQUIV_LIBS)/asap7sc7p5t_SEQ_$${vt}_SS_nldm_220123.lib $(EQUIV_DIR)/in/lib/SEQ_$${vt}.lib; \
	done
	cp $(KIT_LIBS) $(EQUIV_DIR)/in/lib/

# Write the reference from the RTL and copy the synthesis hints beside it
	$(SYNTH_TOOL) ref --top $(TOP) $(foreach define,$(DEFINES),-D $(define)) --remove-port scan_out \
		$(foreach lib,$(EQUIV_DIR)/in/lib/SEQ_RVT.lib $(KIT_LIBS),--lib $(lib)) \
		--findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(EQUIV_SOURCES)
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints

# Prove, from the real folder, since the checker refuses paths through links
	libraries=$$(cd $(EQUIV_DIR) && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, -); \
		sed -e "s|LIBRARIES|$$libraries|" -e "s|'glomma_cdp'|'$(TOP)'|" tools/eqcheck_job.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml; code=$$?; \
		if [ $$code -ne 0 ]; then echo "equivalence: FAIL, exit $$code, see $(EQUIV_DIR)/report.json"; exit 1; fi
	@echo "equivalence: PASS, $(if $(EQUIV_NETLIST),$(EQUIV_NETLIST),the netlist of $(EQUIV_DB)) equal to the RTL"
