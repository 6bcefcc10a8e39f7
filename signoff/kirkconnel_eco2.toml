# Revision 2.1: ECO 2 on the spare cells of the routed 2.0 chip. The patched RTL, bench and cases
# live in a copy under build/eco2 that make builds from eco/eco2.patch; limits, constraints and
# modes are the chip's own.
include = "signoff/kirkconnel.limits.toml"
design = "build/eco2/design.json"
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
layout_def = "build/eco2/final/kirkconnel.def"

# the final netlist is proved against the patched RTL as synthesized
[files]
synth = "build/eco2/synth/kirkconnel.v"
def = "$layout_def"
gds = "build/eco2/final/kirkconnel.gds"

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

# The ECO starts from the routed 2.0 chip that the chip's sign-off judges. Cells, their places, the
# clock tree, pins and outline are kept, and so are the layers above Metal4 with their fill.
[frozen]
start = "build/kirkconnel/final/kirkconnel.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Set from the budget before the first run: spare cells only, and the 49 nets whose pins change
# (18 new, 31 that gain or lose pins), so no neighbour is rerouted. The check counts the metal fill
# of Metal1 to Metal4, which the ECO makes again, as one item more: the ECO's nets alone over the
# 2.0 fill read 49, and with the new fill 50.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 50

# the base layers of release 2.0, which this metal-only ECO must leave as they are
[[rebuilt]]
committed = "signoff/base_layers_2_0.digest"
built = "build/eco2/final/base_layers.digest"

# STATUS[4] never set, and its clear ignored
[[fault]]
name = "eco2_queue_high_never_set"
build = "patch -p1 --quiet -d build/eco2/src < tests/faults/eco2_queue_high_never_set.patch"
fails = "bench"

[[fault]]
name = "eco2_queue_high_clear_ignored"
build = "patch -p1 --quiet -d build/eco2/src < tests/faults/eco2_queue_high_clear_ignored.patch"
fails = "bench"

# The kit's extra DRC rules run on one core for about three hours on this die; they are left out as
# at a release, and the run prints that it did so
[decks]
extra_rules = false

# The own checks of the ECO layout, run as make runs them. Each fault's build damages the built file
# itself in the project copy, because the clean run reads the same path.
[[fault]]
name = "floorplan_used_spare_open"
build = "python3 tests/faults/spare_used_open.py build/eco2/final/kirkconnel.def build/eco2/final/spares_used.txt --list build/eco2/final/spares_used.txt"
command = "python3 scripts/check_floorplan.py build/eco2/final/kirkconnel.def --scan build/kirkconnel/scan/kirkconnel_scan.json --spares-used build/eco2/final/spares_used.txt"
says = "listed by the planted fault, output left open)"
needs = ["build/eco2/final/kirkconnel.def", "build/eco2/final/spares_used.txt", "build/kirkconnel/scan/kirkconnel_scan.json"]

[[fault]]
name = "gds_base_layer_changed"
build = "${PYTHON_EXE:-python3} tests/faults/gds_base_layer_changed.py build/eco2/final/kirkconnel.gds build/eco2/final/kirkconnel.gds"
command = "${PYTHON_EXE:-python3} scripts/compare_gds_layers.py --old build/kirkconnel/final/kirkconnel.gds --new build/eco2/final/kirkconnel.gds --top kirkconnel_chip --may-change Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4"
says = "FAIL gds_layers: 1 layer/datatype(s) outside Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4 differ: Activ 1/0 (drawing)"
needs = ["build/eco2/final/kirkconnel.gds", "build/kirkconnel/final/kirkconnel.gds"]
