# Straps from the north and south core supply pads to the core ring. The ring's own pad
# connection only reaches pads on the east and west edges, so these are drawn here: VDD on
# TopMetal2 from the pad's pin to the outer band, VSS on TopMetal1 from the pad's rail to the
# inner band with a TopVia2 array. Each strap is drawn as strips of at most 26 um with 6 um gaps,
# since the kit's rules want a slit in any top metal wider than 30 um. The VSS vias keep clear of
# the vias that the grid already has on the band.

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

# Strips of at most 26 um with gaps of 6 um across [x0, x1], as a list of {a b}
proc strips {x0 x1} {
    set um $::um
    set widest [expr {26 * $um}]
    set gap [expr {6 * $um}]
    set count [expr {int(ceil(double($x1 - $x0 + $gap) / ($widest + $gap)))}]
    set grid [expr {round(0.01 * $um)}]
    set width [expr {int(($x1 - $x0 - ($count - 1) * $gap) / $count / $grid) * $grid}]
    set result {}
    for {set i 0} {$i < $count} {incr i} {
        set a [expr {$x0 + $i * ($width + $gap)}]
        lappend result [list $a [expr {$a + $width}]]
    }
    return $result
}

# Stretches of x in [low, high] at least 1.06 um (the TopVia2 spacing) from every TopVia2 that
# the net already has between y0 and y1
proc via_free_spans {net low high y0 y1} {
    set margin [expr {round(1.06 * $::um)}]
    set spans [list [list $low $high]]
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL" || $via eq ""} {
                set via [$box getTechVia]
            }
            set has_cut 0
            foreach via_box [$via getBoxes] {
                set layer [$via_box getTechLayer]
                if {$layer ne "NULL" && $layer ne "" && [$layer getName] eq "TopVia2"} {
                    set has_cut 1
                }
            }
            if {!$has_cut} {
                continue
            }
            set left [expr {[$box xMin] - $margin}]
            set right [expr {[$box xMax] + $margin}]
            set next {}
            foreach span $spans {
                lassign $span a b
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
    return $spans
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
    if {$columns < 1 || $rows < 1} {
        return 0
    }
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
    return [expr {$columns * $rows}]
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
        foreach strip [strips [expr {$x0 + 7.5 * $um}] [expr {$x0 + 72.5 * $um}]] {
            lassign $strip a b
            if {$side eq "south"} {
                strap $swire $tm2 $a [pad_y $box $side 141.5] $b [$band yMax]
            } else {
                strap $swire $tm2 $a [$band yMin] $b [pad_y $box $side 141.5]
            }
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
        set cuts 0
        set piece 0
        foreach strip [strips $a $b] {
            lassign $strip sa sb
            strap $swire $tm1 $sa $y0 $sb $y1
            foreach span [via_free_spans VSS $sa $sb [$band yMin] [$band yMax]] {
                lassign $span va vb
                incr cuts [via_array $swire "pad_strap_via_${made}_$piece" $va [$band yMin] $vb [$band yMax]]
                incr piece
            }
        }
        if {$cuts == 0} {
            utl::error FLW 31 "no TopVia2 joins the VSS strap of [$inst getName] to the ring"
        }
    }
    incr made
}
puts "pad straps: $made"
