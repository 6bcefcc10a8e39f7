# Clock insertion delay and skew of the routed chip at one corner: DEF_FILE, SPEF_FILE, CORNER,
# REPORT_FILE

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set views [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cells pads memories
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib
foreach size {512x64 256x64 512x16} {
    read_liberty $sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$memories.lib
}
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
        $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef] {
    read_lef $lef
}
foreach size {512x64 256x64 512x16} {
    read_lef $sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Late insertion delay at a register clock pin, from the clock edge that triggers it. Every
# clock has the default waveform, so the falling edge comes at half the period, and it reaches
# a falling-edge register as a rise behind an inverter or as a fall at a low-active latch.
proc insertion_delay {pin clock falling} {
    if {!$falling} {
        return [get_property $pin arrival_max_rise]
    }
    set half [expr {[get_property $clock period] / 2.0}]
    set delays {}
    foreach property {arrival_max_rise arrival_max_fall} {
        set delay [expr {[get_property $pin $property] - $half}]
        if {$delay >= 0.0} {
            lappend delays $delay
        }
    }
    return [tcl::mathfunc::min {*}$delays]
}

# Clock pins of registers and memories, each with its clock and whether it takes the falling edge
proc clock_sinks {clock} {
    set sinks {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            lappend sinks [list $pin [expr {$edge eq "fall"}]]
        }
    }
    return $sinks
}

# Least, mean and largest insertion delay and their spread over a list of {pin falling}
proc delay_figures {sinks clock} {
    set delays {}
    foreach sink $sinks {
        lassign $sink pin falling
        set delay [insertion_delay $pin $clock $falling]
        if {$delay ne "" && $delay ne "INF" && $delay ne "-INF"} {
            lappend delays $delay
        }
    }
    if {![llength $delays]} {
        return ""
    }
    set least [tcl::mathfunc::min {*}$delays]
    set most [tcl::mathfunc::max {*}$delays]
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    set from_mean [expr {max($most - $mean, $mean - $least)}]
    return [list [llength $delays] $least $mean $most [expr {$most - $least}] $from_mean]
}

set report [open $::env(REPORT_FILE) w]
puts $report "Clock insertion delay and skew, $corner corner, ns (late arrivals, no derates or uncertainty)"
puts $report ""
set row "%-28s %-9s %6s %7s %7s %7s %7s %9s"
puts $report [format $row group clock pins least mean most skew from_mean]

proc report_row {report name clock figures} {
    if {$figures eq ""} {
        puts $report [format "%-28s %-9s %6s" $name $clock none]
        return
    }
    lassign $figures count least mean most spread from_mean
    puts $report [format "%-28s %-9s %6d %7.3f %7.3f %7.3f %7.3f %9.3f" \
        $name $clock $count $least $mean $most $spread $from_mean]
}

# Every clock: flip-flops, with the memories and the scan lockup latches apart from them
set memory_pins {}
foreach clock {core_clk cam_clk tap_tck} {
    set groups [dict create flip-flops {} "lockup latches" {} memories {}]
    foreach sink [clock_sinks [get_clocks $clock]] {
        set cell [get_property [[lindex $sink 0] instance] ref_name]
        if {[string match RM_IHPSG13_* $cell]} {
            dict lappend groups memories $sink
        } elseif {[string match sg13g2_dl* $cell]} {
            dict lappend groups "lockup latches" $sink
        } else {
            dict lappend groups flip-flops $sink
        }
    }
    dict for {name sinks} $groups {
        if {[llength $sinks]} {
            report_row $report $name $clock [delay_figures $sinks [get_clocks $clock]]
        }
    }
    if {[llength [dict get $groups memories]]} {
        set memory_pins [dict get $groups memories]
    }
}

# Registers on each port group: the ends of the timed paths from its inputs, and the starts of
# those to its outputs
set ::clock_pins [all_registers -clock_pins]
proc port_registers {ports direction} {
    if {$direction eq "in"} {
        set paths [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        set property endpoint
    } else {
        set paths [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 100]
        set property startpoint
    }
    set sinks {}
    foreach path $paths {
        set instance [[get_property $path $property] instance]
        if {$instance eq "NULL" || $instance eq ""} {
            continue
        }
        foreach clock_pin [get_pins -quiet -of_objects $instance] {
            if {$clock_pin in $::clock_pins} {
                lappend sinks $clock_pin
            }
        }
    }
    return [lsort -unique $sinks]
}

proc group_sinks {pins clock} {
    set sinks {}
    set falling [all_registers -fall_clock $clock -clock_pins]
    foreach pin $pins {
        lappend sinks [list $pin [expr {$pin in $falling}]]
    }
    return $sinks
}

puts $report ""
foreach {name clock ports direction} {
    "camera inputs" cam_clk {cam_data[*] cam_fval cam_lval cam_dval} in
    "host outputs" core_clk {host_data[*] host_valid host_clk} out
    "TAP inputs" tap_tck {tap_tdi tap_tms} in
    "TAP output (TDO)" tap_tck {tap_tdo} out
} {
    set pins [port_registers [get_ports $ports] $direction]
    report_row $report $name $clock [delay_figures [group_sinks $pins [get_clocks $clock]] [get_clocks $clock]]
}

# Each memory's lead over its wrapper registers, which share the hierarchy above the macro
puts $report ""
puts $report [format "%-52s %7s %9s %7s" memory clock wrapper lead]
set registers [all_registers -rise_clock [get_clocks core_clk] -clock_pins]
foreach sink $memory_pins {
    lassign $sink pin falling
    if {[get_property $pin lib_pin_name] ne "A_CLK"} {
        continue
    }
    set macro [get_full_name [$pin instance]]
    set prefix [join [lrange [split $macro .] 0 end-2] .].
    set wrapper {}
    foreach register $registers {
        if {[string first $prefix [get_full_name $register]] == 0
                && ![string match RM_IHPSG13_* [get_property [$register instance] ref_name]]} {
            lappend wrapper [list $register 0]
        }
    }
    set memory [insertion_delay $pin [get_clocks core_clk] 0]
    lassign [delay_figures $wrapper [get_clocks core_clk]] count least mean
    puts $report [format "%-52s %7.3f %9.3f %7.3f" $macro $memory $mean [expr {$mean - $memory}]]
}

# The timer's own skew, with derates, uncertainty and common path credit. For core_clk it pairs
# a memory with its wrapper registers, so it shows the lead on purpose.
puts $report ""
with_output_to_variable skew { report_clock_skew -setup }
puts $report $skew
close $report
puts [exec cat $::env(REPORT_FILE)]
