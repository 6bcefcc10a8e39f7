# TAP registers beside the TAP pads
#
# Only registers keep their module's name after synthesis, so the region holds them and the
# placer draws their logic after them. The camera capture and pixel FIFO are left free: held in
# the south-west corner, the FIFO's read multiplexer overflowed global routing along the
# corner's top edge, and the cam_clk tree came out no smaller than at the band's west end.

set block [ord::get_db_block]
set core [$block getCoreArea]

proc port_pad {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    utl::error FLW 50 "no pad on port $port"
}

set low [$core yMax]
set high [$core yMin]
foreach port {tap_tck tap_tms tap_tdi tap_tdo tap_trst_n} {
    set box [[port_pad $port] getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
}
set strip [odb::dbRegion_create $block tap_strip]
odb::dbBox_create $strip [$core xMin] $low \
    [expr {[$core xMin] + [ord::microns_to_dbu $::env(TAP_STRIP_WIDTH)]}] $high
$strip setRegionType INCLUSIVE
set members 0
foreach inst [$block getInsts] {
    if {[string match u_core.u_tap.* [$inst getName]]} {
        $strip addInst $inst
        incr members
    }
}
puts "TAP strip: $members cells"
