# Spare-cell islands for metal-only ECOs, after the first placement; sourced by scan_stitch.tcl
#
# Liberty's fanout limit of 8 holds on tie nets too, so an island has two tie cells of each kind
# for its 26 tied inputs.

set spare_block [ord::get_db_block]
set spare_core [$spare_block getCoreArea]
set spare_pitch [ord::microns_to_dbu $::env(SPARE_ISLAND_PITCH)]
set spare_tiers $::env(SPARE_ISLAND_TIERS)
set spare_halo [ord::microns_to_dbu $::env(MACRO_HALO)]

# Content of an island: gate row, then flop row
set spare_gates {
    tielo tielo_0 tielo tielo_1 tiehi tiehi_0 tiehi tiehi_1
    inv_2 inv_0 inv_2 inv_1 nand2_1 nand2_0 nand2_1 nand2_1 nor2_1 nor2_0 nor2_1 nor2_1
    a21oi_1 a21oi_0 o21ai_1 o21ai_0 mux2_1 mux2_0 xor2_1 xor2_0 buf_4 buf_0
}
set spare_flops {sdfrbpq_1 dff_0 sdfrbpq_1 dff_1}

# Band between the macro rows: from the lowest south macro top to the lowest north macro bottom,
# each with its halo
set core_mid [expr {([$spare_core yMin] + [$spare_core yMax]) / 2}]
set band_y0 [$spare_core yMax]
set band_y1 [$spare_core yMax]
foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < $core_mid} {
        set band_y0 [expr {min($band_y0, [$box yMax] + $spare_halo)}]
    } else {
        set band_y1 [expr {min($band_y1, [$box yMin] - $spare_halo)}]
    }
}
set band_x0 [$spare_core xMin]
set band_x1 [$spare_core xMax]
puts [format "spare islands: logic band x %.2f to %.2f, y %.2f to %.2f um" \
    [ord::dbu_to_microns $band_x0] [ord::dbu_to_microns $band_x1] \
    [ord::dbu_to_microns $band_y0] [ord::dbu_to_microns $band_y1]]

# Three tiers of islands along the band
set targets {}
set columns [expr {max(1, int(ceil(double($band_x1 - $band_x0) / $spare_pitch)))}]
for {set tier 0} {$tier < $spare_tiers} {incr tier} {
    set y [expr {$band_y0 + ($tier + 0.5) * ($band_y1 - $band_y0) / $spare_tiers}]
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$band_x0 + ($column + 0.5) * ($band_x1 - $band_x0) / $columns}]
        lappend targets [list band [expr {round($x)}] [expr {round($y)}]]
    }
}

# Row areas outside the band
# Row segments wholly above or below the band, joined where they touch, each get an island at
# the area's centre; the logic that the first placement put there is counted for the log
set outside {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $band_y0 || [$box yMin] >= $band_y1} {
        lappend outside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set area_of {}
for {set i 0} {$i < [llength $outside]} {incr i} {
    dict set area_of $i $i
}
proc spare_area_root {i} {
    upvar area_of area_of
    while {[dict get $area_of $i] != $i} {
        set i [dict get $area_of $i]
    }
    return $i
}
for {set i 0} {$i < [llength $outside]} {incr i} {
    lassign [lindex $outside $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $outside]} {incr j} {
        lassign [lindex $outside $j] bx0 by0 bx1 by1
        if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
            dict set area_of [spare_area_root $i] [spare_area_root $j]
        }
    }
}
set areas {}
for {set i 0} {$i < [llength $outside]} {incr i} {
    dict lappend areas [spare_area_root $i] [lindex $outside $i]
}
set region_count 0
dict for {root segments} $areas {
    set x0 [tcl::mathfunc::min {*}[lmap s $segments {lindex $s 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap s $segments {lindex $s 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap s $segments {lindex $s 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap s $segments {lindex $s 3}]]
    set sx 0
    set sy 0
    set n 0
    foreach inst [$spare_block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst isFixed] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach segment $segments {
            lassign $segment s0 t0 s1 t1
            if {$cx >= $s0 && $cx < $s1 && $cy >= $t0 && $cy < $t1} {
                incr sx $cx
                incr sy $cy
                incr n
                break
            }
        }
    }
    lappend targets [list outside [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    incr region_count
    puts [format "spare islands: rows outside the band in x %.2f to %.2f, y %.2f to %.2f um, %d logic cells" \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1] $n]
}

# Legal two-row places near each target
# Row segments by their y (the rows are cut round the macros' halos)
set ::spare_rows_at {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    dict lappend ::spare_rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_ys [lsort -integer [dict keys $::spare_rows_at]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site_width [lindex [dict get $::spare_rows_at [lindex $row_ys 0]] 0 3]
set db [ord::get_db]
proc spare_width {cells} {
    set width 0
    foreach {master name} $cells {
        incr width [[[ord::get_db] findMaster sg13g2_$master] getWidth]
    }
    return $width
}
set gate_width [spare_width $spare_gates]
set flop_width [spare_width $spare_flops]
set block_width [expr {max($gate_width, $flop_width)}]

# Blocked spans by row y: fixed cells and islands already placed, and hard placement blockages
set ::spare_blocked {}
proc spare_block_span {y x0 x1} {
    dict lappend ::spare_blocked $y [list $x0 $x1]
}
foreach inst [$spare_block getInsts] {
    if {[$inst isFixed] && [[$inst getMaster] getType] eq "CORE"} {
        set box [$inst getBBox]
        foreach y $row_ys {
            if {$y >= [$box yMin] && $y < [$box yMax]} {
                spare_block_span $y [$box xMin] [$box xMax]
            }
        }
    }
}
foreach blockage [$spare_block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    foreach y $row_ys {
        if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
            spare_block_span $y [$box xMin] [$box xMax]
        }
    }
}

# A span [x0, x1) fits in row y if one row segment holds it and nothing blocks it
proc spare_fits {y x0 x1} {
    if {![dict exists $::spare_rows_at $y]} {
        return 0
    }
    set inside 0
    foreach segment [dict get $::spare_rows_at $y] {
        lassign $segment s0 s1
        if {$x0 >= $s0 && $x1 <= $s1} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        return 0
    }
    if {[dict exists $::spare_blocked $y]} {
        foreach span [dict get $::spare_blocked $y] {
            lassign $span b0 b1
            if {$x0 < $b1 && $x1 > $b0} {
                return 0
            }
        }
    }
    return 1
}

set reach [ord::microns_to_dbu 120]
set islands {}
foreach target $targets {
    lassign $target kind tx ty
    set best {}
    set best_cost {}
    foreach y $row_ys {
        set y2 [expr {$y + $row_height}]
        if {abs($y - $ty) > $reach || ![dict exists $::spare_rows_at $y2]} {
            continue
        }
        set origin [lindex [dict get $::spare_rows_at $y] 0 0]
        set start [expr {$origin + (($tx - $block_width / 2 - $origin) / $site_width) * $site_width}]
        for {set step 0} {$step * $site_width <= $reach} {incr step} {
            foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
                set cost [expr {abs($x + $block_width / 2 - $tx) + abs($y + $row_height - $ty)}]
                if {$best_cost ne "" && $cost >= $best_cost} {
                    continue
                }
                if {[spare_fits $y $x [expr {$x + $flop_width}]]
                        && [spare_fits $y2 $x [expr {$x + $gate_width}]]} {
                    set best [list $x $y]
                    set best_cost $cost
                }
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 60 [format "spare islands: no free place within 120 um of %.2f %.2f" \
            [ord::dbu_to_microns $tx] [ord::dbu_to_microns $ty]]
    }
    lassign $best x y
    spare_block_span $y $x [expr {$x + $flop_width}]
    spare_block_span [expr {$y + $row_height}] $x [expr {$x + $gate_width}]
    lappend islands [list $kind $x $y]
}

# The islands' cells and their ties
# The core clock's register net: the clock net of most core_clk registers
set clock_nets {}
foreach cell [all_registers -rise_clock core_clk -cells] {
    set iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict incr clock_nets [[$iterm getNet] getName]
    }
}
set core_clock_net ""
set most 0
dict for {name count} $clock_nets {
    if {$count > $most} {
        set core_clock_net $name
        set most $count
    }
}
if {$core_clock_net eq ""} {
    utl::error FLW 61 "spare islands: no core_clk register clock net"
}
set core_clock [$spare_block findNet $core_clock_net]

proc spare_place {block name master x y orient} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_$master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    # FIRM is DEF's FIXED
    $inst setPlacementStatus FIRM
    return $inst
}

proc spare_row_orient {y x} {
    foreach segment [dict get $::spare_rows_at $y] {
        lassign $segment s0 s1 orient
        if {$x >= $s0 && $x < $s1} {
            return $orient
        }
    }
}

set index 0
set cell_count 0
foreach island $islands {
    lassign $island kind x y
    set prefix "spare_$index"
    set flop_orient [spare_row_orient $y $x]
    set gate_y [expr {$y + $row_height}]
    set gate_orient [spare_row_orient $gate_y $x]

    set gates {}
    set cx $x
    foreach {master name} $spare_gates {
        set inst [spare_place $spare_block ${prefix}_$name $master $cx $gate_y $gate_orient]
        dict set gates $name $inst
        incr cx [[$inst getMaster] getWidth]
        incr cell_count
    }
    set flops {}
    set cx $x
    foreach {master name} $spare_flops {
        set inst [spare_place $spare_block ${prefix}_$name $master $cx $y $flop_orient]
        lappend flops $inst
        incr cx [[$inst getMaster] getWidth]
        incr cell_count
    }

    # Tied inputs: flop data low and reset high, the gates' inputs alternately low and high
    set low {}
    set high {}
    foreach flop $flops {
        lappend low [$flop findITerm D]
        lappend high [$flop findITerm RESET_B]
        [$flop findITerm CLK] connect $core_clock
        [$flop findITerm SCE] connect $scan_enable
        [$flop findITerm Q] connect [odb::dbNet_create $spare_block "[$flop getName]_q"]
    }
    set toggle 0
    dict for {name inst} $gates {
        if {[string match tie* $name]} {
            continue
        }
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                if {$toggle % 2} {
                    lappend high [$inst findITerm [$mterm getName]]
                } else {
                    lappend low [$inst findITerm [$mterm getName]]
                }
                incr toggle
            }
        }
    }
    foreach {level tie_kind pin pins} [list low tielo L_LO $low high tiehi L_HI $high] {
        set half [expr {([llength $pins] + 1) / 2}]
        foreach k {0 1} part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
            set tie [dict get $gates ${tie_kind}_$k]
            set net [odb::dbNet_create $spare_block "${prefix}_${level}_$k"]
            [$tie findITerm $pin] connect $net
            foreach iterm $part {
                $iterm connect $net
            }
            $net setDoNotTouch 1
        }
    }
    foreach inst [dict values $gates] {
        $inst setDoNotTouch 1
    }
    puts [format "spare island %d (%s): at %.2f %.2f um" $index $kind [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr index
}
global_connect
puts "spare islands: $index islands ($region_count outside the band), $cell_count cells, flops clocked by $core_clock_net"
