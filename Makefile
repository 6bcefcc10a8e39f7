# Kirkconnel-RTDC build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk

SIGNOFF_CONFIG = signoff/kirkconnel.toml
SIGNOFF_CORES ?= 8

.PHONY: all cases model-test bench signoff-early floorplan-check equivalence ci signoff

all: place picture

# Generated test cases are committed; this rebuilds them from the model
cases:
	python3 model/make_cases.py

model-test:
	python3 -m pytest -q tests/test_model.py

# Specification lock, design rules and the testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

# Constraints and taps on the placed design
signoff-early: $(KIRKCONNEL)/place/kirkconnel.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $< --out build/signoff/early

floorplan-check: $(KIRKCONNEL)/place/kirkconnel.def
	python3 scripts/check_floorplan.py $<

ci: model-test bench place picture equivalence scan-sim signoff-early floorplan-check

# Whole sign-off run on the routed chip
signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
