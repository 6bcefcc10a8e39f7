# Bench runs with the event queue probe: the testbench and the RTL built by the simulator's Verilator
# interface, with the probe module that reads the queue's free-word count

QUEUE_PROBE_DIR = build/queue_probe
QUEUE_PROBE_JOBS = 3
QUEUE_PROBE_BUILD = poppy verilate --binary --timing -j $(QUEUE_PROBE_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	-DFUNCTIONAL -DQUEUE_PROBE --timescale 1ns/1ps --x-initial unique --x-assign unique \
	--top-module kirkconnel_tb --Mdir $(QUEUE_PROBE_DIR)/build -o bench
QUEUE_PROBE_RUN = $(QUEUE_PROBE_DIR)/build/bench +verilator+seed+1
QUEUE_PROBE_ONLY ?=
QUEUE_PROBE_DESIGN = design.json

.PHONY: bench-queue-probe
bench-queue-probe: $(QUEUE_PROBE_DESIGN)
	python3 scripts/queue_probe_bench.py --work $(QUEUE_PROBE_DIR) --build "$(QUEUE_PROBE_BUILD)" \
		--run "$(QUEUE_PROBE_RUN)" --jobs $(QUEUE_PROBE_JOBS) --only "$(QUEUE_PROBE_ONLY)" --design $(QUEUE_PROBE_DESIGN)
