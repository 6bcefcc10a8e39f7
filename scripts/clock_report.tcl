# Clock insertion delay and skew of the routed chip at one corner: DEF_FILE, SPEF_FILE, CORNER,
# REPORT_FILE. Exits 1 when the figures miss the specification's bar.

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
        if {[finite $delay] && $delay >= 0.0} {
            lappend delays $delay
        }
    }
    if {![llength $delays]} {
        return ""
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

proc finite {value} {
    expr {[string is double -strict $value] && ![string match -nocase *inf* $value]}
}

# Least, mean and largest insertion delay and their spread over a list of {pin falling}
proc delay_figures {sinks clock} {
    set delays {}
    foreach sink $sinks {
        lassign $sink pin falling
        set delay [insertion_delay $pin $clock $falling]
        if {[finite $delay]} {
            lappend delays $delay
        }
    }
    if {![llength $delays] || [llength $delays] != [llength $sinks]} {
        return ""
    }
    set least [tcl::mathfunc::min {*}$delays]
    set most [tcl::mathfunc::max {*}$delays]
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    set from_mean [expr {max($most - $mean, $mean - $least)}]
    return [list [llength $delays] $least $mean $most [expr {$most - $least}] $from_mean]
}

# Every failure of the bar, printed at the end
set ::failures {}
proc fail {text} {
    lappend ::failures $text
}

set report [open $::env(REPORT_FILE) w]
puts $report "Clock insertion delay and skew, $corner corner, ns (late arrivals, no derates or uncertainty)"
puts $report ""
set row "%-28s %-9s %6s %7s %7s %7s %7s %9s"
puts $report [format $row group clock pins least mean most skew from_mean]

proc report_row {report name clock figures} {
    if {$figures eq ""} {
        puts $report [format "%-28s %-9s %6s" $name $clock none]
        fail "$name of $clock: no clock pin, or a pin without an arrival"
        return
    }
    lassign $figures count least mean most spread from_mean
    puts $report [format "%-28s %-9s %6d %7.3f %7.3f %7.3f %7.3f %9.3f" \
        $name $clock $count $least $mean $most $spread $from_mean]
}

# Every clock: flip-flops, with the memories and the scan lockup latches apart from them. The
# specification bounds the cam_clk flip-flops' insertion delay at the slow corner.
set camera_insertion_most 1.3
set memory_pins {}
set expected_groups {core_clk {flip-flops memories} cam_clk {flip-flops "lockup latches"} tap_tck flip-flops}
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
        if {[llength $sinks] || $name in [dict get $expected_groups $clock]} {
            set figures [delay_figures $sinks [get_clocks $clock]]
            report_row $report $name $clock $figures
            if {$corner eq "slow" && $clock eq "cam_clk" && $name eq "flip-flops" && $figures ne ""} {
                set camera_insertion [lindex $figures 3]
                if {$camera_insertion > $camera_insertion_most} {
                    fail [format "cam_clk flip-flops reach %.3f ns of insertion delay, over %.1f ns" \
                        $camera_insertion $camera_insertion_most]
                }
            }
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

# Each memory's lead over its wrapper registers, which share the hierarchy above the macro, within
# the specification's band at the slow corner
set lead_least 1.0
set lead_most 1.4
puts $report ""
puts $report [format "%-52s %7s %9s %7s" memory clock wrapper lead]
set registers [all_registers -rise_clock [get_clocks core_clk] -clock_pins]
set macros {}
foreach instance [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
    lappend macros [get_full_name $instance]
}
set reported {}
set leads {}
foreach sink $memory_pins {
    lassign $sink pin falling
    if {[get_property $pin lib_pin_name] ne "A_CLK"} {
        continue
    }
    set macro [get_full_name [$pin instance]]
    lappend reported $macro
    set prefix [join [lrange [split $macro .] 0 end-2] .].
    set wrapper {}
    foreach register $registers {
        if {[string first $prefix [get_full_name $register]] == 0
                && ![string match RM_IHPSG13_* [get_property [$register instance] ref_name]]} {
            lappend wrapper [list $register 0]
        }
    }
    set memory [insertion_delay $pin [get_clocks core_clk] 0]
    set figures [delay_figures $wrapper [get_clocks core_clk]]
    if {$figures eq "" || ![finite $memory]} {
        puts $report [format "%-52s %7s %9s %7s" $macro $memory none none]
        fail "$macro: no arrival at its clock pin or at its wrapper registers"
        continue
    }
    lassign $figures count least mean
    set lead [expr {$mean - $memory}]
    lappend leads $lead
    puts $report [format "%-52s %7.3f %9.3f %7.3f" $macro $memory $mean $lead]
    if {$corner eq "slow" && ($lead < $lead_least || $lead > $lead_most)} {
        fail [format "%s leads its wrapper registers by %.3f ns, outside %.1f to %.1f ns" \
            $macro $lead $lead_least $lead_most]
    }
}
foreach macro $macros {
    if {!($macro in $reported)} {
        fail "$macro: no core_clk arrival at its clock pin"
    }
}
if {![llength $leads]} {
    fail "no memory lead found"
}

# The timer's own skew, with derates, uncertainty and common path credit. For core_clk it pairs
# a memory with its wrapper registers, so it shows the lead on purpose.
puts $report ""
with_output_to_variable skew { report_clock_skew -setup }
puts $report [string trimright $skew]
puts $report ""

# Verdict
if {[llength $::failures]} {
    foreach failure $::failures {
        puts $report "FAIL clock_report: $failure"
    }
} elseif {$corner eq "slow"} {
    puts $report [format "PASS clock_report: every group found; %d memories lead by %.3f to %.3f ns (bar %.1f to %.1f),\
        cam_clk flip-flops at most %.3f ns (bar %.1f)" [llength $leads] [tcl::mathfunc::min {*}$leads] \
        [tcl::mathfunc::max {*}$leads] $lead_least $lead_most $camera_insertion $camera_insertion_most]
} else {
    puts $report "PASS clock_report: every group found; the bar on lead and insertion delay applies at the slow corner"
}
close $report
puts [exec cat $::env(REPORT_FILE)]
if {[llength $::failures]} {
    exit 1
}
