# Kirkconnel-RTDC build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/queue_probe.mk
include flow/flow.mk
include flow/views.mk
include flow/pads.mk

SIGNOFF_CONFIG = signoff/kirkconnel.toml
SIGNOFF_CORES ?= 8
# --record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=

.PHONY: all cases model-test bench signoff-early floorplan-check floorplan-check-final equivalence ci signoff signoff-extra-rules scan-sim-final \
	routing-layers-check top-metal-space-check fill-timing-check

all: place picture

# Generated test cases are committed; this rebuilds them from the model
cases:
	python3 model/make_cases.py

model-test:
	python3 -m pytest -q tests/test_model.py

# Specification lock, design rules, the testbench on the RTL, its mutants and its coverage
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# Constraints and taps on the placed design
signoff-early: $(KIRKCONNEL)/place/kirkconnel.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $< --out build/signoff/early

floorplan-check: $(KIRKCONNEL)/place/kirkconnel.def
	python3 scripts/check_floorplan.py $<

# The same on the routed chip, where the spare islands' reach is measured from legal places
floorplan-check-final: $(KIRKCONNEL)/final/kirkconnel.gds
	python3 scripts/check_floorplan.py $(KIRKCONNEL)/final/kirkconnel.def --scan $(SCAN)/kirkconnel_scan.json

ci: model-test bench bench-queue-probe place picture equivalence scan-sim signoff-early floorplan-check

# The whole sign-off with the kit's extra DRC rules, run once on a release GDS
signoff-extra-rules: gds base-digest
	signoff run signoff/kirkconnel_extra_rules.toml -j 4 --out build/signoff/extra_rules

# The project's own checks of the routed chip, beside what the sign-off command judges
scan-sim-final: SCAN_SIMULATION_DIR = $(SCAN)/simulation_final
scan-sim-final: $(KIRKCONNEL)/final/kirkconnel.gds
	python3 scripts/shift_sim.py --netlist $(KIRKCONNEL)/final/kirkconnel.v --description $(SCAN)/kirkconnel_scan.json \
		--work $(SCAN_SIMULATION_DIR) --build "$(SCAN_SIMULATION_BUILD)" --run "$(SCAN_SIMULATION_RUN)"

routing-layers-check: $(KIRKCONNEL)/final/kirkconnel.gds
	python3 scripts/check_routing_layers.py $(KIRKCONNEL)/final/kirkconnel.def

# The kit's recommended TopMetal2 space beside lines wider than 5 um (TM2.bR), on the final GDS. The
# sign-off's DRC runs the kit's form of the rule, which measures from TopMetal2 to its own wide parts
# and lets their coincident edges shield every pair, so it reports none.
top-metal-space-check: $(KIRKCONNEL)/final/kirkconnel.gds
	$(PYTHON_EXE) scripts/check_top_metal_space.py $<

# The density fill is added to the GDS after extraction: this times the routed chip with the fill as
# grounded metal, an upper bound on its coupling, by the sign-off's own parasitics and slack checks
FILL_GROUND_DEF = $(KIRKCONNEL)/final/kirkconnel_fill_ground.def
fill-timing-check: $(KIRKCONNEL)/final/kirkconnel.gds
	$(PYTHON_EXE) scripts/fill_as_ground.py --gds $< --def $(KIRKCONNEL)/final/kirkconnel.def --out $(FILL_GROUND_DEF)
	signoff run $(SIGNOFF_CONFIG) -j 4 --only parasitics,slack -D layout_def=$(FILL_GROUND_DEF) --out build/signoff/fill_timing

runs/kirkconnel_routed.png: $(KIRKCONNEL)/final/kirkconnel.png
	convert $< -resize 1000x -strip -colors 64 $@

runs/kirkconnel_placed.png: $(KIRKCONNEL)/place/kirkconnel.png
	cp $(KIRKCONNEL)/place/kirkconnel_small.png $@

OWN_SIGNOFF_CHECKS = floorplan-check floorplan-check-final scan-sim-final reset-x-final routing-layers-check top-metal-space-check clock-report fill-timing-check

# Whole sign-off: the chip from the RTL to the GDS, then the own checks of the layout. Every step runs
# even when an earlier one fails, and the exit status reports them all.
signoff: gds final-picture base-digest
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff_kirkconnel.log 2>&1 || status=1; \
	cat build/signoff_kirkconnel.log; \
	for check in $(OWN_SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$check NUM_CORES=$(NUM_CORES) || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status
