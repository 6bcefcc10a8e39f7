# Metal fill of the layers that ECO 2 changes; the fill above them stays as in 2.0

read_db $::env(ROUTE_ODB)
set block [ord::get_db_block]
density_fill -rules $::env(FILL_RULES)

set counts {}
foreach fill [$block getFills] {
    dict incr counts [[$fill getTechLayer] getName]
}
puts "metal fill: $counts"
write_db $::env(FILL_ODB)
