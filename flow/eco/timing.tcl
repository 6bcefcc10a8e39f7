# Timing of an ECO layout as flow/stage_report.tcl gives it, the worst setup and hold slack of the
# paths through the nets whose pins changed, and their loads against Liberty's fanout limit of 8,
# with the design's slew and capacitance violations: TOUCHED_FILE, TOUCHED_REPORT

source $::env(PROJECT_FLOW_DIR)/stage_report.tcl

set nets {}
set touched_nets [open $::env(TOUCHED_FILE)]
while {[gets $touched_nets name] >= 0} {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
        error "ECO timing: touched net $name not found"
    }
    lappend nets $net
}
close $touched_nets

set report [open $::env(TOUCHED_REPORT) w]
foreach {kind limit} {max setup min hold} {
    set paths [find_timing_paths -through $nets -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "ECO timing: no $limit path through the touched nets"
    }
    set path [lindex $paths 0]
    puts $report [format "%s %s: touched %s worst %.3f ns, from %s to %s" $::env(MODE) $::env(CORNER) $limit \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

# Counted by hand: the timer's own fanout check crashes on this design
set over_fanout {}
foreach net $nets {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 8} {
        lappend over_fanout [get_full_name $net]
    }
}
puts $report [format "%s %s: touched nets over fanout 8: %d %s; slew violations: %d; capacitance violations: %d" \
    $::env(MODE) $::env(CORNER) [llength $over_fanout] [lrange $over_fanout 0 4] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
close $report
puts [exec cat $::env(TOUCHED_REPORT)]
