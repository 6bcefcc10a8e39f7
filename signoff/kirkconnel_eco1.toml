# Revision 1.1: ECO 1 on the routed 1.0 chip. The patched RTL, bench and cases live in a copy
# under build/eco1 that make builds from eco/eco1.patch; limits, constraints and modes are the
# chip's own.
include = "signoff/kirkconnel.limits.toml"
design = "build/eco1/design.json"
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
layout_def = "build/eco1/final/kirkconnel.def"

[files]
synth = "build/eco1/synth/kirkconnel.v"
def = "$layout_def"
gds = "build/eco1/final/kirkconnel.gds"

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

# The ECO starts from the routed 1.0 database that the chip's sign-off judged. The gates that fed
# only the old cones of the changed registers are removed by the ECO's sweep; they are listed by name.
[frozen]
start = "build/kirkconnel/final/kirkconnel.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_46886_", "_46902_", "_46903_", "_46904_", "_46905_", "_46906_", "_46907_", "_46908_",
    "_46909_", "_46911_", "_46912_", "_46916_", "_46917_", "_46918_", "_46919_", "_46920_",
    "_46921_", "_46922_", "_46923_", "_46924_", "_46925_", "_46926_", "_46927_", "_46928_",
    "_46931_", "_46932_", "_46935_", "_46936_", "_46937_", "_46938_", "_46939_", "_46940_",
    "_46941_", "_46942_", "_46943_", "_46944_", "_46945_", "_46946_", "_46947_", "_46948_",
    "_46949_", "_46950_", "_46951_", "_46952_", "_46953_", "_46954_", "_46955_", "_46956_",
    "_46957_", "_46958_", "_46959_", "_46960_", "_46961_", "_46962_", "_46963_", "_47078_",
    "_47079_", "_47080_", "_47081_", "_47082_", "_47083_", "_47084_", "_47085_", "_47086_",
    "_47087_", "_47088_", "_47089_", "_47090_", "_47091_", "_47092_", "_47093_", "_47094_",
    "_47095_", "_47096_", "_47097_", "_47098_", "_47099_", "_47100_", "_47101_", "_47102_",
    "_47103_", "_47104_", "_47105_", "_47106_", "_47107_", "_47108_", "_47109_", "_47110_",
    "_47111_", "_47112_", "_47113_", "_47114_", "_48766_", "_48767_", "_48768_", "_48769_",
    "rebuffer7520", "rebuffer7521", "rebuffer7522"
]
reason = "a functional ECO adds cells only; the excepted cells are the gates and repair buffers that fed nothing but the old next-state cones of DROP_COUNT, MAX_FRAME_CYCLES and IDCODE bits 28 and 29, swept once those cones were replaced"

# Set from the patch before the first run, by the first copy of its cones: 183 cells, no start cell
# moved, and the nets whose pins change (183 new, 98 that gain or lose pins, 108 of swept gates)
[[goal]]
figure = "cells_added"
max = 183

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 389

# a functional write enable stuck at 0 passes scan and the March through the BIST ports; only the
# BIST's pass through the functional ports finds it
[[fault]]
name = "bg0_write_enable_stuck"
build = "patch -p1 --quiet -d build/eco1/src < tests/faults/bg0_write_enable_stuck.patch"
fails = "bench:run/test=bist,case=small_frames"

# the 1.1 clear undone on DROP_COUNT
[[fault]]
name = "eco1_clear_ignored"
build = "patch -p1 --quiet -d build/eco1/src < tests/faults/eco1_clear_ignored.patch"
fails = "bench"

# The own checks, on the ECO layout
[[fault]]
name = "floorplan_scan_chain_cut"
build = "python3 tests/faults/scan_chain_cut.py build/eco1/final/kirkconnel.def build/kirkconnel/scan/kirkconnel_scan.json build/eco1/final/kirkconnel.def"
command = "python3 scripts/check_floorplan.py build/eco1/final/kirkconnel.def --scan build/kirkconnel/scan/kirkconnel_scan.json"
says = "chain3: scan_out_mux_3/A1 not driven by the last element"
needs = ["build/eco1/final/kirkconnel.def", "build/kirkconnel/scan/kirkconnel_scan.json"]

[[fault]]
name = "routing_wire_on_top_metal"
build = "python3 tests/faults/wire_on_top_metal.py build/eco1/final/kirkconnel.def build/eco1/final/kirkconnel.def"
command = "python3 scripts/check_routing_layers.py build/eco1/final/kirkconnel.def"
says = "FAIL routing_layers: 1 signal nets wired outside Metal1 to Metal5"
needs = ["build/eco1/final/kirkconnel.def"]

[[fault]]
name = "clock_memory_tree_removed"
build = "python3 tests/faults/memory_tree_removed.py build/eco1/final/kirkconnel.def build/eco1/final/kirkconnel.def"
command = "mkdir -p build/own_faults/eco1_clock_report && DEF_FILE=build/eco1/final/kirkconnel.def SPEF_FILE=build/eco1/final/kirkconnel.spef CORNER=slow REPORT_FILE=build/own_faults/eco1_clock_report/clocks.slow.rpt openroad -exit -no_splash scripts/clock_report.tcl"
says = "FAIL clock_report: u_core.g_bg[0].u_bg.g_512x64.u_macro leads its wrapper registers by"
needs = ["build/eco1/final/kirkconnel.def", "build/eco1/final/kirkconnel.spef"]

[[fault]]
name = "fill_gds_without_fill"
build = "python3 tests/faults/gds_without_fill.py build/eco1/orfs/results/ihp-sg13g2/kirkconnel/base/6_final.gds build/eco1/final/kirkconnel.gds"
command = "mkdir -p build/own_faults/eco1_fill_timing && ${PYTHON_EXE:-python3} scripts/fill_as_ground.py --gds build/eco1/final/kirkconnel.gds --def build/eco1/final/kirkconnel.def --out build/own_faults/eco1_fill_timing/kirkconnel_fill_ground.def"
says = "no fill on Metal1; is this the GDS after the density fill?"
needs = ["build/eco1/final/kirkconnel.gds", "build/eco1/final/kirkconnel.def", "build/eco1/orfs/results/ihp-sg13g2/kirkconnel/base/6_final.gds"]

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

# The kit's extra rules run on one core for over an hour on this die; they are left out as at a
# release, and the run prints that it did so
[decks]
extra_rules = false
