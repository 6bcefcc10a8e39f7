# Times the chip's timing model inside a board netlist with the project's func constraints:
# CORNER, LEF_FILE, MODEL_FILE, BOARD_FILE. Prints the worst setup and hold slack of every camera
# input and host output.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(LEF_FILE)

# Cells for the board's drivers, then the model
set cells [dict create slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C typ_1p20V_25C sg13g2_stdcell_typ_1p20V_25C \
    fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C]
read_liberty $platform/lib/[dict get $cells $::env(CORNER)].lib
read_liberty $::env(MODEL_FILE)

read_verilog $::env(BOARD_FILE)
link_design kirkconnel_board
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

foreach port [get_ports {cam_data[*] cam_fval cam_lval cam_dval host_data[*] host_valid}] {
    set name [get_full_name $port]
    set side [expr {[sta::port_direction $port] eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
        set path [find_timing_paths $side $port -path_delay $delay]
        lappend slacks [expr {$path eq "" ? "none" : [format %.6f [get_property $path slack]]}]
    }
    puts "PORT $name [lindex $slacks 0] [lindex $slacks 1]"
}
report_checks -from [get_ports {cam_data[*]}] -format full_clock_expanded -digits 4
report_checks -to [get_ports {host_data[*] host_valid}] -format full_clock_expanded -digits 4
report_checks -to [get_ports {host_data[*] host_valid}] -path_delay min -format full_clock_expanded -digits 4
puts "CHECK SESSION END"
