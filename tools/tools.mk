# Tool invocations: synthesis, place and route, simulation and equivalence

NUM_CORES ?= 4

# Synthesis: tools/synthesis.tcl NETLIST SDC SOURCES..
SYNTHESIS = NUM_CORES=$(NUM_CORES) gatesyn --run-record $(@D)/synthesis.run.json tools/synthesis.tcl
SYNTHESIS_SUMMARY = grep -E "FLOW-040|^(cells|registers|area) "

# Place and route: the ORFS flow with its OpenROAD steps run by laypnr
PLACE_AND_ROUTE_EXE = /usr/local/bin/laypnr
PLACE_AND_ROUTE = $(PLACE_AND_ROUTE_EXE) -exit -no_splash
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	OPENROAD_EXE=$(PLACE_AND_ROUTE_EXE) NUM_CORES=$(NUM_CORES)

# Its warnings for a constraint whose object list came out empty
UNMATCHED_CONSTRAINT = STA-0(35[0-9]|36[0-9]|471)\]

# Versions of the tools that make the base layers, by role, for their digest
LAYOUT_TOOL_VERSIONS = synthesis=gatesyn --version; place and route=$(PLACE_AND_ROUTE_EXE) --version; \
	OpenROAD=openroad -version

# Pictures: the router draws none, so OpenROAD's viewer renders them off screen
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

# Simulation: four-state runs, and Verilator builds through the simulator
SIMULATE = poppy sim
SIMULATE_VERILATOR = poppy verilate

# Equivalence: a reference written from the RTL, then the proof of a netlist against it with
# the stages of synthesis as hints
EQUIVALENCE_REFERENCE = gatesyn ref --top kirkconnel_chip
EQUIVALENCE = eqcheck --config

include tools/scan.mk
include tools/equivalence.mk
include tools/reset_x.mk
