# Flow targets from synthesis to the GDS

ifndef PLACE_AND_ROUTE
include tools/tools.mk
endif
include flow/layout.mk

KIRKCONNEL = build/kirkconnel
ORFS_RESULTS = $(KIRKCONNEL)/orfs/results/ihp-sg13g2/kirkconnel/base
ORFS_REPORTS = $(KIRKCONNEL)/orfs/reports/ihp-sg13g2/kirkconnel/base
SCAN = $(KIRKCONNEL)/scan
RTL_SOURCES = rtl/kirkconnel_pkg.sv $(filter-out rtl/kirkconnel_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))

# Scripts of the stages after placement; the rest belong to the floorplan and placement
CTS_SCRIPTS = flow/clock_tree_prepare.tcl flow/clock_tree_finish.tcl flow/scan_modes.tcl flow/stage_report.tcl
ROUTE_SCRIPTS = flow/global_route_setup.tcl flow/scan_modes.tcl flow/filler_cells.tcl flow/stage_report.tcl
FINAL_SCRIPTS = flow/stage_report.tcl flow/layout.mk scripts/fill_density.py
FLOW_SCRIPTS = flow/config.mk $(filter-out $(CTS_SCRIPTS) $(ROUTE_SCRIPTS) flow/routed_picture.tcl, \
	$(sort $(wildcard flow/*.tcl)))

.PHONY: synth floorplan place picture scan-sim cts route gds final-picture clock-report base-digest
synth: $(KIRKCONNEL)/synth/kirkconnel.v
floorplan: $(KIRKCONNEL)/floorplan/kirkconnel.def
place: $(KIRKCONNEL)/place/kirkconnel.def
picture: $(KIRKCONNEL)/place/kirkconnel.png
cts: $(KIRKCONNEL)/cts/kirkconnel.def
route: $(KIRKCONNEL)/route/kirkconnel.def
gds: $(KIRKCONNEL)/final/kirkconnel.gds
final-picture: $(KIRKCONNEL)/final/kirkconnel.png $(KIRKCONNEL)/final/kirkconnel_spares.png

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

# The full-size picture, and a small copy for the run records
$(KIRKCONNEL)/place/kirkconnel.png: $(KIRKCONNEL)/place/kirkconnel.def flow/picture.tcl
	DEF_FILE=$< IMAGE_FILE=$@ $(PICTURE) flow/picture.tcl
	convert $@ -resize 1000x -strip -colors 64 $(@D)/kirkconnel_small.png

# Scan shift and capture through every chain of the placed netlist
SCAN_SIMULATION_DIR = $(SCAN)/simulation

scan-sim: $(KIRKCONNEL)/place/kirkconnel.def
	ODB_FILE=$(ORFS_RESULTS)/3_3_place_gp.odb NETLIST_FILE=$(SCAN)/kirkconnel_placed.v \
		$(PLACE_AND_ROUTE) flow/write_netlist.tcl > $(SCAN)/write_netlist.log 2>&1 \
		|| { tail -20 $(SCAN)/write_netlist.log; exit 1; }
	python3 scripts/shift_sim.py --netlist $(SCAN)/kirkconnel_placed.v --description $(SCAN)/kirkconnel_scan.json \
		--work $(SCAN_SIMULATION_DIR) --build "$(SCAN_SIMULATION_BUILD)" --run "$(SCAN_SIMULATION_RUN)"

# Timing and cell counts of a stage in each mode at both corners, one session each:
# $(call stage_report,RUNNER,LAYOUT=FILE,PARASITICS,FOLDER)
STAGE_MODES = func capture shift
define stage_report
	for mode in $(STAGE_MODES); do for corner in slow fast; do \
		MODE=$$mode CORNER=$$corner $(2) PARASITICS=$(3) REPORT_FILE=$(4)/timing.$$mode.$$corner.rpt $(1) \
			flow/stage_report.tcl > $(4)/timing.$$mode.$$corner.log 2>&1 \
			|| { tail -20 $(4)/timing.$$mode.$$corner.log; exit 1; }; \
		head -1 $(4)/timing.$$mode.$$corner.rpt; \
	done; done
	tail -1 $(4)/timing.func.slow.rpt
endef

# Clock trees: resizing and detailed placement, the trees, and timing repair with the trees built
$(KIRKCONNEL)/cts/inputs.sha256: $(KIRKCONNEL)/place/kirkconnel.def always
	$(call input_digest,$< flow/config.mk $(CTS_SCRIPTS) $(CONSTRAINTS))

$(KIRKCONNEL)/cts/kirkconnel.def: $(KIRKCONNEL)/cts/inputs.sha256 $(KIRKCONNEL)/place/kirkconnel.def
	$(ORFS) WORK_HOME=$(CURDIR)/$(KIRKCONNEL)/orfs do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
		do-4_1_cts do-4_cts
	grep "clock tree:" $(KIRKCONNEL)/orfs/logs/ihp-sg13g2/kirkconnel/base/4_1_cts.log
	$(call stage_report,$(PLACE_AND_ROUTE),ODB_FILE=$(ORFS_RESULTS)/4_cts.odb,placement,$(@D))
	ODB_FILE=$(ORFS_RESULTS)/4_cts.odb DEF_FILE=$@ $(PLACE_AND_ROUTE) flow/write_def.tcl

# Global and detailed routing with antenna repair and filler cells. Timing is read from
# OpenROAD's own extraction of the DEF.
$(KIRKCONNEL)/route/inputs.sha256: $(KIRKCONNEL)/cts/kirkconnel.def always
	$(call input_digest,$< flow/config.mk $(ROUTE_SCRIPTS))

$(KIRKCONNEL)/route/kirkconnel.def: $(KIRKCONNEL)/route/inputs.sha256 $(KIRKCONNEL)/cts/kirkconnel.def
	$(ORFS) WORK_HOME=$(CURDIR)/$(KIRKCONNEL)/orfs do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ODB_FILE=$(ORFS_RESULTS)/5_route.odb DEF_FILE=$@ $(PLACE_AND_ROUTE) flow/write_def.tcl
	echo "router violations: $$(grep -c '^violation type' $(ORFS_REPORTS)/5_route_drc.rpt)"
	rm -f $(@D)/kirkconnel.spef
	$(call stage_report,$(OPENROAD_SESSION),DEF_FILE=$@,$(@D)/kirkconnel.spef,$(@D))

# Metal fill, the final netlist and DEF, and the GDS with the seal ring round the die. The flow's
# fill has no Activ or GatPoly and leaves Metal2 thin beside the macros and pads, so our own density
# fill is added to the GDS last.
$(KIRKCONNEL)/final/inputs.sha256: $(KIRKCONNEL)/route/kirkconnel.def always
	$(call input_digest,$< flow/config.mk $(FINAL_SCRIPTS))

$(KIRKCONNEL)/final/kirkconnel.gds: $(KIRKCONNEL)/final/inputs.sha256 $(KIRKCONNEL)/route/kirkconnel.def
	$(ORFS) WORK_HOME=$(CURDIR)/$(KIRKCONNEL)/orfs do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	read width height < <(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000}' $(ORFS_RESULTS)/6_final.def) \
		&& $(call seal_ring,$$width,$$height,$(CURDIR)/$(@D)/sealring.gds) > $(@D)/sealring.log 2>&1 \
		|| { tail -20 $(@D)/sealring.log; exit 1; }
	$(ORFS) WORK_HOME=$(CURDIR)/$(KIRKCONNEL)/orfs SEAL_GDS=$(CURDIR)/$(@D)/sealring.gds do-gds
	cp $(ORFS_RESULTS)/6_final.def $(@D)/kirkconnel.def
	test -s $(SCAN)/kirkconnel.scandef
	sed -i '/^END NETS/r $(SCAN)/kirkconnel.scandef' $(@D)/kirkconnel.def
	cp $(ORFS_RESULTS)/6_final.v $(@D)/kirkconnel.v
	rm -f $(@D)/kirkconnel.spef
	$(call stage_report,$(OPENROAD_SESSION),DEF_FILE=$(@D)/kirkconnel.def,$(@D)/kirkconnel.spef,$(@D))
	$(PYTHON_EXE) scripts/fill_density.py --gds $(ORFS_RESULTS)/6_final.gds --def $(@D)/kirkconnel.def \
		--out $(@D)/kirkconnel_fill.gds --threads $(NUM_CORES) > $(@D)/fill.log 2>&1 \
		|| { tail -20 $(@D)/fill.log; exit 1; }
	mv $(@D)/kirkconnel_fill.gds $@

# Components of the routed chip with the tool and kit versions, held at sign-off to the digest
# committed at release
base-digest: $(KIRKCONNEL)/final/base_layers.digest

$(KIRKCONNEL)/final/base_layers.digest: $(KIRKCONNEL)/final/kirkconnel.gds scripts/base_digest.py
	python3 scripts/base_digest.py --def $(@D)/kirkconnel.def --versions '$(LAYOUT_TOOL_VERSIONS)' \
		--full $(@D)/base_layers.txt --out $@

# Map of the spare islands over the core, the macros and the logic
$(KIRKCONNEL)/final/kirkconnel_spares.png: $(KIRKCONNEL)/final/kirkconnel.gds scripts/spare_map.py
	python3 scripts/spare_map.py --def $(@D)/kirkconnel.def --out $@

$(KIRKCONNEL)/final/kirkconnel.png: $(KIRKCONNEL)/final/kirkconnel.gds flow/routed_picture.tcl
	DEF_FILE=$(@D)/kirkconnel.def IMAGE_FILE=$@ CLOCK_IMAGE_FILE=$(@D)/kirkconnel_clocks.png \
		$(PICTURE) flow/routed_picture.tcl

# Skew and insertion delay of every clock, and of the registers at each port group, held to the
# specification's memory lead and cam_clk insertion delay
clock-report: $(KIRKCONNEL)/final/kirkconnel.gds
	for corner in slow fast; do \
		DEF_FILE=$(KIRKCONNEL)/final/kirkconnel.def SPEF_FILE=$(KIRKCONNEL)/final/kirkconnel.spef CORNER=$$corner \
			REPORT_FILE=$(KIRKCONNEL)/final/clocks.$$corner.rpt $(OPENROAD_SESSION) scripts/clock_report.tcl \
			> $(KIRKCONNEL)/final/clocks.$$corner.log 2>&1 || { tail -20 $(KIRKCONNEL)/final/clocks.$$corner.log; exit 1; }; \
		cat $(KIRKCONNEL)/final/clocks.$$corner.rpt; \
	done
