# LEF abstract and netlists of the routed chip: DEF_FILE to LEF_FILE, NETLIST_FILE and
# POWER_NETLIST_FILE

source flow/views/read_kit.tcl
read_def $::env(DEF_FILE)

write_abstract_lef $::env(LEF_FILE)

# Corners, pad spacers, bond pads and fill carry no logic. The antenna diodes stay, because the
# parasitics and the sign-off's timing count their pins.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {COVER COVER_BUMP RING PAD_SPACER CORE_SPACER CORE_WELLTAP
                ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
                ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
            lappend physical_only [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_only $::env(NETLIST_FILE)
write_verilog -include_pwr_gnd -remove_cells $physical_only $::env(POWER_NETLIST_FILE)
