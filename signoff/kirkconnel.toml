include = "signoff/kirkconnel.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/kirkconnel/synth/kirkconnel.v"
def = "build/kirkconnel/final/kirkconnel.def"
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
mode = "bist"
workload = "test=bist"
