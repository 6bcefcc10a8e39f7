# After the clock trees: TDO inverter on its pad, a tree of its own for the memories, timing repair

set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc late_arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

# Removes tree buffers that drive nothing, up to the first that still has loads
proc remove_idle_buffers {net} {
    while {$net ne "NULL" && [llength [net_loads $net]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] getType] ne "CORE"} {
            return
        }
        set buffer [$driver getInst]
        set input [[input_pin $buffer] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $input
    }
}

# TDO clock straight from the tap_tck pad. Tree buffers ahead of the inverter would eat into
# the 5 ns that are left from the falling edge to the pin.
foreach iterm [[[$block findBTerm tap_tdo] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set tdo_register [[net_driver [[[$iterm getInst] findITerm c2p] getNet]] getInst]
    }
}
foreach iterm [[[$block findBTerm tap_tck] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set tck_pad_net [[[$iterm getInst] findITerm p2c] getNet]
    }
}
set tck_inverter [[net_driver [[$tdo_register findITerm CLK] getNet]] getInst]
set inverter_input [$tck_inverter findITerm A]
set tree_net [$inverter_input getNet]
if {$tree_net ne $tck_pad_net} {
    $inverter_input disconnect
    $inverter_input connect $tck_pad_net
    remove_idle_buffers $tree_net
    puts "clock tree: [$tck_inverter getName] moved onto the tap_tck pad net"
}
$tck_inverter setDoNotTouch 1

# Memory clock tree. The memories get a small tree of their own, rooted on the core_clk pad
# net beside the root of the register tree, so that they are clocked ahead of their wrapper
# registers. Where that lead falls short, buffers on the register trunk hold the registers
# back. Arrivals are read at the slow corner, where the input hold of the macros binds.
set ::memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst findITerm A_CLK] getNet] eq "NULL"} {
        lappend ::memories $inst
    }
}

# Wrapper registers by the hierarchy above each macro
set ::wrapper_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set name [[$iterm getInst] getName]
    foreach inst $::memories {
        set prefix [join [lrange [split [$inst getName] .] 0 end-2] .].
        if {[string first $prefix $name] == 0} {
            dict lappend ::wrapper_pins [$inst getName] $iterm
        }
    }
}
foreach inst $::memories {
    if {![dict exists $::wrapper_pins [$inst getName]]} {
        utl::error FLW 42 "no wrapper registers found for [$inst getName]"
    }
}

# Mean lead of the memories over their wrapper registers, and each memory's own
proc memory_leads {} {
    estimate_parasitics -placement
    set leads {}
    foreach inst $::memories {
        set pins [dict get $::wrapper_pins [$inst getName]]
        set leaf 0.0
        foreach iterm $pins {
            set leaf [expr {$leaf + [late_arrival $iterm]}]
        }
        set leaf [expr {$leaf / [llength $pins]}]
        lappend leads [list [$inst getName] $leaf [late_arrival [$inst findITerm A_CLK]]]
    }
    return $leads
}

proc mean_lead {leads} {
    set sum 0.0
    foreach item $leads {
        lassign $item name leaf memory
        set sum [expr {$sum + $leaf - $memory}]
    }
    expr {$sum / [llength $leads]}
}

foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set pad_net [[[$iterm getInst] findITerm p2c] getNet]
    }
}
set register_root [[lindex [net_loads $pad_net] 0] getInst]
if {[llength [net_loads $pad_net]] != 1 || [[$register_root getMaster] getType] ne "CORE"} {
    utl::error FLW 44 "the core_clk pad does not drive a single tree buffer"
}

set memory_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)] \
    memory_clock_root]
lassign [$register_root getLocation] x y
$memory_root setLocation $x $y
$memory_root setPlacementStatus PLACED
set memory_clock [odb::dbNet_create $block memory_clock]
$memory_clock setSigType CLOCK
[$memory_root findITerm A] connect $pad_net
[$memory_root findITerm X] connect $memory_clock
foreach inst $::memories {
    foreach pin {A_CLK A_BIST_CLK} {
        [$inst findITerm $pin] connect $memory_clock
    }
}
detailed_placement

# One leaf for each memory keeps the slew at its clock pins low
clock_tree_synthesis -clk_nets memory_clock -sink_clustering_size 2

# Buffers on the register trunk, right after its root buffer, while they bring the lead nearer
set lead $::env(MEMORY_CLOCK_LEAD)
set leads [memory_leads]
set trunk_master [get_lib_cells */$::env(MEMORY_CLOCK_BUFFER)]
for {set i 0} {$i < 10 && [mean_lead $leads] < $lead} {incr i} {
    set trunk_net [[output_pin $register_root] getNet]
    lassign [$register_root getLocation] x y
    set delay [insert_buffer -net [get_nets [$trunk_net getName]] -buffer_cell $trunk_master \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name core_clock_trunk_delay -net_name core_clock_trunk]
    set trial [memory_leads]
    if {abs([mean_lead $trial] - $lead) >= abs([mean_lead $leads] - $lead)} {
        set delay [sta::sta_to_db_inst $delay]
        set input [[$delay findITerm A] getNet]
        set output [[$delay findITerm X] getNet]
        foreach load [net_loads $output] {
            $load disconnect
            $load connect $input
        }
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        set leads [memory_leads]
        break
    }
    set register_root [sta::sta_to_db_inst $delay]
    set leads $trial
}
detailed_placement

foreach item [memory_leads] {
    lassign $item name leaf memory
    puts [format "clock tree: %s at %.3f ns, wrapper registers at %.3f ns, lead %.3f ns" \
        $name $memory $leaf [expr {$leaf - $memory}]]
}
puts [format "clock tree: mean memory lead %.3f ns" [mean_lead [memory_leads]]]

# Constraints again with the trees built, so that port budgets follow them, and the scan modes
source $::env(PROJECT_FLOW_DIR)/scan_modes.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
