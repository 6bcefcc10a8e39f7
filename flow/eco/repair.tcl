# Timing repair of an ECO on its new cells alone: INPUT_ODB, TOUCHED_FILE, PREFIX, OUTPUT_ODB,
# DRC_REPORT. Every start cell and untouched net is held, so only the paths through the change
# can gain buffers or new sizes; those are placed with the rest locked and routed incrementally.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set prefix $::env(PREFIX)

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach size {512x64 256x64 512x16} {
    read_liberty -corner slow $sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_fast_1p32V_m55C.lib
}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(PROJECT_FLOW_DIR)/routing_layers.tcl
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Held: every start cell, and every net that the ECO did not touch
set touched [dict create]
set names [open $::env(TOUCHED_FILE)]
while {[gets $names name] >= 0} {
    dict set touched $name 1
}
close $names
foreach inst [$block getInsts] {
    if {![string match ${prefix}_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
    }
}

global_route -start_incremental
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_design

# Ends outside the change cannot be mended here, so each end within reach is closed on its own
set_opt_config -close_reachable 1
repair_timing -setup -hold -hold_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer"
puts "repair: [expr {[llength [$block getInsts]] - $before}] cells added"

remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 64 -verbose 1

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
write_db $::env(OUTPUT_ODB)
