# Technology, cell, pad and memory views of the kit, with the Liberty of CORNER when it is set

set_thread_count $::env(THREADS)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {512x64 256x64 512x16}

foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
        $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef] {
    read_lef $lef
}
foreach size $memories {
    read_lef $sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}

# Pads from the kit's own Liberty, as the sign-off reads them. The memories have no -40 C view,
# so the -55 C one stands in at the fast corner.
if {[info exists ::env(CORNER)]} {
    set views [dict create \
        slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
        typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C} \
        fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
    lassign [dict get $views $::env(CORNER)] cells pads memory_corner
    read_liberty $platform/lib/$cells.lib
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/$pads.lib
    foreach size $memories {
        read_liberty $sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$memory_corner.lib
    }
}
