# Reset simulation: four states from all X, the RTL or a netlist with the kit's models

RESET_X_DIR = build/resetx
RESET_X_SEED ?= 1
RESET_X_THREADS = 4

# FUNCTIONAL selects the memories' behavioural view; cells run without delays or timing checks
RESET_X_SIMULATION = poppy sim --top reset_x_tb --seed $(RESET_X_SEED) --threads $(RESET_X_THREADS) \
	--build-threads $(RESET_X_THREADS) --timescale 1ns/1ps -DFUNCTIONAL -nospecify
RESET_X = python3 scripts/reset_x_sim.py --simulate "$(RESET_X_SIMULATION)"

.PHONY: reset-x-rtl reset-x-final

reset-x-rtl:
	$(RESET_X) --work $(RESET_X_DIR)/rtl

reset-x-final: build/kirkconnel/final/kirkconnel.gds
	$(RESET_X) --work $(RESET_X_DIR)/final --netlist build/kirkconnel/final/kirkconnel.v


.PHONY: eco2-reset-x
eco2-reset-x: build/eco2/final/kirkconnel.gds
	$(RESET_X) --work $(RESET_X_DIR)/eco2 --netlist build/eco2/final/kirkconnel.v
