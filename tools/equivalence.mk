# Equivalence of the placed netlist with the RTL

# The placed chip against design.json's RTL; an ECO's own target sets these for its routed netlist
# against its patched copy
EQUIVALENCE_DIR = build/kirkconnel/equivalence
EQUIVALENCE_INPUTS = $(EQUIVALENCE_DIR)/inputs
EQUIVALENCE_DESIGN = design.json
EQUIVALENCE_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(EQUIVALENCE_DESIGN)"))["files"]))')
EQUIVALENCE_ODB = $(ORFS_RESULTS)/3_3_place_gp.odb
EQUIVALENCE_HINTS = $(KIRKCONNEL)/synth/stages
EQUIVALENCE_SYNTH_DIGEST = $(KIRKCONNEL)/synth/inputs.sha256
EQUIVALENCE_LOG = $(EQUIVALENCE_DIR)/reference.log
comma := ,

# Slow corner views, as synthesis read them
EQUIVALENCE_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIVALENCE_PADS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
EQUIVALENCE_MEMORIES = $(foreach memory,512x64 256x64 512x16, \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(memory)_c2_bm_bist_slow_1p08V_125C.lib)
EQUIVALENCE_KIT_LIBERTY = $(EQUIVALENCE_CELLS) $(EQUIVALENCE_MEMORIES)

# The scan chain ends leave on the low byte of host_data in test mode. The reference can drop
# only whole ports, so the test job takes all of host_data off both sides, and the mission job
# keeps it with test_mode held low.
SCAN_OUTPUTS = host_data

# Job file: name, reference, netlist, constants
define equivalence_job
	sed -e "s|@REFERENCE@|$(2)|g" -e "s|@NETLIST@|$(3)|" -e "s|@CONSTANTS@|$(4)|" \
		-e "s|@LIBERTY@|$(foreach file,$(EQUIVALENCE_KIT_LIBERTY),'$(file)'$(comma)) 'inputs/pads.lib'|" \
		-e "s|@HINTS@|$$(realpath $(EQUIVALENCE_HINTS))|" -e "s|@THREADS@|$(NUM_CORES)|" \
		-e "s|@JOB@|$(1)|g" tools/equivalence.yaml > $(EQUIVALENCE_DIR)/$(1).yaml
endef

.PHONY: equivalence equivalence-run eco2-equivalence
equivalence: build/kirkconnel/place/kirkconnel.def
	$(MAKE) --no-print-directory equivalence-run

# The ECO 2 layout, spare cells joined, against the patched copy
eco2-equivalence: build/eco2/final/kirkconnel.gds build/eco2/synth/kirkconnel.v
	$(MAKE) --no-print-directory equivalence-run EQUIVALENCE_DIR=build/eco2/equivalence \
		EQUIVALENCE_DESIGN=build/eco2/design.json EQUIVALENCE_ODB=build/eco2/layout/3_fill.odb \
		EQUIVALENCE_HINTS=build/eco2/synth/stages EQUIVALENCE_SYNTH_DIGEST=build/eco2/synth/inputs.sha256

equivalence-run:
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_INPUTS)

# Placed netlist, and a copy without the scan outputs
	ODB_FILE=$(EQUIVALENCE_ODB) NETLIST_FILE=$(EQUIVALENCE_INPUTS)/placed.v \
		$(PLACE_AND_ROUTE) flow/write_netlist.tcl > $(EQUIVALENCE_DIR)/write_netlist.log 2>&1 \
		|| { tail -20 $(EQUIVALENCE_DIR)/write_netlist.log; exit 1; }
	perl -0pe 's{^(module\s+\w+\s*\()([^;]*?)\);}{$$1 . join(",\n    ", grep { $$_ ne "$(SCAN_OUTPUTS)" } split /\s*,\s*/, $$2 =~ s/^\s+|\s+$$//gr) . ");"}me; \
		s{^(\s*)output(\s+\[\d+:\d+\])?\s+$(SCAN_OUTPUTS);}{$$1wire$$2 $(SCAN_OUTPUTS);}m' \
		$(EQUIVALENCE_INPUTS)/placed.v > $(EQUIVALENCE_INPUTS)/placed_test.v
	! grep -qE '^\s*output\b.*\b$(SCAN_OUTPUTS);' $(EQUIVALENCE_INPUTS)/placed_test.v

# Pads are read as the buffers they are. As black boxes they would keep scan_en and test_mode
# from the core, because the constants hold only at top inputs.
	sed 's/^\(\s*\)pad_cell : true;/\1pad_cell : false;/' $(EQUIVALENCE_PADS) > $(EQUIVALENCE_INPUTS)/pads.lib

# References from the RTL
	$(EQUIVALENCE_REFERENCE) --threads $(NUM_CORES) \
		$(addprefix --lib ,$(EQUIVALENCE_CELLS) $(EQUIVALENCE_INPUTS)/pads.lib $(EQUIVALENCE_MEMORIES)) \
		--findings $(EQUIVALENCE_INPUTS)/findings.txt -o $(EQUIVALENCE_INPUTS)/reference.v \
		$(EQUIVALENCE_SOURCES) > $(EQUIVALENCE_LOG) 2>&1 || { grep ERROR $(EQUIVALENCE_LOG); exit 1; }
	$(EQUIVALENCE_REFERENCE) --threads $(NUM_CORES) \
		$(addprefix --lib ,$(EQUIVALENCE_CELLS) $(EQUIVALENCE_INPUTS)/pads.lib $(EQUIVALENCE_MEMORIES)) \
		--remove-port $(SCAN_OUTPUTS) -o $(EQUIVALENCE_INPUTS)/reference_test.v \
		$(EQUIVALENCE_SOURCES) >> $(EQUIVALENCE_LOG) 2>&1 || { grep ERROR $(EQUIVALENCE_LOG); exit 1; }

# Every x of the reference may take any value in the jobs, so they are listed on each run
	grep -E '^(x|z|undriven|latch|full_case|parallel_case) |gives x' $(EQUIVALENCE_INPUTS)/findings.txt \
		| sed 's/^/equivalence: left open in the reference: /' || true

# The reference has to come from the RTL that was synthesized
	sha256sum --quiet --check $(EQUIVALENCE_SYNTH_DIGEST) \
		|| { echo "equivalence: sources changed since synthesis, run again"; exit 1; }

	$(call equivalence_job,mission,reference.v,placed.v,scan_en: 0$(comma) test_mode: 0)
	$(call equivalence_job,test,reference_test.v,placed_test.v,scan_en: 0)

# Run in the real folder: eqcheck refuses paths through a link, and build/ is one
	cd "$$(realpath $(EQUIVALENCE_DIR))" && status=0 && for job in mission test; do \
		$(EQUIVALENCE) $$job.yaml > $$job.log 2>&1 || status=1; \
		echo "equivalence $$job: $$(grep -h -o 'Verdict: [A-Z-]* (exit [0-9])' $$job.log || echo 'no verdict')"; \
	done; exit $$status
