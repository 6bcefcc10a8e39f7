# Checks after global placement in one mode: no unconstrained endpoint, no constraint that
# matches nothing, legal macros, every supply pin on a net. ODB_FILE, MODE.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach size {512x64 256x64 512x16} {
    read_liberty $sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set failures {}

# Constraints of the mode; names that match nothing are caught from the log by the caller
read_sdc constraints/$::env(MODE).sdc

# Endpoints without a clock or a path delay. Synchronizer inputs that only a set_max_delay
# bounds count as constrained, and so does a port that carries a generated clock.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
foreach line [split $text "\n"] {
    if {![string match "  *" $line]} {
        continue
    }
    set name [string trim $line]
    if {$name in $clock_ports} {
        continue
    }
    set endpoint [get_ports -quiet $name]
    if {$endpoint eq ""} {
        set endpoint [get_pins -quiet $name]
    }
    if {$endpoint eq "" || [llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
        lappend failures "unconstrained endpoint $name"
    }
}

# Macros inside the core, on the manufacturing grid and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
            || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend failures "macro [$inst getName] off the 5 nm grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro [$inst getName] not fixed ([$inst getPlacementStatus])"
    }
    foreach other $macros {
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax]
                && [$o yMin] < [$box yMax]} {
            lappend failures "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# Every supply pin on a net; the grid's own connectivity is checked on the floorplan
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
    }
}

foreach failure [lrange $failures 0 19] {
    puts "FAIL $::env(MODE): $failure"
}
if {[llength $failures]} {
    puts "[llength $failures] placement check(s) failed in mode $::env(MODE)"
    exit 1
}
puts "placement checks passed in mode $::env(MODE)"
