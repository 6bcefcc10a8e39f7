# Synthesis of the chip for gatesyn: gatesyn tools/synthesis.tcl NETLIST SDC SOURCES..

lassign $argv netlist sdc
set sources [lrange $argv 2 end]
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

if {[info exists env(NUM_CORES)]} {
    set_thread_count $env(NUM_CORES)
}

# Slow corner: cells first (they set the units), then pads, then the memories
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Layers for the wire estimate, and the macros' sizes and pins
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}

# Pads are only ever instantiated. Scan flops and clock gates come from the RTL and the scan
# swap after the floorplan, never from mapping.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1
    sg13g2_sighold sg13g2_dfrbp_2}

# Every register of the RTL stays, by name, so that the equivalence and sign-off checks pair them
set_register_policy keep
set_keep_registers
set_design_rules -keep_macros -same_polarity

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer -none
set_layout_estimate -no_port_buffers

read_rtl -top kirkconnel_chip -unit_per_file {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# The stages give the equivalence check its hints
synthesize -effort medium -stages [file join [file dirname $netlist] stages]
report_results
report_cell_usage -flat
write_netlist -flat $netlist
