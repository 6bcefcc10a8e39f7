# Incremental routing of an ECO: INPUT_ODB, TOUCHED_FILE (nets whose pins changed), DRC_REPORT,
# OUTPUT_ODB. Only the touched nets lose their wires; the rest of the routing stands.

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# Layers and capacity as at the chip's global routing
source $::env(PROJECT_FLOW_DIR)/routing_layers.tcl
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

global_route -start_incremental
set touched {}
set names [open $::env(TOUCHED_FILE)]
while {[gets $names name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO routing: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend touched $net
}
close $names
global_route -end_incremental
puts "nets rerouted: [llength $touched]"

detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 64 -verbose 1
check_antennas

write_db $::env(OUTPUT_ODB)
