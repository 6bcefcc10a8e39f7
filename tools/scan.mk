# Scan shift simulation: the simulator's Verilator interface builds the netlist bench, two-state
# from a random start

SCAN_SIMULATION_BUILD = poppy verilate --binary --timing -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
	-DFUNCTIONAL --x-initial unique --x-assign unique --top-module scan_shift_tb -I$(SCAN_SIMULATION_DIR) \
	--Mdir $(SCAN_SIMULATION_DIR)/build -o scan_shift_tb
SCAN_SIMULATION_RUN = $(SCAN_SIMULATION_DIR)/build/scan_shift_tb +verilator+rand+reset+2
