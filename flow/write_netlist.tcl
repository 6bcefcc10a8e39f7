# Exports a flow database as a Verilog netlist: ODB_FILE to NETLIST_FILE

read_db $::env(ODB_FILE)

# Corners, pad spacers, bond pads, fill and taps carry no logic
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {COVER COVER_BUMP RING PAD_SPACER CORE_SPACER CORE_WELLTAP
                CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
                ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
            lappend physical_only [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_only $::env(NETLIST_FILE)
