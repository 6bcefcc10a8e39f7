# Reads the chip's LEF abstract as a parent design would: LEF_FILE. Prints what the views check reads.

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(LEF_FILE)

set master [[ord::get_db] findMaster kirkconnel_chip]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "MACRO %s %s %.3f %.3f" [$master getName] [$master getType] \
    [expr {double([$master getWidth]) / $microns}] [expr {double([$master getHeight]) / $microns}]]
foreach term [$master getMTerms] {
    set shapes {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            lappend shapes [format "%s:%gx%g" [[$box getTechLayer] getName] \
                [expr {double([$box getDX]) / $microns}] [expr {double([$box getDY]) / $microns}]]
        }
    }
    puts "PIN [$term getName] [$term getIoType] [$term getSigType] $shapes"
}
set obstructions {}
foreach box [$master getObstructions] {
    dict incr obstructions [[$box getTechLayer] getName]
}
dict for {layer count} $obstructions {
    puts "OBS $layer $count"
}
puts "CHECK SESSION END"
