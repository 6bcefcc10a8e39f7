# Setup timing after global placement at the slow corner: ODB_FILE to REPORT_FILE

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach lib [glob $sram/lib/RM_IHPSG13_1P_{512x64,256x64,512x16}_c2_bm_bist_slow_1p08V_125C.lib] {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# The worst paths over all groups, one for each endpoint
proc worst_paths {report title} {
    puts $report "$title"
    puts $report [format "worst setup slack %.3f ns" [worst_slack -max]]
    puts $report [format "total negative setup slack %.3f ns" [total_negative_slack -max]]
    puts $report "slack (ns)  start  end"
    set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    foreach path [lrange $paths 0 9] {
        puts $report [format "%7.3f  %s  %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts $report ""
}

set report [open $::env(REPORT_FILE) w]
worst_paths $report "As placed"

# Global placement leaves long wires unbuffered; the next step's repair_design mends them.
# Timing after a repair in this session alone (nothing is written back) is the figure that
# the later stages start from.
repair_design
estimate_parasitics -placement
worst_paths $report "After repair_design (not kept)"
close $report
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} >> $::env(REPORT_FILE)
