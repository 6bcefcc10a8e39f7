# Scan chain stitching by placement, with lockup latches between the core and pixel clock trees

set block [ord::get_db_block]
set chain_count 8
set scan_dir $::env(SCAN_DIR)

# A first placement to order the chains by. The stage skips its own because the pad ring fixes
# every pin, so we run one here; the next stage places again with the chains in.
set placed 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [$inst isPlaced]} {
        incr placed
    }
}
if {$placed == 0} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Pad cell of a signal port
proc port_pad {block port} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set pad [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
            return $pad
        }
    }
    utl::error FLW 30 "scan stitch: no pad behind $port"
}

set test_mode [[[port_pad $block test_mode] findITerm p2c] getNet]
set scan_enable [[[port_pad $block scan_en] findITerm p2c] getNet]

# Spare-cell islands go in here, placed by this first placement, so that their flops join the chains
source $::env(PROJECT_FLOW_DIR)/spare_cells.tcl

# Scan flops by clock tree. Flops behind a clock gate count to its clock.
set domain {}
foreach clock {core_clk cam_clk} {
    foreach cell [all_registers -rise_clock $clock -cells] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set elements {}
set synchronizer {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $domain $name]} {
        utl::error FLW 31 "scan stitch: $name is on no rising edge of core_clk or cam_clk"
    }
    lassign [$inst getLocation] x y
    lappend elements [list $inst $x $y [dict get $domain $name]]
    dict set synchronizer $name [string match {*.stage\[*} [string map {\\ ""} $name]]
}

# Serpentine through columns of a band, west to east
proc serpentine {elements x0 width} {
    set keyed {}
    foreach element $elements {
        lassign $element inst x y
        set column [expr {($x - $x0) / $width}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $element]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# A synchronizer stage must feed only the next stage, so none ends a chain or drives a lockup
# latch. The last other flop of the run takes its place at the end.
proc end_off_synchronizer {run synchronizer} {
    for {set i [expr {[llength $run] - 1}]} {$i >= 0} {incr i -1} {
        if {![dict get $synchronizer [[lindex $run $i 0] getName]]} {
            return [concat [lreplace $run $i $i] [list [lindex $run $i]]]
        }
    }
    return $run
}

# Eight bands of equal flop count from south to north, one chain each
set elements [lsort -integer -index 2 $elements]
set total [llength $elements]
set core [$block getCoreArea]
set bands {}
set widths {}
for {set k 0} {$k < $chain_count} {incr k} {
    set band [lrange $elements [expr {$k * $total / $chain_count}] [expr {($k + 1) * $total / $chain_count - 1}]]
    set height [expr {[lindex $band end 2] - [lindex $band 0 2]}]
    lappend bands $band
    # Columns about as wide as the mean spacing of the band's flops gave the shortest chains
    lappend widths [expr {max(int(sqrt(double($height) * [$core dx] / [llength $band])), 1)}]
}

# Every chain starts on a pixel clock flop, because the scan inputs are timed to cam_clk in
# operation too and leave too little of a core cycle. A band without one takes the
# southernmost from the band with the most, and gives back its core flop nearest to that band.
for {set k 0} {$k < $chain_count} {incr k} {
    if {[lsearch -index 3 [lindex $bands $k] cam_clk] >= 0} {
        continue
    }
    set donor 0
    set most 0
    for {set d 0} {$d < $chain_count} {incr d} {
        set count [llength [lsearch -all -index 3 [lindex $bands $d] cam_clk]]
        if {$count > $most} {
            set donor $d
            set most $count
        }
    }
    set band [lindex $bands $donor]
    set taker [lindex $bands $k]
    set back [expr {$donor > $k ? [llength $taker] - 1 : 0}]
    foreach i [lsearch -all -index 3 $band cam_clk] {
        if {![dict get $synchronizer [[lindex $band $i 0] getName]]} {
            lset bands $k [linsert [lreplace $taker $back $back] 0 [lindex $band $i]]
            lset bands $donor [lsort -integer -index 2 [linsert [lreplace $band $i $i] 0 [lindex $taker $back]]]
            break
        }
    }
}

# In each band the pixel clock's flops come first and the core clock's follow, so a chain
# changes clock tree once
set x0 [$core xMin]
set chains {}
foreach band $bands width $widths {
    set order {}
    foreach clock {cam_clk core_clk} {
        set run [lsearch -all -inline -index 3 $band $clock]
        if {[llength $run]} {
            set order [concat $order [end_off_synchronizer [serpentine $run $x0 $width] $synchronizer]]
        }
    }
    lappend chains $order
}

# Stitching
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set latch [[ord::get_db] findMaster sg13g2_dllrq_1]
set mux [[ord::get_db] findMaster sg13g2_mux2_1]
set lockups 0
set description {}
set wire 0
for {set k 0} {$k < $chain_count} {incr k} {
    set scan_in_pad [port_pad $block "cam_data\[$k\]"]
    set previous_net [[$scan_in_pad findITerm p2c] getNet]
    set previous_clock ""
    set previous ""
    set records {}
    foreach element [lindex $chains $k] {
        lassign $element inst x y clock

        # Lockup latch, open while the launching clock is low, so the data launched on one tree
        # is held for half a cycle past its edge against the skew to the other
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set name "scan_lockup_$lockups"
            set lockup [odb::dbInst_create $block $latch $name]
            set high [odb::dbNet_create $block "${name}_high"]
            [[odb::dbInst_create $block $tie_high "${name}_tie"] findITerm L_HI] connect $high
            [$lockup findITerm RESET_B] connect $high
            [$lockup findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$lockup findITerm D] connect $previous_net
            set previous_net [odb::dbNet_create $block "${name}_q"]
            [$lockup findITerm Q] connect $previous_net
            lappend records [list $name lockup $previous_clock D Q]
            incr lockups
        }

        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous_net
        lappend records [list [$inst getName] flop $clock SCD Q]
        if {$previous ne ""} {
            lassign [$previous getLocation] px py
            set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
        }
        set previous $inst
        set previous_net [[$inst findITerm Q] getNet]
        set previous_clock $clock
    }

    # Scan output: a mux ahead of the host data pad, which test_mode switches to the chain
    set pad_input [[port_pad $block "host_data\[$k\]"] findITerm c2p]
    set host_data [$pad_input getNet]
    set out_mux [odb::dbInst_create $block $mux "scan_out_mux_$k"]
    set mux_output [odb::dbNet_create $block "scan_out_mux_${k}_x"]
    $pad_input disconnect
    $pad_input connect $mux_output
    [$out_mux findITerm X] connect $mux_output
    [$out_mux findITerm A0] connect $host_data
    [$out_mux findITerm A1] connect $previous_net
    [$out_mux findITerm S] connect $test_mode

    set flops [llength [lindex $chains $k]]
    lappend description [list $k $flops $scan_in_pad $records]
    puts [format "scan chain %d: %d flops, %d elements, from cam_data\[%d\] to host_data\[%d\]" \
        $k $flops [llength $records] $k $k]
}
global_connect

# Every scan input must now come from the chain, never from its own flop, and every scan
# enable from scan_en
set open {}
foreach element $elements {
    set inst [lindex $element 0]
    set source [[$inst findITerm SCD] getNet]
    if {$source eq "NULL" || $source eq [[$inst findITerm Q] getNet]
            || [[$inst findITerm SCE] getNet] ne $scan_enable} {
        lappend open [$inst getName]
    }
}
if {[llength $open]} {
    utl::error FLW 32 "scan stitch: [llength $open] scan flops open or off scan_en, such as [lindex $open 0]"
}
set lengths [lmap chain $chains {llength $chain}]
puts [format "scan stitch: %d flops in %d chains of %d to %d, %d lockup latches, %.0f mm of chain wire" \
    $total $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $lockups \
    [expr {$wire / double([ord::microns_to_dbu 1]) / 1000.0}]]

# Scan description: JSON for the project's checks, and DEF SCANCHAINS for hand-off. Each chain
# is a partition of its own, because the lockup latches tie it to its order across clock trees.
file mkdir $scan_dir
set objects {}
foreach chain $description {
    lassign $chain k flops scan_in_pad records
    set lines {}
    foreach record $records {
        lassign $record name kind clock in out
        set name [string map {\\ ""} $name]
        lappend lines "        \{\"instance\": \"$name\", \"kind\": \"$kind\", \"clock\": \"$clock\", \"in\": \"$in\", \"out\": \"$out\"\}"
    }
    set lockup_count [llength [lsearch -all -index 1 $records lockup]]
    lappend objects [join [list \
        "    \{" \
        "      \"name\": \"chain$k\"," \
        "      \"scan_in\": \"cam_data\[$k\]\"," \
        "      \"scan_in_pin\": \"[string map {\\ ""} [$scan_in_pad getName]]/p2c\"," \
        "      \"scan_out\": \"host_data\[$k\]\"," \
        "      \"scan_out_pin\": \"scan_out_mux_$k/A1\"," \
        "      \"length\": $flops," \
        "      \"lockups\": $lockup_count," \
        "      \"elements\": \[" \
        [join $lines ",\n"] \
        "      \]" \
        "    \}"] "\n"]
}
set json [open $scan_dir/kirkconnel_scan.json w]
puts $json "\{"
puts $json "  \"design\": \"kirkconnel_chip\","
puts $json "  \"scan_enable\": \"scan_en\","
puts $json "  \"test_mode\": \"test_mode\","
puts $json "  \"lockup_latches\": $lockups,"
puts $json "  \"chains\": \["
puts $json [join $objects ",\n"]
puts $json "  \]"
puts $json "\}"
close $json

set def [open $scan_dir/kirkconnel.scandef w]
puts $def "SCANCHAINS $chain_count ;"
foreach chain $description {
    lassign $chain k flops scan_in_pad records
    puts $def "- chain$k"
    puts $def "  + PARTITION chain$k"
    puts $def "  + START [$scan_in_pad getName] p2c"
    puts $def "  + ORDERED"
    foreach record $records {
        lassign $record name kind clock in out
        puts $def "    $name ( IN $in ) ( OUT $out )"
    }
    puts $def "  + STOP scan_out_mux_$k A1 ;"
}
puts $def "END SCANCHAINS"
close $def
