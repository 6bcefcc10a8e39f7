# ECO 2 (revision 2.1): metal-only, on the spare cells of the routed 2.0 chip. The RTL, bench and
# model stay those of 2.0; eco/eco2.patch is applied to a copy, which is simulated and synthesized
# for the equivalence proof, while the layout change is made from spare cells alone.

ECO2 = build/eco2
ECO2_SOURCE = $(ECO2)/src
ECO2_LOGIC = $(ECO2)/logic
ECO2_LAYOUT = $(ECO2)/layout
ECO2_COPIED = $(RTL_SOURCES) $(sort $(wildcard tb/*.sv model/*.py)) $(sort $(shell find tests/cases -type f)) design.json
ECO2_SIGNOFF_CONFIG = signoff/kirkconnel_eco2.toml
ECO2_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco2-source eco2-bench eco2-synth eco2-logic
eco2-source: $(ECO2)/design.json
eco2-synth: $(ECO2)/synth/kirkconnel.v
eco2-logic: $(ECO2_LOGIC)/before_routing/connections.txt

# Patched copy of the sources, and its design description with paths into the copy
$(ECO2)/source.sha256: always
	$(call input_digest,$(ECO2_COPIED) eco/eco2.patch scripts/eco_design.py)

$(ECO2)/design.json: $(ECO2)/source.sha256
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp --parents $(ECO2_COPIED) $(ECO2_SOURCE)
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO2_SOURCE) < eco/eco2.patch
	python3 scripts/eco_design.py --design $(ECO2_SOURCE)/design.json --root $(ECO2_SOURCE) --out $@

# The 2.1 bench on the patched copy
eco2-bench: $(ECO2)/design.json
	signoff run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only design,bench --out build/signoff/eco2_bench

# Synthesis of the patched RTL, exactly as the base's: the reference of the equivalence proof
$(ECO2)/synth/inputs.sha256: $(ECO2)/design.json always
	$(call input_digest,$(ECO2)/source.sha256 $< $(CONSTRAINTS) tools/synthesis.tcl tools/tools.mk)

$(ECO2)/synth/kirkconnel.v: $(ECO2)/synth/inputs.sha256
	$(SYNTHESIS) $@ constraints/func.sdc $$(python3 scripts/eco_design.py --files $(ECO2)/design.json) \
		> $(@D)/synthesis.log 2>&1 || { tail -20 $(@D)/synthesis.log; exit 1; }
	$(SYNTHESIS_SUMMARY) $(@D)/synthesis.log

# Budget: taps, spare gates, islands and loads, taken on the routed 2.0 netlist before any routing
$(ECO2_LOGIC)/inputs.sha256: $(KIRKCONNEL)/final/base_layers.digest always
	$(call input_digest,$(KIRKCONNEL)/final/kirkconnel.v $(KIRKCONNEL)/final/kirkconnel.def scripts/eco2_logic.py \
		scripts/eco_cones.py)

$(ECO2_LOGIC)/before_routing/connections.txt: $(ECO2_LOGIC)/inputs.sha256
	mkdir -p $(@D)
	cmp -s $(KIRKCONNEL)/final/base_layers.digest signoff/base_layers_2_0.digest \
		|| { echo "ECO 2 starts only from the 2.0 layout: its base-layer digest differs"; exit 1; }
	python3 scripts/eco2_logic.py --netlist $(KIRKCONNEL)/final/kirkconnel.v --def $(KIRKCONNEL)/final/kirkconnel.def \
		--liberty $(ECO2_LIBERTY) --connections $@ --spares-used $(@D)/spares_used.txt --budget $(@D)/budget.rst \
		| tee $(@D)/logic.log

# Stages 1 and 2, edit and route, as one trial: a spare whose pin the held wiring shuts in is
# listed, the logic is placed again without it, and the trial repeats
ECO2_START_ODB = $(ORFS_RESULTS)/6_1_fill.odb
ECO2_TRIALS = 6

$(ECO2_LAYOUT)/inputs.sha256: $(ECO2_LOGIC)/inputs.sha256 always
	$(call input_digest,$(ECO2_LOGIC)/inputs.sha256 $(ECO2_START_ODB) scripts/eco2_logic.py flow/eco2/edit.tcl flow/eco2/route.tcl)

$(ECO2_LAYOUT)/2_route.odb: $(ECO2_LAYOUT)/inputs.sha256 $(ECO2_LOGIC)/before_routing/connections.txt
	rm -f $(ECO2_LOGIC)/unreachable.txt $(@D)/*.odb
	touch $(ECO2_LOGIC)/unreachable.txt
	for trial in $$(seq $(ECO2_TRIALS)); do \
		python3 scripts/eco2_logic.py --netlist $(KIRKCONNEL)/final/kirkconnel.v --def $(KIRKCONNEL)/final/kirkconnel.def \
			--liberty $(ECO2_LIBERTY) --exclude $(ECO2_LOGIC)/unreachable.txt --connections $(ECO2_LOGIC)/connections.txt \
			--spares-used $(ECO2_LOGIC)/spares_used.txt --budget $(ECO2_LOGIC)/budget.rst > $(ECO2_LOGIC)/logic.log \
			|| { cat $(ECO2_LOGIC)/logic.log; exit 1; }; \
		START_ODB=$(ECO2_START_ODB) CONNECTIONS_FILE=$(ECO2_LOGIC)/connections.txt CHANGED_FILE=$(@D)/changed_nets.txt \
			EDIT_ODB=$(@D)/1_edit.odb $(PLACE_AND_ROUTE) flow/eco2/edit.tcl > $(@D)/edit.log 2>&1 \
			|| { tail -20 $(@D)/edit.log; exit 1; }; \
		EDIT_ODB=$(@D)/1_edit.odb CHANGED_FILE=$(@D)/changed_nets.txt DRC_REPORT=$(@D)/route_drc.rpt \
			UNREACHABLE_FILE=$(ECO2_LOGIC)/unreachable.txt ROUTE_ODB=$@ \
			$(PLACE_AND_ROUTE) -threads $(NUM_CORES) flow/eco2/route.tcl > $(@D)/route.log 2>&1; \
		status=$$?; \
		grep -h "^router violations\|^held nets" $(@D)/route.log; \
		grep -o "No access point for [^/]*" $(@D)/route.log | sed 's/.* //' | tee -a $(ECO2_LOGIC)/unreachable.txt \
			| sed 's/^/unreachable spare: /'; \
		if [ $$status -eq 0 ]; then break; fi; \
		if [ $$status -ne 3 ]; then tail -20 $(@D)/route.log; exit 1; fi; \
	done; \
	test -s $@ || { echo "ECO 2: no routable choice of spares in $(ECO2_TRIALS) trials"; exit 1; }
	grep -v "^simulation" $(ECO2_LOGIC)/logic.log
	ODB_FILE=$@ DEF_FILE=$(@D)/2_route.def $(PLACE_AND_ROUTE) flow/write_def.tcl > /dev/null

# Stage 3: metal fill of Metal1 to Metal4 again, by the flow's rules for those layers
$(ECO2_LAYOUT)/3_fill.odb: $(ECO2_LAYOUT)/2_route.odb flow/eco2/fill.tcl
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
		rules["layers"] = {name: rule for name, rule in rules["layers"].items() if name in sys.argv[3:]}; \
		json.dump(rules, open(sys.argv[2], "w"), indent=1)' \
		$(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $(@D)/fill_rules.json Metal1 Metal2 Metal3 Metal4
	ROUTE_ODB=$< FILL_RULES=$(@D)/fill_rules.json FILL_ODB=$@ $(PLACE_AND_ROUTE) flow/eco2/fill.tcl > $(@D)/fill.log 2>&1 \
		|| { tail -20 $(@D)/fill.log; exit 1; }
	grep "^metal fill" $(@D)/fill.log

# Stage 4: finishing by the base's own steps (final reports, seal ring, GDS), then our density
# fill of Metal1 to Metal4 again, with the Activ and GatPoly fill of 2.0 as it is
ECO2_ORFS = $(ECO2)/orfs
ECO2_RESULTS = $(ECO2_ORFS)/results/ihp-sg13g2/kirkconnel/base
ECO2_FINAL = $(ECO2)/final

$(ECO2_FINAL)/kirkconnel.gds: $(ECO2_LAYOUT)/3_fill.odb $(KIRKCONNEL)/final/kirkconnel.gds $(FINAL_SCRIPTS)
	rm -rf $(ECO2_ORFS) $(@D)
	mkdir -p $(ECO2_RESULTS) $(@D)
	cp $< $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ORFS_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ORFS_RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc
	$(ORFS) WORK_HOME=$(CURDIR)/$(ECO2_ORFS) do-6_final.sdc do-6_report > $(@D)/finish.log 2>&1 \
		|| { tail -20 $(@D)/finish.log; exit 1; }
	read width height < <(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000}' $(ECO2_RESULTS)/6_final.def) \
		&& $(call seal_ring,$$width,$$height,$(CURDIR)/$(@D)/sealring.gds) > $(@D)/sealring.log 2>&1 \
		|| { tail -20 $(@D)/sealring.log; exit 1; }
	$(ORFS) WORK_HOME=$(CURDIR)/$(ECO2_ORFS) SEAL_GDS=$(CURDIR)/$(@D)/sealring.gds do-gds >> $(@D)/finish.log 2>&1 \
		|| { tail -20 $(@D)/finish.log; exit 1; }
	cp $(ECO2_RESULTS)/6_final.def $(@D)/kirkconnel.def
	test -s $(SCAN)/kirkconnel.scandef
	sed -i '/^END NETS/r $(SCAN)/kirkconnel.scandef' $(@D)/kirkconnel.def
	cp $(ECO2_RESULTS)/6_final.v $(@D)/kirkconnel.v
	cp $(ECO2_LOGIC)/spares_used.txt $(@D)/spares_used.txt
	rm -f $(@D)/kirkconnel.spef
	$(call stage_report,$(OPENROAD_SESSION),DEF_FILE=$(@D)/kirkconnel.def,$(@D)/kirkconnel.spef,$(@D))
	$(PYTHON_EXE) scripts/fill_density.py --gds $(ECO2_RESULTS)/6_final.gds --def $(@D)/kirkconnel.def \
		--layers Metal1,Metal2,Metal3,Metal4 --keep-fill $(KIRKCONNEL)/final/kirkconnel.gds \
		--out $(@D)/kirkconnel_fill.gds --threads $(NUM_CORES) > $(@D)/fill.log 2>&1 \
		|| { tail -20 $(@D)/fill.log; exit 1; }
	mv $(@D)/kirkconnel_fill.gds $@

# The ECO layout's base layers, held to those of 2.0
$(ECO2_FINAL)/base_layers.digest: $(ECO2_FINAL)/kirkconnel.gds scripts/base_digest.py
	python3 scripts/base_digest.py --def $(@D)/kirkconnel.def --versions '$(LAYOUT_TOOL_VERSIONS)' \
		--full $(@D)/base_layers.txt --out $@

# Layout picture of the ECO
$(ECO2_FINAL)/kirkconnel.png: $(ECO2_FINAL)/kirkconnel.gds flow/routed_picture.tcl
	DEF_FILE=$(@D)/kirkconnel.def IMAGE_FILE=$@ CLOCK_IMAGE_FILE=$(@D)/kirkconnel_clocks.png \
		$(PICTURE) flow/routed_picture.tcl

runs/kirkconnel_eco2_routed.png: $(ECO2_FINAL)/kirkconnel.png
	convert $< -resize 1000x -strip -colors 64 $@

# The own checks of the routed chip, on the ECO layout
ECO2_FILL_GROUND_DEF = $(ECO2_FINAL)/kirkconnel_fill_ground.def
ECO2_OWN_CHECKS = bench-queue-probe eco2-floorplan-check eco2-gds-compare eco2-scan-sim eco2-reset-x eco2-routing-layers-check \
	eco2-clock-report eco2-fill-timing-check eco2-equivalence

.PHONY: $(ECO2_OWN_CHECKS)
eco2-floorplan-check: $(ECO2_FINAL)/kirkconnel.gds
	python3 scripts/check_floorplan.py $(ECO2_FINAL)/kirkconnel.def --scan $(SCAN)/kirkconnel_scan.json \
		--spares-used $(ECO2_FINAL)/spares_used.txt

# Every base layer of 2.1 equals that of 2.0; only Metal1 to Metal4 and Via1 to Via3 may differ
ECO2_CHANGED_LAYERS = Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4
eco2-gds-compare: $(ECO2_FINAL)/kirkconnel.gds
	$(PYTHON_EXE) scripts/compare_gds_layers.py --old $(KIRKCONNEL)/final/kirkconnel.gds --new $< \
		--top kirkconnel_chip --may-change $(ECO2_CHANGED_LAYERS) | tee $(ECO2_FINAL)/gds_compare.txt

eco2-scan-sim: SCAN_SIMULATION_DIR = $(ECO2)/scan_simulation
eco2-scan-sim: $(ECO2_FINAL)/kirkconnel.gds
	python3 scripts/shift_sim.py --netlist $(ECO2_FINAL)/kirkconnel.v --description $(SCAN)/kirkconnel_scan.json \
		--work $(SCAN_SIMULATION_DIR) --build "$(SCAN_SIMULATION_BUILD)" --run "$(SCAN_SIMULATION_RUN)"

eco2-routing-layers-check: $(ECO2_FINAL)/kirkconnel.gds
	python3 scripts/check_routing_layers.py $(ECO2_FINAL)/kirkconnel.def

eco2-clock-report: $(ECO2_FINAL)/kirkconnel.gds
	for corner in slow fast; do \
		DEF_FILE=$(ECO2_FINAL)/kirkconnel.def SPEF_FILE=$(ECO2_FINAL)/kirkconnel.spef CORNER=$$corner \
			REPORT_FILE=$(ECO2_FINAL)/clocks.$$corner.rpt $(OPENROAD_SESSION) scripts/clock_report.tcl \
			> $(ECO2_FINAL)/clocks.$$corner.log 2>&1 || { tail -20 $(ECO2_FINAL)/clocks.$$corner.log; exit 1; }; \
		cat $(ECO2_FINAL)/clocks.$$corner.rpt; \
	done

eco2-fill-timing-check: $(ECO2_FINAL)/kirkconnel.gds
	$(PYTHON_EXE) scripts/fill_as_ground.py --gds $< --def $(ECO2_FINAL)/kirkconnel.def --out $(ECO2_FILL_GROUND_DEF)
	signoff run $(ECO2_SIGNOFF_CONFIG) -j 4 --only parasitics,slack -D layout_def=$(ECO2_FILL_GROUND_DEF) \
		--out build/signoff/eco2_fill_timing

# Hand-off views of revision 2.1, beside those of 2.0, from the ECO's layout and its whole sign-off
ECO2_VIEW_SETTINGS = VIEWS=build/handoff_eco2 VIEWS_WORK=build/views_work_eco2 SIGNOFF_RUN=build/signoff/kirkconnel_eco2 \
	DENSE_RUN=build/signoff/power_dense_eco2 SIGNOFF_CONFIG=$(ECO2_SIGNOFF_CONFIG) FINAL_DEF=$(ECO2_FINAL)/kirkconnel.def \
	FINAL_GDS=$(ECO2_FINAL)/kirkconnel.gds UNFILLED_GDS=$(ECO2_RESULTS)/6_final.gds VIEW_RTL_DIR=$(ECO2_SOURCE)/rtl \
	VIEW_BENCH=$(ECO2_SOURCE)/tb/kirkconnel_tb.sv

.PHONY: eco2-views eco2-views-check
views: eco2-views
eco2-views:
	$(MAKE) --no-print-directory $(ECO2_VIEW_SETTINGS) views-one

views-check: eco2-views-check
eco2-views-check: eco2-views
	$(MAKE) --no-print-directory $(ECO2_VIEW_SETTINGS) views-check-one

# Everything that the ECO's sign-off reads
.PHONY: eco2-layout
eco2-layout: $(ECO2_FINAL)/base_layers.digest $(ECO2_FINAL)/kirkconnel.png $(ECO2)/synth/kirkconnel.v

# Paths through the nets that the ECO changed, in each mode at both corners, with OpenROAD's
# extraction of the final DEF
.PHONY: eco2-touched-timing
eco2-touched-timing: $(ECO2_FINAL)/kirkconnel.gds flow/eco/timing.tcl
	mkdir -p $(ECO2)/touched
	for corner in slow fast; do for mode in $(STAGE_MODES); do \
		MODE=$$mode CORNER=$$corner DEF_FILE=$(ECO2_FINAL)/kirkconnel.def PARASITICS=$(ECO2_FINAL)/kirkconnel.spef \
			REPORT_FILE=$(ECO2)/touched/timing.$$mode.$$corner.rpt TOUCHED_FILE=$(ECO2_LAYOUT)/changed_nets.txt \
			TOUCHED_REPORT=$(ECO2)/touched/touched.$$mode.$$corner.rpt PROJECT_FLOW_DIR=$(CURDIR)/flow \
			$(OPENROAD_SESSION) flow/eco/timing.tcl > $(ECO2)/touched/touched.$$mode.$$corner.log 2>&1 \
			|| { tail -20 $(ECO2)/touched/touched.$$mode.$$corner.log; exit 1; }; \
		cat $(ECO2)/touched/touched.$$mode.$$corner.rpt; \
	done; done
