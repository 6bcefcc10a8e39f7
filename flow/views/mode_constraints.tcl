# One mode's constraints as the sign-off's timing run applied them: NETLIST_FILE, SIGNOFF_SDC to
# SDC_FILE, with SOURCE_NOTE on its first line

source flow/views/read_kit.tcl
read_verilog $::env(NETLIST_FILE)
link_design kirkconnel_chip

# The sign-off writes its SDC in fF without saying so. Read back in the library's pF, the loads
# come out right for any reader of the cells' Liberty.
set_cmd_units -capacitance fF
read_sdc $::env(SIGNOFF_SDC)
set_cmd_units -capacitance pF
write_sdc -no_timestamp -digits 6 $::env(SDC_FILE)

set stream [open $::env(SDC_FILE)]
set text [read $stream]
close $stream
set stream [open $::env(SDC_FILE) w]
puts $stream "# $::env(SOURCE_NOTE)"
puts -nonewline $stream $text
close $stream
