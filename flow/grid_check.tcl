# Power grid of the floorplan: each supply net in one piece, and a strap from every core
# supply pad towards the ring. ODB_FILE.

read_db $::env(ODB_FILE)
set broken 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result] || !$result} {
        puts "FAIL power grid of $net is not in one piece"
        incr broken
    }
}
# Each core supply pad needs a strap of its own net towards the core ring, on the pad or on
# the pad ring's rail within one pad of it
set block [ord::get_db_block]
set reach [expr {80 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
        continue
    }
    set net [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
    set box [$inst getBBox]
    # pads stand across their row, so the row runs along the pad's short side
    if {[$box getDX] < [$box getDY]} {
        set pad [odb::Rect x [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    } else {
        set pad [odb::Rect x [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [expr {[$box yMax] + $reach}]]
    }
    set fed 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box xMax] <= [$pad xMin] || [$box xMin] >= [$pad xMax]
                    || [$box yMax] <= [$pad yMin] || [$box yMin] >= [$pad yMax]} {
                continue
            }
            if {[$box xMin] < [$pad xMin] || [$box xMax] > [$pad xMax] || [$box yMin] < [$pad yMin]
                    || [$box yMax] > [$pad yMax]} {
                set fed 1
            }
        }
    }
    if {!$fed} {
        puts "FAIL no strap from supply pad [$inst getName] to the core ring"
        incr broken
    }
}

if {$broken} {
    exit 1
}
