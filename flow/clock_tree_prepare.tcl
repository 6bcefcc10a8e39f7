# Before the clock trees: memories off the core_clk tree, TDO clocking beside its pad

set block [ord::get_db_block]

# Memory clock pins are left off the tree, which is built for the registers alone. The finish
# script gives the memories a tree of their own, ahead of their wrapper registers.
set detached 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            $iterm disconnect
            incr detached
        }
    }
}
puts "clock tree: $detached memory clock pins detached"

# TDO register and the inverter that clocks it, between the tap_tdo and tap_tck pads
proc port_pad {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    utl::error FLW 40 "no pad on port $port"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set tdo_pad [port_pad tap_tdo]
set tck_pad [port_pad tap_tck]

# Buffers and inverter pairs that placement put between the TDO register and its pad go,
# since the two are placed side by side below
set pad_input [$tdo_pad findITerm c2p]
set chain {}
set inversions 0
set tdo_register [net_driver [$pad_input getNet]]
while {$tdo_register ne "" && ![[$tdo_register getMaster] isSequential]} {
    set input [$tdo_register findITerm A]
    set output [$tdo_register findITerm X]
    if {$output eq "NULL"} {
        set output [$tdo_register findITerm Y]
        incr inversions
    }
    if {$input eq "NULL" || $output eq "NULL" || [llength [[$output getNet] getITerms]] != 2} {
        utl::error FLW 45 "the tap_tdo pad is not driven by a register through buffers"
    }
    lappend chain $tdo_register
    set tdo_register [net_driver [$input getNet]]
}
if {$inversions % 2} {
    utl::error FLW 46 "an odd number of inverters lies between the TDO register and its pad"
}
if {[llength $chain]} {
    set register_output [[lindex $chain end] findITerm A]
    set upstream [$register_output getNet]
    $pad_input disconnect
    foreach inst $chain {
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            set output [$inst findITerm Y]
        }
        set net [$output getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    $pad_input connect $upstream
    puts "clock tree: [llength $chain] repeaters removed between the TDO register and its pad"
}
set tck_inverter [net_driver [[$tdo_register findITerm CLK] getNet]]
if {$tck_inverter eq "" || [$tck_inverter findITerm Y] eq "NULL"} {
    utl::error FLW 41 "the TDO register is not clocked through an inverter"
}

set core [$block getCoreArea]
if {[[$tck_pad getBBox] yMin] >= [[$tdo_pad getBBox] yMax]} {
    set edge [[$tdo_pad getBBox] yMax]
} else {
    set edge [[$tdo_pad getBBox] yMin]
}
$tck_inverter setLocation [$core xMin] $edge
$tdo_register setLocation [expr {[$core xMin] + [[$tck_inverter getMaster] getWidth]}] $edge
detailed_placement
foreach inst [list $tck_inverter $tdo_register] {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "clock tree: %s at %.2f %.2f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
