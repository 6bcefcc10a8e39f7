# Pad ring of 72 pads: camera and host buses on the south edge in board order

set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set ::pad_width 80.0
set ::spacer 10.0

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset $io_offset

# Pads by query: a signal pad is the one on its port's net, a supply pad the next unused one
# of its master.
set block [ord::get_db_block]
set supply_masters {
    vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss
}
foreach {kind master} $supply_masters {
    set ::supply_pads($kind) {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend ::supply_pads($kind) [$inst getName]
        }
    }
    set ::supply_pads($kind) [lsort -dictionary $::supply_pads($kind)]
}

proc pad_instance {token} {
    if {[info exists ::supply_pads($token)]} {
        set name [lindex $::supply_pads($token) 0]
        set ::supply_pads($token) [lrange $::supply_pads($token) 1 end]
        if {$name eq ""} {
            utl::error FLW 1 "pad ring: no $token pad left"
        }
        return $name
    }
    set port [[ord::get_db_block] findBTerm $token]
    if {$port eq "NULL"} {
        utl::error FLW 2 "pad ring: no port $token"
    }
    foreach iterm [[$port getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
    }
    utl::error FLW 3 "pad ring: no pad on port $token"
}

proc is_supply {token} {
    expr {$token in {vdd vss iovdd iovss}}
}

# Places a side's pads from a start offset, with a spacer on both sides of every supply pad
# because supply pads break the kit's rules where they abut another pad.
proc place_side {row start tokens} {
    set location $start
    set previous ""
    foreach token $tokens {
        if {$previous ne "" && ([is_supply $token] || [is_supply $previous])} {
            set location [expr {$location + $::spacer}]
        }
        place_pad -row $row -location $location [pad_instance $token]
        set location [expr {$location + $::pad_width}]
        set previous $token
    }
    return $location
}

proc side_length {tokens} {
    set length 0.0
    set previous ""
    foreach token $tokens {
        if {$previous ne "" && ([is_supply $token] || [is_supply $previous])} {
            set length [expr {$length + $::spacer}]
        }
        set length [expr {$length + $::pad_width}]
        set previous $token
    }
    return $length
}

proc bus {name high low} {
    set bits {}
    for {set i $high} {$i >= $low} {incr i -1} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

set die [$block getDieArea]
set core [$block getCoreArea]
set ring_start [expr {$io_offset + $::env(IO_LENGTH)}]

# South, west to east: camera, core supply, host
set south [concat cam_clk [bus cam_data 15 8] iovdd iovss [bus cam_data 7 0] \
    cam_fval cam_lval cam_dval vdd vss \
    host_clk [bus host_data 15 12] iovdd iovss [bus host_data 11 4] iovdd iovss \
    [bus host_data 3 0] host_valid host_ready]
place_side IO_SOUTH [expr {[ord::dbu_to_microns [$die xMin]] + $ring_start}] $south

# North, west to east: the clock group sits on the channel between bg1 and bg2
source $::env(PROJECT_FLOW_DIR)/macro_rows.tcl
set channel_x [expr {[ord::dbu_to_microns [$core xMin]] + [clock_channel_center]}]
set clock_group {iovdd rst_n test_mode core_clk scan_en iovss}
set clock_start [expr {$channel_x - [side_length {iovdd rst_n test_mode}] - $::pad_width / 2}]
place_side IO_NORTH $clock_start $clock_group
set die_width [ord::dbu_to_microns [$die dx]]
foreach share {0.17 0.64 0.83} {
    place_side IO_NORTH [expr {$share * $die_width - [side_length {vdd vss}] / 2}] {vdd vss}
}

# East and west, south to north, centred on the core's height
set band_y [expr {[ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]}]
set east {vdd spi_sclk spi_cs_n spi_mosi spi_miso vss}
place_side IO_EAST [expr {$band_y - [side_length $east] / 2}] $east
set west {vdd tap_trst_n tap_tms tap_tdi tap_tdo tap_tck vss}
place_side IO_WEST [expr {$band_y - [side_length $west] / 2}] $west

place_corners sg13g2_Corner

set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$fillers
}

connect_by_abutment

set pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads [$inst getName]
    }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]] $pads
remove_io_rows
