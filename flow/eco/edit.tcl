# Functional ECO on the routed database: START_ODB, EDITS_FILE (from scripts/eco_cones.py),
# KEEPOUT_FILE (from scripts/eco_wire_keepout.py), PREFIX, OUTPUT_ODB, REPORT_FILE and
# TOUCHED_FILE. The new cones go in, the gates that only fed the old cones go out, and the new
# cells are placed with every other cell locked.

read_db $::env(START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(PREFIX)
set report [open $::env(REPORT_FILE) w]

# The finishing steps fill metal and filler cells again
set fills [$block getFills]
foreach fill $fills {
    odb::dbFill_destroy $fill
}
puts $report "metal fill shapes removed: [llength $fills]"
remove_fillers

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no net $name"
    }
    return $net
}

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

# New cells and nets, then the changed registers' inputs
set new_insts {}
set old_sink_nets {}
set touched [dict create]
set edits [open $::env(EDITS_FILE)]
while {[gets $edits line] >= 0} {
    set fields [split [string trim $line] " "]
    switch [lindex $fields 0] {
        inst {
            lassign $fields - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "ECO: no master $master_name"
            }
            lappend new_insts [odb::dbInst_create $block $master $name]
        }
        net {
            set net [odb::dbNet_create $block [lindex $fields 1]]
            $net setSigType SIGNAL
        }
        connect {
            lassign $fields - inst_name pin net_name
            set net [find_net $block $net_name]
            [[find_inst $block $inst_name] findITerm $pin] connect $net
            dict set touched [$net getName] 1
        }
        sink {
            lassign $fields - inst_name pin net_name
            set iterm [[find_inst $block $inst_name] findITerm $pin]
            set old_net [$iterm getNet]
            if {$old_net ne "NULL"} {
                lappend old_sink_nets [$old_net getName]
                dict set touched [$old_net getName] 1
                $iterm disconnect
            }
            set net [find_net $block $net_name]
            $iterm connect $net
            dict set touched [$net getName] 1
        }
        default {
            error "ECO: cannot read '$line'"
        }
    }
}
close $edits
puts $report "cells added: [llength $new_insts]"

# Sweep: a net with no load left loses its driver, if that is a plain gate, and so on up the cone
proc has_load {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INOUT"} {
            return 1
        }
    }
    return 0
}

set removed {}
set pending $old_sink_nets
while {[llength $pending] > 0} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [has_load $net]} {
        continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "NULL"} {
        set master [$driver getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential]} {
            continue
        }
        foreach iterm [$driver getITerms] {
            set input_net [$iterm getNet]
            if {$input_net ne "NULL" && [$iterm isInputSignal]} {
                lappend pending [$input_net getName]
                dict set touched [$input_net getName] 1
            }
        }
        lappend removed "[$driver getName] [$master getName]"
        odb::dbInst_destroy $driver
    }
    dict unset touched $name
    odb::dbNet_destroy $net
}
puts $report "cells removed: [llength $removed]"
foreach row $removed {
    puts $report "  removed $row"
}

# Start places: the mean of the placed pins that each new cell connects to, spread over a few
# rounds so that cells joined only to new cells follow their neighbours
set placed [dict create]
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $placed [$neighbour getName]] || [$neighbour isPlaced]} {
                    lassign [$neighbour getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $placed [$inst getName]]} {
        error "ECO: no place for [$inst getName]"
    }
    $inst setPlacementStatus PLACED
}

# Other nets' Metal2 wires over a new cell's pins would have to make way for it in routing, so
# the sites under them are kept out while the new cells are legalized
set bin 20000
set bins [dict create]
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    for {set dx -2} {$dx <= 2} {incr dx} {
        for {set dy -2} {$dy <= 2} {incr dy} {
            dict set bins "[expr {$x / $bin + $dx}] [expr {$y / $bin + $dy}]" 1
        }
    }
}
set keepouts {}
set rectangles [open $::env(KEEPOUT_FILE)]
while {[gets $rectangles line] >= 0} {
    lassign $line x1 y1 x2 y2
    if {[dict exists $bins "[expr {($x1 + $x2) / 2 / $bin}] [expr {($y1 + $y2) / 2 / $bin}]"]} {
        lappend keepouts [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    }
}
close $rectangles
puts $report "keep-outs over other nets' wires: [llength $keepouts]"

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach keepout $keepouts {
    odb::dbBlockage_destroy $keepout
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts $report [format "  placed %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
check_placement

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Nets whose pins changed, for the router
set touched_file [open $::env(TOUCHED_FILE) w]
foreach name [lsort [dict keys $touched]] {
    puts $touched_file $name
}
close $touched_file
puts $report "nets with changed pins: [dict size $touched]"
close $report

write_db $::env(OUTPUT_ODB)
