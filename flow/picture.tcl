# Picture of a placed layout: DEF_FILE to IMAGE_FILE

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach lef [glob $sram/lef/RM_IHPSG13_1P_*_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros (their Metal4) and pads under the top straps
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal5 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 2000 {*}$hidden $::env(IMAGE_FILE)
