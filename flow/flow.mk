# Flow targets through global placement

ifndef PLACE_AND_ROUTE
include tools/tools.mk
endif

KIRKCONNEL = build/kirkconnel
ORFS_RESULTS = $(KIRKCONNEL)/orfs/results/ihp-sg13g2/kirkconnel/base
SCAN = $(KIRKCONNEL)/scan
RTL_SOURCES = rtl/kirkconnel_pkg.sv $(filter-out rtl/kirkconnel_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))
FLOW_SCRIPTS = flow/config.mk $(sort $(wildcard flow/*.tcl))

.PHONY: synth floorplan place picture scan-sim
synth: $(KIRKCONNEL)/synth/kirkconnel.v
floorplan: $(KIRKCONNEL)/floorplan/kirkconnel.def
place: $(KIRKCONNEL)/place/kirkconnel.def
picture: $(KIRKCONNEL)/place/kirkconnel.png

# A stage reruns when the content of its inputs changes: each keeps a digest of them, and the
# digest file is rewritten only when it differs.
define input_digest
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

.PHONY: always
always:

$(KIRKCONNEL)/synth/inputs.sha256: always
	$(call input_digest,$(RTL_SOURCES) $(CONSTRAINTS) tools/synthesis.tcl tools/tools.mk)

$(KIRKCONNEL)/synth/kirkconnel.v: $(KIRKCONNEL)/synth/inputs.sha256
	$(SYNTHESIS) $@ constraints/func.sdc $(RTL_SOURCES) > $(@D)/synthesis.log 2>&1 \
		|| { tail -20 $(@D)/synthesis.log; exit 1; }
	$(SYNTHESIS_SUMMARY) $(@D)/synthesis.log

$(KIRKCONNEL)/floorplan/inputs.sha256: $(KIRKCONNEL)/synth/kirkconnel.v always
	$(call input_digest,$< $(CONSTRAINTS) $(FLOW_SCRIPTS))

$(KIRKCONNEL)/floorplan/kirkconnel.def: $(KIRKCONNEL)/floorplan/inputs.sha256
	rm -rf $(KIRKCONNEL)/orfs
	mkdir -p $(ORFS_RESULTS)
	cp $(KIRKCONNEL)/synth/kirkconnel.v $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) WORK_HOME=$(CURDIR)/$(KIRKCONNEL)/orfs do-1_synth do-floorplan
	ODB_FILE=$(ORFS_RESULTS)/2_floorplan.odb $(PLACE_AND_ROUTE) flow/grid_check.tcl
	ODB_FILE=$(ORFS_RESULTS)/2_floorplan.odb DEF_FILE=$@ $(PLACE_AND_ROUTE) flow/write_def.tcl

$(KIRKCONNEL)/place/kirkconnel.def: $(KIRKCONNEL)/floorplan/kirkconnel.def
	mkdir -p $(@D)
	rm -rf $(SCAN)
	$(ORFS) WORK_HOME=$(CURDIR)/$(KIRKCONNEL)/orfs do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	for mode in func bist shift capture; do \
		ODB_FILE=$(ORFS_RESULTS)/3_3_place_gp.odb MODE=$$mode $(PLACE_AND_ROUTE) flow/placement_checks.tcl \
			> $(@D)/checks.$$mode.log 2>&1 || { tail -22 $(@D)/checks.$$mode.log; exit 1; }; \
		if grep -E '$(UNMATCHED_CONSTRAINT)' $(@D)/checks.$$mode.log; then exit 1; fi; \
	done
	ODB_FILE=$(ORFS_RESULTS)/3_3_place_gp.odb REPORT_FILE=$(@D)/timing.rpt $(PLACE_AND_ROUTE) flow/place_timing.tcl
	head -14 $(@D)/timing.rpt
	ODB_FILE=$(ORFS_RESULTS)/3_3_place_gp.odb DEF_FILE=$@ $(PLACE_AND_ROUTE) flow/write_def.tcl
	test -s $(SCAN)/kirkconnel.scandef
	sed -i '/^END NETS/r $(SCAN)/kirkconnel.scandef' $@

$(KIRKCONNEL)/place/kirkconnel.png: $(KIRKCONNEL)/place/kirkconnel.def flow/picture.tcl
	DEF_FILE=$< IMAGE_FILE=$@ $(PICTURE) flow/picture.tcl

# Scan shift and capture through every chain of the placed netlist
SCAN_SIMULATION_DIR = $(SCAN)/simulation

scan-sim: $(KIRKCONNEL)/place/kirkconnel.def
	ODB_FILE=$(ORFS_RESULTS)/3_3_place_gp.odb NETLIST_FILE=$(SCAN)/kirkconnel_placed.v \
		$(PLACE_AND_ROUTE) flow/write_netlist.tcl > $(SCAN)/write_netlist.log 2>&1 \
		|| { tail -20 $(SCAN)/write_netlist.log; exit 1; }
	python3 scripts/shift_sim.py --netlist $(SCAN)/kirkconnel_placed.v --description $(SCAN)/kirkconnel_scan.json \
		--work $(SCAN_SIMULATION_DIR) --build "$(SCAN_SIMULATION_BUILD)" --run "$(SCAN_SIMULATION_RUN)"
