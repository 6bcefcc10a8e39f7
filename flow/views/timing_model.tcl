# Timing model of the routed chip at one corner from the sign-off's parasitics: DEF_FILE, CORNER,
# SPEF_FILE, MODEL_FILE. A session holds one corner, because a forwarded clock's latency mixes
# corners otherwise.

source flow/views/read_kit.tcl
read_def $::env(DEF_FILE)

# No board drivers or loads: the parent design brings its own
read_sdc flow/views/func_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

write_timing_model -library_name kirkconnel_chip_$::env(CORNER) -cell_name kirkconnel_chip \
    $::env(MODEL_FILE)
