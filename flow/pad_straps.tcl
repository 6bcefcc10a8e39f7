# Straps from the north and south core supply pads to the core ring. The ring's own pad
# connection only reaches pads on the east and west edges, so these are drawn here: VDD on
# TopMetal2 from the pad's pin to the outer band, VSS on TopMetal1 from the pad's rail to the
# inner band with a TopVia2 array.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set ::strap_cut [$tech findLayer TopVia2]
set ::um [$block getDbUnitsPerMicron]
set um $::um

proc ring_band {net side} {
    set band ""
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            if {$band eq "" || ($side eq "south" && [$box yMin] < [$band yMin])
                    || ($side eq "north" && [$box yMin] > [$band yMin])} {
                set band $box
            }
        }
    }
    return $band
}

# Widest stretch of x in [low, high] that no shape of the other net on the layer crosses
proc free_span {net layer low high y0 y1 margin} {
    set spans [list [list $low $high]]
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
                continue
            }
            set next {}
            foreach span $spans {
                lassign $span a b
                set left [expr {[$box xMin] - $margin}]
                set right [expr {[$box xMax] + $margin}]
                if {$right <= $a || $left >= $b} {
                    lappend next $span
                    continue
                }
                if {$left > $a} { lappend next [list $a $left] }
                if {$right < $b} { lappend next [list $right $b] }
            }
            set spans $next
        }
    }
    set best {0 0}
    foreach span $spans {
        if {[lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
            set best $span
        }
    }
    return $best
}

# A height in the pad's own frame: south pads face up (R0), north pads face down (MX)
proc pad_y {box side y} {
    set um $::um
    if {$side eq "south"} {
        return [expr {[$box yMin] + round($y * $um)}]
    }
    return [expr {[$box yMax] - round($y * $um)}]
}

proc strap {swire layer x0 y0 x1 y1} {
    odb::dbSBox_create $swire $layer [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}] STRIPE
}

proc via_array {swire via_name x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set um $::um
    set size [expr {round(0.9 * $um)}]
    set space [expr {round(1.06 * $um)}]
    set enclosure [expr {round(0.5 * $um)}]
    set columns [expr {int(($x1 - $x0 - 2 * $enclosure + $space) / ($size + $space))}]
    set rows [expr {int(($y1 - $y0 - 2 * $enclosure + $space) / ($size + $space))}]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer $::strap_cut
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $size
    $params setYCutSize $size
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    $params setXBottomEnclosure $enclosure
    $params setYBottomEnclosure $enclosure
    $params setXTopEnclosure $enclosure
    $params setYTopEnclosure $enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set via [odb::dbVia_create $block $via_name]
    $via setViaParams $params
    odb::dbSBox_create $swire $via [expr {int(($x0 + $x1) / 2)}] [expr {int(($y0 + $y1) / 2)}] STRIPE
}

set die [$block getDieArea]
set made 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < [$die yMax] / 2 && [$box yMin] - [$die yMin] < 300 * $um} {
        set side south
    } elseif {[$die yMax] - [$box yMax] < 300 * $um} {
        set side north
    } else {
        continue
    }
    set x0 [$box xMin]

    if {$master eq "sg13g2_IOPadVdd"} {
        set net VDD
        set band [ring_band VDD $side]
        set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
        if {$side eq "south"} {
            strap $swire $tm2 [expr {$x0 + 7.5 * $um}] [pad_y $box $side 141.5] [expr {$x0 + 72.5 * $um}] [$band yMax]
        } else {
            strap $swire $tm2 [expr {$x0 + 7.5 * $um}] [$band yMin] [expr {$x0 + 72.5 * $um}] [pad_y $box $side 141.5]
        }
    } else {
        set net VSS
        set band [ring_band VSS $side]
        if {$side eq "south"} {
            set y0 [pad_y $box $side 160.0]
            set y1 [$band yMax]
        } else {
            set y0 [$band yMin]
            set y1 [pad_y $box $side 160.0]
        }
        lassign [free_span VDD $tm1 [expr {$x0 + 5 * $um}] [expr {$x0 + 75 * $um}] $y0 $y1 [expr {3 * $um}]] a b
        if {$b - $a < 10 * $um} {
            utl::error FLW 30 "no room for a VSS strap at [$inst getName]"
        }
        set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
        strap $swire $tm1 $a $y0 $b $y1
        via_array $swire "pad_strap_via_$made" $a [$band yMin] $b [$band yMax]
    }
    incr made
}
puts "pad straps: $made"
