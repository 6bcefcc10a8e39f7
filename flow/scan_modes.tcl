# Scan shift and capture as timing modes beside the mission mode, so that hold repair sees
# them. There the two scanned clocks are timed as one, which gives the pixel FIFO's crossings
# into core_clk and the camera pins (tester inputs at 0 ns) hold checks that the mission mode
# leaves out.

set ::clock_tree_built 1
read_sdc -mode func $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
foreach mode {capture shift} {
    read_sdc -mode $mode constraints/$mode.sdc
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
    set_mode $mode
    set_propagated_clock [all_clocks]

    # The tester drives the camera pins with no hold budget, and the long wires from these
    # pads time shorter once routed than the estimate has them, so repair aims further here.
    set_input_delay -clock cam_clk -min -$::env(TESTER_HOLD_MARGIN) \
        [get_ports {cam_data[*] cam_fval cam_lval cam_dval}]
}
set_mode func
