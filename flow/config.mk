# Kirkconnel-RTDC, flat chip with pad ring, on ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_FLOW_DIR = $(PROJECT_ROOT)/flow

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = kirkconnel_chip
export DESIGN_NICKNAME = kirkconnel
export WORK_HOME ?= $(PROJECT_ROOT)/build/kirkconnel/orfs

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/kirkconnel/synth/kirkconnel.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# Libraries: the slow corner times placement, the fast one joins for hold later
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORIES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS = slow fast

# Synthesis runs outside the flow; its buffers go, and placement buffers anew
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1

# Floorplan. The die width is set by the 47 south pads with spacers beside each supply pad,
# the core height by 52% utilization of cells and macros.
export FOOTPRINT_TCL = $(PROJECT_FLOW_DIR)/pad_ring.tcl
export DIE_AREA = 0 0 4520 1719.90
export CORE_AREA = 360 362.88 4159.68 1357.02
export MAKE_TRACKS = $(PROJECT_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_FLOW_DIR)/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW_DIR)/scan_swap.tcl

# Macro placement, rows cut round the halos, power grid
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW_DIR)/macro_placement.tcl
export MACRO_CHANNEL = 80
export HOST_CORNER_WIDTH = 300
export MACRO_HALO = 40
export MACRO_PLACE_HALO = 40 40
export TAPCELL_TCL = $(PROJECT_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(PROJECT_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(PROJECT_FLOW_DIR)/pad_straps.tcl

# TAP registers beside their pads, so that the tap_tck tree stays small
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_FLOW_DIR)/interface_regions.tcl
export TAP_STRIP_WIDTH = 100

# Global placement, timing driven at the slow corner
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.55

# Scan chains stitched by location after a first placement; the scan description goes beside
# the flow's work folder
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_FLOW_DIR)/scan_stitch.tcl
export SCAN_DIR = $(abspath $(WORK_HOME)/../scan)

# Spare-cell islands: three tiers along the logic band, about 270 um apart so that no logic cell
# in the band is more than about 235 um from one, and one in each row area outside the band
export SPARE_ISLAND_PITCH = 280
export SPARE_ISLAND_TIERS = 3

# Clock trees. Liberty's fanout limit of 8 holds on clock nets too. The memories get a tree of
# their own ahead of their wrapper registers, and the constraints are read again once the trees
# stand, before timing repair.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_FLOW_DIR)/clock_tree_prepare.tcl
export POST_CTS_TCL = $(PROJECT_FLOW_DIR)/clock_tree_finish.tcl
export CONSTRAINTS_FILE = $(SDC_FILE)
# The memories lead their wrapper registers by this much at the slow corner. The lead shrinks
# with the cell delays at the fast corner, where 0.8 ns left about 400 memory inputs under the
# hold margin; 1.2 ns clears them all.
export MEMORY_CLOCK_LEAD = 1.2
export MEMORY_CLOCK_BUFFER = sg13g2_buf_8
export HOLD_SLACK_MARGIN = 0.1
export TESTER_HOLD_MARGIN = 0.15

# Global routing with less capacity on the lower layers, then antenna repair
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/global_route_setup.tcl

# Decoupling cells fill the free sites ahead of detailed routing, so that the router sees their
# Metal1; plain filler cells take the gaps narrower than a decap_4. The filler placement takes the
# widest cell first, so the wider plain fillers stay off the list.
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/filler_cells.tcl

# Metal fill
export USE_FILL = 1
