# ECO 1 (revision 1.1) on the routed 1.0 database. The RTL, bench and model stay as in 1.0;
# eco/eco1.patch is applied to a copy, the copy is synthesized, and the changed registers' cones
# go into the 1.0 layout, which is finished by the base's own steps.

ECO1 = build/eco1
ECO1_SOURCE = $(ECO1)/src
ECO1_LAYOUT = $(ECO1)/layout
ECO1_ORFS = $(ECO1)/orfs
ECO1_RESULTS = $(ECO1_ORFS)/results/ihp-sg13g2/kirkconnel/base
ECO1_REPORTS = $(ECO1_ORFS)/reports/ihp-sg13g2/kirkconnel/base
ECO1_FINAL = $(ECO1)/final
ECO1_PREFIX = eco1
ECO1_COPIED = $(RTL_SOURCES) $(sort $(wildcard tb/*.sv model/*.py)) $(sort $(shell find tests/cases -type f)) design.json
BASE_FINAL_ODB = $(ORFS_RESULTS)/6_final.odb

LIBERTY_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
ECO1_LIBERTY = $(LIBERTY_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(LIBERTY_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
MEMORIES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ECO1_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

.PHONY: eco eco-source eco-synth eco-picture
eco: $(ECO1_FINAL)/kirkconnel.gds $(ECO1_FINAL)/kirkconnel.png
eco-source: $(ECO1)/design.json
eco-synth: $(ECO1)/synth/kirkconnel.v
eco-picture: $(ECO1_FINAL)/kirkconnel.png

# Patched copy of the sources, and its design description with paths into the copy
$(ECO1)/source.sha256: always
	$(call input_digest,$(ECO1_COPIED) eco/eco1.patch scripts/eco_design.py)

$(ECO1)/design.json: $(ECO1)/source.sha256
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp --parents $(ECO1_COPIED) $(ECO1_SOURCE)
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1_SOURCE) < eco/eco1.patch
	python3 scripts/eco_design.py --design $(ECO1_SOURCE)/design.json --root $(ECO1_SOURCE) --out $@

# Synthesis of the patched RTL, exactly as the base's
$(ECO1)/synth/inputs.sha256: $(ECO1)/design.json always
	$(call input_digest,$(ECO1)/source.sha256 $< $(CONSTRAINTS) tools/synthesis.tcl tools/tools.mk)

$(ECO1)/synth/kirkconnel.v: $(ECO1)/synth/inputs.sha256
	$(SYNTHESIS) $@ constraints/func.sdc $$(python3 scripts/eco_design.py --files $(ECO1)/design.json) \
		> $(@D)/synthesis.log 2>&1 || { tail -20 $(@D)/synthesis.log; exit 1; }
	$(SYNTHESIS_SUMMARY) $(@D)/synthesis.log

# The changed registers' cones, as edits of the routed database
$(ECO1)/cones/inputs.sha256: $(ECO1)/synth/kirkconnel.v $(KIRKCONNEL)/final/kirkconnel.gds always
	$(call input_digest,$(ECO1)/synth/kirkconnel.v $(KIRKCONNEL)/synth/kirkconnel.v $(KIRKCONNEL)/final/kirkconnel.v \
		eco/eco1.registers scripts/eco_cones.py)

$(ECO1)/cones/edits.txt: $(ECO1)/cones/inputs.sha256
	python3 scripts/eco_cones.py --old $(KIRKCONNEL)/synth/kirkconnel.v --new $(ECO1)/synth/kirkconnel.v \
		--layout $(KIRKCONNEL)/final/kirkconnel.v --registers eco/eco1.registers --liberty $(ECO1_LIBERTY) \
		--prefix $(ECO1_PREFIX) --edits $@ --summary $(@D)/summary.json | tee $(@D)/cones.log

# Other nets' Metal2 wiring, which the new cells keep clear of
$(ECO1)/cones/keepout.txt: $(ECO1)/cones/inputs.sha256 scripts/eco_wire_keepout.py
	python3 scripts/eco_wire_keepout.py --def $(KIRKCONNEL)/final/kirkconnel.def --layer Metal2 --out $@

# Stage 1: new cells in, dead gates out, the new cells placed with every other cell locked
$(ECO1_LAYOUT)/1_edit.odb: $(ECO1)/cones/edits.txt $(ECO1)/cones/keepout.txt flow/eco/edit.tcl
	mkdir -p $(@D)
	START_ODB=$(BASE_FINAL_ODB) EDITS_FILE=$< KEEPOUT_FILE=$(ECO1)/cones/keepout.txt PREFIX=$(ECO1_PREFIX) \
		OUTPUT_ODB=$@ REPORT_FILE=$(@D)/edit.rpt \
		TOUCHED_FILE=$(@D)/touched_nets.txt FILL_CELLS="$(ECO1_FILL_CELLS)" \
		$(PLACE_AND_ROUTE) flow/eco/edit.tcl > $(@D)/edit.log 2>&1 || { tail -20 $(@D)/edit.log; exit 1; }
	grep -v '^  ' $(@D)/edit.rpt

# Stage 2: the touched nets routed again, the rest of the wiring kept
$(ECO1_LAYOUT)/2_route.odb: $(ECO1_LAYOUT)/1_edit.odb flow/eco/route.tcl flow/routing_layers.tcl
	INPUT_ODB=$< TOUCHED_FILE=$(@D)/touched_nets.txt DRC_REPORT=$(@D)/route_drc.rpt OUTPUT_ODB=$@ \
		PROJECT_FLOW_DIR=$(CURDIR)/flow MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		$(PLACE_AND_ROUTE) flow/eco/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	echo "router violations: $$(grep -c '^violation type' $(@D)/route_drc.rpt)"
	ODB_FILE=$@ DEF_FILE=$(@D)/2_route.def $(PLACE_AND_ROUTE) flow/write_def.tcl > /dev/null

# Stage 3: the paths and loads of the touched nets in every mode at both corners, with the
# sign-off's extraction; if any fails, timing and design rules are repaired on the new cells alone
$(ECO1_LAYOUT)/3_repair.odb: $(ECO1_LAYOUT)/2_route.odb flow/eco/timing.tcl flow/eco/repair.tcl flow/stage_report.tcl
	rm -f $(@D)/2_route.*.spef $(@D)/touched.*.rpt
	for corner in slow fast; do \
		for mode in $(STAGE_MODES); do \
			MODE=$$mode CORNER=$$corner DEF_FILE=$(@D)/2_route.def PARASITICS=$(@D)/2_route.$$corner.spef \
				REPORT_FILE=$(@D)/timing.$$mode.$$corner.rpt TOUCHED_FILE=$(@D)/touched_nets.txt \
				TOUCHED_REPORT=$(@D)/touched.$$mode.$$corner.rpt PROJECT_FLOW_DIR=$(CURDIR)/flow \
				$(OPENROAD_SESSION) flow/eco/timing.tcl > $(@D)/touched.$$mode.$$corner.log 2>&1 || exit 1; \
		done & \
	done; wait
	for corner in slow fast; do for mode in $(STAGE_MODES); do \
		test -s $(@D)/touched.$$mode.$$corner.rpt || { tail -20 $(@D)/touched.$$mode.$$corner.log; exit 1; }; \
		cat $(@D)/touched.$$mode.$$corner.rpt; \
	done; done
	if grep -q -E 'worst -|fanout 8: [1-9]|violations: [1-9]' $(@D)/touched.*.rpt; then \
		INPUT_ODB=$< TOUCHED_FILE=$(@D)/touched_nets.txt PREFIX=$(ECO1_PREFIX) OUTPUT_ODB=$@ \
			PROJECT_FLOW_DIR=$(CURDIR)/flow MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
			CONSTRAINTS_FILE=$(CURDIR)/constraints/func.sdc FILL_CELLS="$(ECO1_FILL_CELLS)" \
			DRC_REPORT=$(@D)/repair_drc.rpt $(PLACE_AND_ROUTE) flow/eco/repair.tcl > $(@D)/repair.log 2>&1 \
			|| { tail -20 $(@D)/repair.log; exit 1; }; \
	else \
		echo "no touched path or net fails: nothing to repair"; cp $< $@; \
	fi

# Finishing by the base's own steps: metal fill, reports, seal ring, GDS and density fill
$(ECO1_FINAL)/kirkconnel.gds: $(ECO1_LAYOUT)/3_repair.odb $(FINAL_SCRIPTS)
	rm -rf $(ECO1_ORFS)
	mkdir -p $(ECO1_RESULTS) $(@D)
	cp $< $(ECO1_RESULTS)/5_route.odb
	cp $(ORFS_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ORFS) WORK_HOME=$(CURDIR)/$(ECO1_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	read width height < <(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000}' $(ECO1_RESULTS)/6_final.def) \
		&& $(call seal_ring,$$width,$$height,$(CURDIR)/$(@D)/sealring.gds) > $(@D)/sealring.log 2>&1 \
		|| { tail -20 $(@D)/sealring.log; exit 1; }
	$(ORFS) WORK_HOME=$(CURDIR)/$(ECO1_ORFS) SEAL_GDS=$(CURDIR)/$(@D)/sealring.gds do-gds
	cp $(ECO1_RESULTS)/6_final.def $(@D)/kirkconnel.def
	test -s $(SCAN)/kirkconnel.scandef
	sed -i '/^END NETS/r $(SCAN)/kirkconnel.scandef' $(@D)/kirkconnel.def
	cp $(ECO1_RESULTS)/6_final.v $(@D)/kirkconnel.v
	rm -f $(@D)/kirkconnel.spef
	$(call stage_report,$(OPENROAD_SESSION),DEF_FILE=$(@D)/kirkconnel.def,$(@D)/kirkconnel.spef,$(@D))
	$(PYTHON_EXE) scripts/fill_density.py --gds $(ECO1_RESULTS)/6_final.gds --def $(@D)/kirkconnel.def \
		--out $(@D)/kirkconnel_fill.gds --threads $(NUM_CORES) > $(@D)/fill.log 2>&1 \
		|| { tail -20 $(@D)/fill.log; exit 1; }
	mv $(@D)/kirkconnel_fill.gds $@

$(ECO1_FINAL)/kirkconnel.png: $(ECO1_FINAL)/kirkconnel.gds flow/routed_picture.tcl
	DEF_FILE=$(@D)/kirkconnel.def IMAGE_FILE=$@ CLOCK_IMAGE_FILE=$(@D)/kirkconnel_clocks.png \
		$(PICTURE) flow/routed_picture.tcl

runs/kirkconnel_eco1_routed.png: $(ECO1_FINAL)/kirkconnel.png
	convert $< -resize 1000x -strip -colors 64 $@

# The own checks of the routed chip, on the ECO layout
ECO1_SIGNOFF_CONFIG = signoff/kirkconnel_eco1.toml
ECO1_FILL_GROUND_DEF = $(ECO1_FINAL)/kirkconnel_fill_ground.def
ECO1_OWN_CHECKS = eco1-floorplan-check eco1-scan-sim eco1-reset-x eco1-routing-layers-check eco1-clock-report \
	eco1-fill-timing-check eco1-equivalence

.PHONY: $(ECO1_OWN_CHECKS)
eco1-floorplan-check: $(ECO1_FINAL)/kirkconnel.gds
	python3 scripts/check_floorplan.py $(ECO1_FINAL)/kirkconnel.def --scan $(SCAN)/kirkconnel_scan.json

eco1-scan-sim: SCAN_SIMULATION_DIR = $(ECO1)/scan_simulation
eco1-scan-sim: $(ECO1_FINAL)/kirkconnel.gds
	python3 scripts/shift_sim.py --netlist $(ECO1_FINAL)/kirkconnel.v --description $(SCAN)/kirkconnel_scan.json \
		--work $(SCAN_SIMULATION_DIR) --build "$(SCAN_SIMULATION_BUILD)" --run "$(SCAN_SIMULATION_RUN)"

eco1-routing-layers-check: $(ECO1_FINAL)/kirkconnel.gds
	python3 scripts/check_routing_layers.py $(ECO1_FINAL)/kirkconnel.def

eco1-clock-report: $(ECO1_FINAL)/kirkconnel.gds
	for corner in slow fast; do \
		DEF_FILE=$(ECO1_FINAL)/kirkconnel.def SPEF_FILE=$(ECO1_FINAL)/kirkconnel.spef CORNER=$$corner \
			REPORT_FILE=$(ECO1_FINAL)/clocks.$$corner.rpt $(OPENROAD_SESSION) scripts/clock_report.tcl \
			> $(ECO1_FINAL)/clocks.$$corner.log 2>&1 || { tail -20 $(ECO1_FINAL)/clocks.$$corner.log; exit 1; }; \
		cat $(ECO1_FINAL)/clocks.$$corner.rpt; \
	done

eco1-fill-timing-check: $(ECO1_FINAL)/kirkconnel.gds
	$(PYTHON_EXE) scripts/fill_as_ground.py --gds $< --def $(ECO1_FINAL)/kirkconnel.def --out $(ECO1_FILL_GROUND_DEF)
	signoff run $(ECO1_SIGNOFF_CONFIG) -j 4 --only parasitics,slack -D layout_def=$(ECO1_FILL_GROUND_DEF) \
		--out build/signoff/eco1_fill_timing

# Hand-off views of revision 1.1, beside those of 1.0, from the ECO's layout and its whole sign-off
ECO1_VIEW_SETTINGS = VIEWS=build/handoff_eco1 VIEWS_WORK=build/views_work_eco1 SIGNOFF_RUN=build/signoff/kirkconnel_eco1 \
	DENSE_RUN=build/signoff/power_dense_eco1 SIGNOFF_CONFIG=$(ECO1_SIGNOFF_CONFIG) FINAL_DEF=$(ECO1_FINAL)/kirkconnel.def \
	FINAL_GDS=$(ECO1_FINAL)/kirkconnel.gds UNFILLED_GDS=$(ECO1_RESULTS)/6_final.gds VIEW_RTL_DIR=$(ECO1_SOURCE)/rtl \
	VIEW_BENCH=$(ECO1_SOURCE)/tb/kirkconnel_tb.sv

.PHONY: eco1-views eco1-views-check
views: eco1-views
eco1-views:
	$(MAKE) --no-print-directory $(ECO1_VIEW_SETTINGS) views-one

views-check: eco1-views-check
eco1-views-check: eco1-views
	$(MAKE) --no-print-directory $(ECO1_VIEW_SETTINGS) views-check-one
