# Power grid: Metal1 rails, TopMetal1 and TopMetal2 straps and core ring fed from the pads,
# and Metal5 straps across each memory's Metal4 supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The ring's own pad connection reaches only the east and west pads through the pad
# ring's rails; pad_straps.tcl joins the north and south supply pads. The ring's bands are 8 um wide
# and 5 um apart: the kit's recommended TopMetal2 rule wants 5 um beside a line wider than 5 um over
# a parallel run of more than 50 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings 5.0 -core_offsets 4.5 \
    -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 60.48 -offset 15.12 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 60.48 -offset 15.12 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Memory grids: each macro's upright Metal4 supply pins meet horizontal Metal5 straps, which
# the core grid's TopMetal1 straps cross.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_.*} -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.16 -offset 6.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
