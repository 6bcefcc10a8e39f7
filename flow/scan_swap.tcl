# Scan flop swap: every flip-flop of the core and pixel clocks becomes its scan twin, so that
# timing sees scan flops from placement on. The TAP's flops stay out of the chains. Each scan
# input holds its own output until the chains are stitched by location after global placement.
# Clock gates are scan-enabled in the RTL already.

set block [ord::get_db_block]
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# scan_en on the core side of its pad
set scan_enable ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] getName] eq "sg13g2_IOPadIn"} {
        set scan_enable [[$pad findITerm p2c] getNet]
    }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
    utl::error FLW 20 "scan swap: no scan_en net behind its pad"
}

set tap_flops {}
foreach cell [all_registers -clock tap_tck -cells] {
    dict set tap_flops [[sta::sta_to_db_inst $cell] getName] 1
}

set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master] || [dict exists $tap_flops $name]} {
        continue
    }
    set twin [[ord::get_db] findMaster [dict get $scan_twins $master]]

    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    if {![dict exists $nets Q]} {
        set output [odb::dbNet_create $block "$name.scan_q"]
        [$scan_flop findITerm Q] connect $output
        dict set nets Q $output
    }
    [$scan_flop findITerm SCD] connect [dict get $nets Q]
    incr swapped
}
global_connect
puts "scan swap: $swapped flip-flops"
