# Loads a hand-off netlist as its users will, with the Liberty of CORNER: NETLIST_FILE, and
# optionally SPEF_FILE and SDC_FILE. Prints what the views check reads.

source flow/views/read_kit.tcl
read_verilog $::env(NETLIST_FILE)
link_design kirkconnel_chip
puts "LINKED [llength [get_cells *]] instances, [llength [get_ports *]] ports"

if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    puts $annotation
    foreach line [split $annotation \n] {
        set driver [string trim $line]
        if {$driver eq "" || [string match Found* $driver]} {
            continue
        }
        if {[get_ports -quiet $driver] ne ""} {
            set net [get_nets $driver]
        } else {
            set net [get_nets -quiet -of_objects [get_pins $driver]]
        }
        # Spare gates' outputs drive no net
        if {$net eq "" || $net eq "NULL"} {
            puts "UNCONNECTED $driver"
            continue
        }
        puts "UNANNOTATED $driver [get_full_name $net]"
    }
    puts "NETS [llength [get_nets *]]"
}

if {[info exists ::env(SDC_FILE)]} {
    read_sdc $::env(SDC_FILE)
    puts [format "WORST setup %.6f hold %.6f" [worst_slack -max] [worst_slack -min]]
}
puts "CHECK SESSION END"
