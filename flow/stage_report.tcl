# Timing and cell counts of a layout in one mode at one corner: ODB_FILE or DEF_FILE, MODE,
# CORNER, PARASITICS (placement, or a SPEF file that is extracted once), REPORT_FILE. A session
# holds one corner, because a forwarded clock's latency mixes corners otherwise.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set views [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cells pads memories
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib
foreach size {512x64 256x64 512x16} {
    read_liberty $sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$memories.lib
}

if {[info exists ::env(DEF_FILE)]} {
    foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
            $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef] {
        read_lef $lef
    }
    foreach size {512x64 256x64 512x16} {
        read_lef $sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
    }
    read_def $::env(DEF_FILE)
} else {
    read_db $::env(ODB_FILE)
}

set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$::env(PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} else {
    if {![file exists $::env(PARASITICS)]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $::env(PARASITICS)
    }
    read_spef $::env(PARASITICS)
}

set report [open $::env(REPORT_FILE) w]
puts $report [format "%s %s: setup WNS %.3f ns, TNS %.3f ns, hold worst %.3f ns, TNS %.3f ns" \
    $::env(MODE) $corner [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    [total_negative_slack -min]]

# Cells by kind, with fill and pads left out
set counts [dict create cells 0 hold 0 clock 0 diodes 0]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_ANTENNACELL} || [string match sg13g2_fill* [$master getName]]} {
        continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict incr counts cells
    set name [$inst getName]
    if {[string match hold* $name]} {
        dict incr counts hold
    } elseif {[regexp {^(clkbuf|memory_clock|core_clock_trunk)} $name]} {
        dict incr counts clock
    } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
        dict incr counts diodes
    }
}
puts $report [format "cells %d, area %.0f um2, hold buffers %d, clock buffers %d, diodes %d" \
    [dict get $counts cells] $area [dict get $counts hold] [dict get $counts clock] [dict get $counts diodes]]
close $report
puts [exec cat $::env(REPORT_FILE)]
