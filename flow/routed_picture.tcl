# Pictures of the routed chip: DEF_FILE to IMAGE_FILE (signal wiring) and CLOCK_IMAGE_FILE
# (clock nets, tree buffers, registers and macros)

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

# Signal wiring over the cells, without supplies and fill cells; metal fill is not drawn
set routing {}
foreach option {{Nets/Power false} {Nets/Ground false} {{Instances/Physical/Fill cell} false}} {
    lappend routing -display_option $option
}
save_image -width 2400 {*}$routing $::env(IMAGE_FILE)

# Clock nets with the tree buffers, registers and macros
set clocks {}
foreach option {{Nets/* false} {Nets/Clock true} {Instances/* false}
        {{Instances/StdCells/Clock tree/*} true} {Instances/StdCells/Sequential true}
        {Instances/Macro true}} {
    lappend clocks -display_option $option
}
save_image -width 2400 {*}$clocks $::env(CLOCK_IMAGE_FILE)
