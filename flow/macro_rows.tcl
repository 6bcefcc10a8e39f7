# Macro rows, shared by the pad ring and the macro placement

# Each memory's role from its place in the core's hierarchy (names may escape their brackets)
proc memory_role {name} {
    foreach {pattern role} {{g_bg\\?\[(\d)} bg {g_mask\\?\[(\d)} mask {g_contour\\?\[(\d)} contour} {
        if {[regexp $pattern $name -> index]} {
            return $role$index
        }
    }
    foreach role {deque event} {
        if {[string match "*u_$role.*" $name]} {
            return $role
        }
    }
    return ""
}

proc memory_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set role [memory_role [$inst getName]]
            if {$role eq ""} {
                utl::error FLW 10 "macro [$inst getName] has no place in the floorplan"
            }
            dict set found $role $inst
        }
    }
    foreach role {bg0 bg1 bg2 bg3 deque mask0 mask1 contour0 contour1 event} {
        if {![dict exists $found $role]} {
            utl::error FLW 11 "no macro for $role"
        }
    }
    return $found
}

# Snaps to a grid away from the core edge that a macro is anchored to: up for west and south
# anchors, down for east and north ones, so that no macro leaves the core or narrows a channel.
proc grid_up {microns step} {
    expr {ceil($microns / $step - 1e-6) * $step}
}

proc grid_down {microns step} {
    expr {floor($microns / $step + 1e-6) * $step}
}

# North row (R0, pins down) flush with the core's top edge: bg0 bg1, the clock channel, bg2 bg3
# deque. South row (MX, pins up) flush with the bottom edge: mask0 mask1 contour0 contour1 event,
# between the camera corner in the south-west and the host corner in the south-east, which keeps
# the host port registers beside their pads. Returns role -> {inst x y orient}.
proc macro_row_plan {} {
    set macros [memory_macros]
    set core [[ord::get_db_block] getCoreArea]
    set core_x0 [ord::dbu_to_microns [$core xMin]]
    set core_x1 [ord::dbu_to_microns [$core xMax]]
    set core_y0 [ord::dbu_to_microns [$core yMin]]
    set core_y1 [ord::dbu_to_microns [$core yMax]]
    set channel $::env(MACRO_CHANNEL)

    foreach role [dict keys $macros] {
        set master [[dict get $macros $role] getMaster]
        set width($role) [ord::dbu_to_microns [$master getWidth]]
        set height($role) [ord::dbu_to_microns [$master getHeight]]
    }

    set plan {}
    set x $core_x0
    foreach role {bg0 bg1} {
        set x [grid_up $x 0.48]
        dict set plan $role [list [dict get $macros $role] $x \
            [grid_down [expr {$core_y1 - $height($role)}] 0.005] R0]
        set x [expr {$x + $width($role) + $channel}]
    }
    set x $core_x1
    foreach role {deque bg3 bg2} {
        set x [grid_down [expr {$x - $width($role)}] 0.48]
        dict set plan $role [list [dict get $macros $role] $x \
            [grid_down [expr {$core_y1 - $height($role)}] 0.005] R0]
        set x [expr {$x - $channel}]
    }

    set x [expr {$core_x1 - $::env(HOST_CORNER_WIDTH)}]
    foreach role {event contour1 contour0 mask1 mask0} {
        set x [grid_down [expr {$x - $width($role)}] 0.48]
        dict set plan $role [list [dict get $macros $role] $x [grid_up $core_y0 0.005] MX]
        set x [expr {$x - $channel}]
    }
    return $plan
}

# Centre of the clock channel between bg1 and bg2, from the core's west edge
proc clock_channel_center {} {
    set plan [macro_row_plan]
    set core_x0 [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
    set bg1 [dict get $plan bg1]
    set bg1_end [expr {[lindex $bg1 1] + [ord::dbu_to_microns [[[lindex $bg1 0] getMaster] getWidth]]}]
    expr {($bg1_end + [lindex [dict get $plan bg2] 1]) / 2 - $core_x0}
}
