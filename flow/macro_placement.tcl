# Macro placement: two rows of memories with their pins facing the logic band

source $::env(PROJECT_FLOW_DIR)/macro_rows.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]

dict for {role place} [macro_row_plan] {
    lassign $place inst x y orient
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM

    # Halo as a hard placement blockage, so that global placement leaves it to the wires and
    # the BIST collar's cells sit just outside it, at the pins
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
    puts [format "macro %-8s %s at %.2f %.2f %s" $role [$inst getName] $x $y $orient]
}

# Host interface in the south-east corner, beside the host pads, so that its output registers
# stay together rather than spread along the pads they drive.
set event [lindex [dict get [macro_row_plan] event] 0]
set corner [odb::dbRegion_create $block host_corner]
odb::dbBox_create $corner [expr {[[$event getBBox] xMax] + $halo}] [$core yMin] [$core xMax] \
    [expr {[$core yMin] + [ord::microns_to_dbu 300]}]
$corner setRegionType INCLUSIVE
set members 0
foreach inst [$block getInsts] {
    if {[string match "u_core.u_host_if.*" [$inst getName]]} {
        $corner addInst $inst
        incr members
    }
}
puts "host corner: $members cells"
