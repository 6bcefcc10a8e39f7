include = "signoff/kirkconnel.limits.toml"
design = "design.json"
patience = 3

# the scan chains cross from the pixel clock tree to the core clock tree in shift and capture
related_clocks = [["cam_clk", "core_clk"]]

# the bench run whose activity gives power, its mode, and the window of the run that is averaged (figures
# that the run prints): the BIST from its start to done; the dense-frame run is measured with
# -D power_run=test=workload -D power_mode=func -D power_from=dense_start_ns -D power_to=dense_end_ns
[vars]
power_run = "test=bist,case=small_frames"
power_mode = "bist"
power_from = "bist_start_ns"
power_to = "bist_end_ns"
# the routed layout; make fill-timing-check times a copy that holds the density fill as grounded metal
layout_def = "build/kirkconnel/final/kirkconnel.def"

[files]
synth = "build/kirkconnel/synth/kirkconnel.v"
def = "$layout_def"
gds = "build/kirkconnel/final/kirkconnel.gds"

# pads are timed by the kit's I/O library at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the kit's views, with the bond pad that the pad ring places beside every pad
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# board: every input driven as by a strong buffer, every output loaded with 2 pF, the most that the
# 16 mA output pad's slow-corner Liberty allows
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 2000

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# full-parallel BIST draws more than a dense frame, so it sets the grid's load
[power]
mode = "$power_mode"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the cam_clk tree to the core_clk tree"

# The check's reading of the RTL numbers the synchronizer's unpacked stage array from the far end
# (its stage[0] is the last flop), so without a reset to tell them apart the two flops of this
# synchronizer pair crosswise. make equivalence proves both against the RTL.
[[retimed]]
registers = ["u_core.u_host_if.u_ready_sync.*"]
reason = "the RTL reading numbers the unpacked stage array of this reset-free synchronizer from the far end, so its two flops pair crosswise; the equivalence check proves them"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["cam_data[0]", "cam_data[1]", "cam_data[2]", "cam_data[3]", "cam_data[4]", "cam_data[5]", "cam_data[6]", "cam_data[7]"]
stage = "layout"
reason = "the scan chains, their lockup latches and the scan output muxes are stitched after the first global placement"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode every internal reset follows the rst_n pin past its synchronizer, and the tester holds rst_n steady through shift and capture"

# a functional write enable stuck at 0 passes scan and the March through the BIST ports; only the
# BIST's pass through the functional ports finds it
[[fault]]
patch = "tests/faults/bg0_write_enable_stuck.patch"
fails = "bench:run/test=bist,case=small_frames"

# the write-to-clear of DROP_COUNT undone
[[fault]]
patch = "tests/faults/drop_count_clear_ignored.patch"
fails = "bench"

# STATUS[4] never set, and its clear ignored
[[fault]]
patch = "tests/faults/eco2_queue_high_never_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_queue_high_clear_ignored.patch"
fails = "bench"

# The own checks of the routed chip, run as make runs them. Each fault's build damages the built file
# itself in the project copy, because the clean run reads the same path.
[[fault]]
name = "floorplan_scan_chain_cut"
build = "python3 tests/faults/scan_chain_cut.py build/kirkconnel/place/kirkconnel.def build/kirkconnel/scan/kirkconnel_scan.json build/kirkconnel/place/kirkconnel.def"
command = "python3 scripts/check_floorplan.py build/kirkconnel/place/kirkconnel.def"
says = "chain3: scan_out_mux_3/A1 not driven by the last element"
needs = ["build/kirkconnel/place/kirkconnel.def", "build/kirkconnel/scan/kirkconnel_scan.json"]

[[fault]]
name = "floorplan_spare_output_connected"
build = "python3 tests/faults/spare_output_connected.py build/kirkconnel/place/kirkconnel.def build/kirkconnel/place/kirkconnel.def"
command = "python3 scripts/check_floorplan.py build/kirkconnel/place/kirkconnel.def"
says = "FAIL spare_outputs: no spare gate output on a net; 1 connected: spare_0_nand2_0/Y"
needs = ["build/kirkconnel/place/kirkconnel.def", "build/kirkconnel/scan/kirkconnel_scan.json"]

[[fault]]
name = "routing_wire_on_top_metal"
build = "python3 tests/faults/wire_on_top_metal.py build/kirkconnel/final/kirkconnel.def build/kirkconnel/final/kirkconnel.def"
command = "python3 scripts/check_routing_layers.py build/kirkconnel/final/kirkconnel.def"
says = "FAIL routing_layers: 1 signal nets wired outside Metal1 to Metal5"
needs = ["build/kirkconnel/final/kirkconnel.def"]

[[fault]]
name = "clock_memory_tree_removed"
build = "python3 tests/faults/memory_tree_removed.py build/kirkconnel/final/kirkconnel.def build/kirkconnel/final/kirkconnel.def"
command = "mkdir -p build/own_faults/clock_report && DEF_FILE=build/kirkconnel/final/kirkconnel.def SPEF_FILE=build/kirkconnel/final/kirkconnel.spef CORNER=slow REPORT_FILE=build/own_faults/clock_report/clocks.slow.rpt openroad -exit -no_splash scripts/clock_report.tcl"
says = "FAIL clock_report: u_core.g_bg[0].u_bg.g_512x64.u_macro leads its wrapper registers by"
needs = ["build/kirkconnel/final/kirkconnel.def", "build/kirkconnel/final/kirkconnel.spef"]

[[fault]]
name = "fill_gds_without_fill"
build = "python3 tests/faults/gds_without_fill.py build/kirkconnel/orfs/results/ihp-sg13g2/kirkconnel/base/6_final.gds build/kirkconnel/final/kirkconnel.gds"
command = "mkdir -p build/own_faults/fill_timing && ${PYTHON_EXE:-python3} scripts/fill_as_ground.py --gds build/kirkconnel/final/kirkconnel.gds --def build/kirkconnel/final/kirkconnel.def --out build/own_faults/fill_timing/kirkconnel_fill_ground.def"
says = "no fill on Metal1; is this the GDS after the density fill?"
needs = ["build/kirkconnel/final/kirkconnel.gds", "build/kirkconnel/final/kirkconnel.def", "build/kirkconnel/orfs/results/ihp-sg13g2/kirkconnel/base/6_final.gds"]

[[fault]]
name = "top_metal_close_band"
build = "${PYTHON_EXE:-python3} tests/faults/top_metal_close_band.py build/kirkconnel/final/kirkconnel.gds build/kirkconnel/final/kirkconnel.gds"
command = "${PYTHON_EXE:-python3} scripts/check_top_metal_space.py build/kirkconnel/final/kirkconnel.gds"
says = "FAIL top_metal_space: 1 pair of TopMetal2 closer than 5.0 um beside a line wider than 5.0 um"
needs = ["build/kirkconnel/final/kirkconnel.gds"]

# make remakes only the digest here (-o keeps the GDS and the stages before it as built)
[[fault]]
name = "base_layers_cell_moved"
build = "python3 tests/faults/cell_moved.py build/kirkconnel/final/kirkconnel.def build/kirkconnel/final/kirkconnel.def && make --no-print-directory -B -o build/kirkconnel/final/kirkconnel.gds build/kirkconnel/final/base_layers.digest"
fails = "rebuilt"
needs = ["build/kirkconnel/final/kirkconnel.def", "build/kirkconnel/final/kirkconnel.gds"]

# the base layers of revision 2.1, which metal-only ECOs must leave as they are
[[rebuilt]]
committed = "signoff/base_layers_2_1.digest"
built = "build/kirkconnel/final/base_layers.digest"

# Crossings of the functional modes
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset_control.u_core_reset.stage", "u_core.u_reset_control.u_cam_reset.stage"]
modes = ["func", "bist"]
reason = "the chip reset, asserted at once and released through a two-flop reset synchronizer in the core and the pixel domain"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core.u_reset_control.u_host_reset.stage"]
modes = ["func", "bist"]
reason = "the host interface takes its reset synchronously from plain flops, so that an asynchronous edge never cuts host_clk short"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_host_if.*"]
modes = ["func", "bist"]
reason = "rst_n reaches the host interface only through the test-mode bypass of its reset, which test_mode = 0 holds off; in these modes the reset comes from the two-flop synchronizer above"

[[crossing]]
scheme = "reset"
from = ["u_core.u_mbist.bist_hold", "u_core.u_spi_regs.camera_reset"]
reason = "the BIST hold and the SPI camera reset reach the pixel domain only through its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "the IEEE 1149.1 test reset clears the TAP asynchronously; the tester holds TMS high while it releases, so the state machine stays in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from = ["host_ready"]
to = ["u_core.u_host_if.u_ready_sync.stage"]
reason = "the host's ready input, asynchronous by the interface specification"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "spi_mosi", "spi_sclk"]
to = ["u_core.u_spi_regs.u_pin_sync.stage"]
reason = "the SPI pins are oversampled by core_clk through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_fifo.write_gray", "u_core.u_pixel_fifo.read_gray"]
reason = "Gray-coded pointers of the pixel FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_fifo.overflow_toggle"]
reason = "one toggle per word dropped by a full pixel FIFO, seen by the SPI status"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.bist_start_request"]
reason = "a one-TCK-cycle start request, six core cycles long at the fastest TCK"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.done", "u_core.u_mbist.running"]
reason = "BIST status levels read by the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pixel_fifo.storage"]
to = ["u_core.u_pixel_fifo.read_data"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.pass"]
to = ["u_core.u_tap.data_shift"]
reason = "the pass bits stay still once done is set, and the TAP captures them only under the synchronized done"
