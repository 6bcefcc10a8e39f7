# Global routing capacity by layer. Metal2 and Metal3 carry most pin access, so they keep the
# most room for the detailed router.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# The repairs after global routing time the scan modes too
source $::env(PROJECT_FLOW_DIR)/scan_modes.tcl
