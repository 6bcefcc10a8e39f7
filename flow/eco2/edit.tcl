# ECO 2 on the routed 2.0 database: spare cells joined by the connection list, the changed nets
# routed on Metal1 to Metal4 with every other net's wiring held, and the metal fill of those
# layers made again

read_db $::env(START_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set changed_layers {Metal1 Metal2 Metal3 Metal4}

# Metal fill on the changed layers out
set removed 0
foreach fill [$block getFills] {
    if {[lsearch -exact $changed_layers [[$fill getTechLayer] getName]] >= 0} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
puts "metal fill removed on [join $changed_layers {, }]: $removed shapes"

# Connections
set changed {}
set held_nets {}
set created 0
set connections [open $::env(CONNECTIONS_FILE)]
while {[gets $connections line] >= 0} {
    if {[string match "#*" $line] || [llength $line] != 3} {
        continue
    }
    lassign $line instance_name pin net_name
    set instance [$block findInst $instance_name]
    if {$instance eq "NULL"} {
        error "ECO 2: no instance $instance_name"
    }
    set iterm [$instance findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO 2: no pin $instance_name/$pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        incr created
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} {
            continue
        }
        dict set changed [$old getName] $old
    }
    dict set changed $net_name $net

    # the spare cells and their tie nets are dont_touch so that no repair takes them; they stay so
    set touch [$instance isDoNotTouch]
    $instance setDoNotTouch 0
    foreach other [list $old $net] {
        if {$other ne "NULL" && [$other isDoNotTouch]} {
            $other setDoNotTouch 0
            lappend held_nets $other
        }
    }
    $iterm disconnect
    $iterm connect $net
    $instance setDoNotTouch $touch
}
foreach net [lsort -unique $held_nets] {
    $net setDoNotTouch 1
}
close $connections
puts "nets created: $created, nets whose pins change: [dict size $changed]"

# Each changed net loses its wiring; every other signal net is held as it is
set names [open $::env(CHANGED_FILE) w]
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $names $name
}
close $names

write_db $::env(EDIT_ODB)
