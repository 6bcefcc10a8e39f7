# ECO 2 routing: the changed nets on Metal2 to Metal4 (Metal1 into pins). The router may move
# wires of other nets to make way, even under dont_touch, so for the route every other signal net
# becomes a special net with a copy of its wiring as fixed shapes; its own wiring is taken off the
# net meanwhile and put back unchanged.

read_db $::env(EDIT_ODB)
set block [ord::get_db_block]

set changed {}
set names [open $::env(CHANGED_FILE)]
while {[gets $names name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO 2 routing: no net $name"
    }
    dict set changed $name $net
}
close $names

# Held nets
set held {}
set shape_count 0
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || $wire eq "NULL"} {
        continue
    }
    set copy [odb::dbSWire_create $net ROUTED]
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                lassign [$box getViaXY] x y
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getVia]
                }
                odb::dbSBox_create $copy $via $x $y NONE
            } else {
                odb::dbSBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shape_count
        }
    }
    # metal patches, which the path walk leaves out, at the point before them
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            lassign [$decoder getRect] x0 y0 x1 y1
            odb::dbSBox_create $copy [$decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] \
                [expr {$x + $x1}] [expr {$y + $y1}] NONE
            incr shape_count
        }
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire
}
puts "held nets: [expr {[llength $held] / 2}] with $shape_count shapes, nets to route: [dict size $changed]"

# spare tie nets stay dont_touch once routed
set tie_nets {}
dict for {name net} $changed {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend tie_nets $net
    }
}

# Only the changed nets are routed, so the signal layers bound them alone
set_routing_layers -signal Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15

global_route -allow_congestion

# A spare pin that held wiring shuts in stops the router (DRT-0073, which names the pin in the log):
# the stage then exits with 3, so that the spare is chosen again elsewhere
if {[catch {detailed_route -output_drc $::env(DRC_REPORT).held -verbose 1} message]} {
    if {[string match *DRT-0073* $message]} {
        exit 3
    }
    error $message
}

# Held wiring back
foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# The router's own report above also counts the held copies, shape by shape; the layout with its
# wiring back is checked whole
drt::check_drc -output_file $::env(DRC_REPORT)
set report [open $::env(DRC_REPORT)]
set violations [llength [regexp -all -inline -line {^violation type} [read $report]]]
close $report
puts "router violations: $violations"
if {$violations > 0} {
    error "ECO 2 routing: $violations violations"
}

write_db $::env(ROUTE_ODB)
