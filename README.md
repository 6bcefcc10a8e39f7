# Kirkconnel-RTDC

Kirkconnel-RTDC is the image analyzer chip of a real-time deformability cytometer. It takes camera
frames of up to 256 x 64 pixels at 4,000 frames per second, subtracts a running background, traces
the outline of every cell, measures its area, centroid, convex hull and deformation, links it to the
previous frame's tracks, and sends one record per cell over a 16-bit host bus. It is built in
IHP SG13G2 at a 120 MHz core clock, with about 33,000 logic cells, ten SRAM macros and a ring of 72
pads, implemented flat as one level, `kirkconnel`.

![Routed chip](runs/kirkconnel_routed.png)

The picture shows the routed chip: the background memories `bg0` to `bg3` and the deque along the
north edge, the mask, contour and event memories along the south edge, the logic band between them,
the camera and host pads on the south edge, and the core ring with its straps to the supply pads.

## Status

The chip is **not signed off**. It is routed to a GDS with density fill and seal ring, and the whole
sign-off has run on it in the `func`, `bist`, `shift` and `capture` modes at every corner (commit
26dd790; its layout is that of commit 6d92a42, since no RTL, constraint or flow file changed in
between). That run read OPEN: 29 checks passed and `routing:top_layer`, whose limit counts the pads'
ports, failed and is on `signoff/pending`. RTL freeze is declared (below). The figures below come from
that run unless the row names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at `slow_1p08V_125C`, every mode | 8.333 ns, slack >= 0 | +0.213 ns (`tap_tdo` output); +1.104 ns register to register (commit 6d92a42) | whole sign-off, commit 26dd790 |
| The same with the density fill as grounded metal | slack >= 0 | setup +0.208 ns, hold +0.108 ns; net capacitance +2.7% | `make fill-timing-check`, commit 9c99dc6 |
| Hold at `fast_1p32V_m40C`, every mode | slack >= 0 | +0.108 ns | whole sign-off, commit 26dd790 |
| Clock skew at the port registers, slow corner | 0.5 ns camera and host, 1.5 ns TAP | 0.042 ns `cam_clk`, 0.114 ns `core_clk`, 0.294 ns `tap_tck` (the TDO register on its own inverter) | sign-off `clocks`, commit 6d92a42 |
| Memory clock lead over the wrapper registers | about 1.2 ns | 1.21 to 1.30 ns | clock report, commit 6d92a42 |
| Cells | about 33,000 | 32,964 logic cells; 44,144 standard cells routed | sign-off `size`, commit 6d92a42 |
| Core utilization | 52% at RTL freeze | 52.0% placed, 53.0% routed | floorplan check and sign-off, commit 6d92a42 |
| Frame processing, worst frame of the workload | 21,808 cycles | 5,491 cycles | sign-off bench, commit 26dd790 |
| Dropped frames in the workload | 0 | 0 | sign-off bench, commit 26dd790 |
| BIST length | 40,000 cycles | 36,925 cycles (through the TAP, started in the middle of a frame) | sign-off bench, commit 26dd790 |
| Bench run time, all runs | 40 s | 28.5 s (8 runs, 889,175 core cycles); 30.2 s in a run of the function checks alone; 41 s once, in a run beside three DRC jobs | whole sign-off, commit 26dd790 |
| Coverage of lines and branches | 90% | 99.2% and 99.1% | sign-off `coverage`, commit 26dd790 |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 (five survivors, see the first pass record) | sign-off `mutants`, commit 26dd790 |
| Scan chains | 8, balanced within 2% | 8 of 1,182 to 1,183 flops (0.08%), 8 lockup latches; shift simulation passes on the final netlist | floorplan check and shift simulation, commit 6d92a42 |
| Static IR drop | 1.6% at the workload's power | 0.462% over the BIST (100.7 mW); 0.245% over the dense frames (41.4 mW) | sign-off `power` and `ir` (BIST: whole sign-off, commit 26dd790; dense frames: run of `power` and `ir` alone on the same files) |
| DRC | no violation | none (main and density rules); none with the kit's extra rules too | whole sign-off, commit 26dd790; extra rules: sign-off `drc` alone with `extra_rules = true`, same GDS |
| LVS | clean | 26 of 26 items pass | whole sign-off, commit 26dd790 |
| Signal routing layers | Metal1 to Metal5 | every signal wire on Metal1 to Metal5; the 52 signal pads' ports on TopMetal2 fail `routing:top_layer` | routing-layer check and sign-off, commit 6d92a42 |
| BIST read through the TAP on the final netlist | passes on every macro | passes (bench `test=bist` in `gatesim`) | whole sign-off, commit 26dd790 |
| Four-state reset simulation of the final netlist | no control output unknown after reset | passes | `make reset-x-final`, commit 6d92a42 |

What is open stands in `signoff/pending`, a row each with its figure:

| Item | Figure | Reason |
|---|---|---|
| `routing:top_layer` (sign-off) | 52 ports on TopMetal2 | the limit also counts ports, and the signal pads' ports are the kit's bond pads on TopMetal2; every signal wire is on Metal1 to Metal5, which `make routing-layers-check` confirms |
| event-queue mutant (own) | up to 3 cycles later | a surviving mutant changes only a latency that no figure bounds, so no bench check sees it |

The density fill is added to the GDS after extraction, so the sign-off's own timing does not see
it; `make fill-timing-check` times a copy of the layout that holds the fill as grounded metal (an
upper bound on its coupling), and it passes (row above; run record: bench run time).

## RTL freeze

The RTL is frozen at commit 6f04132, the last change to `rtl/`. Later RTL changes need a reason
from a report, a review or a failing test.

| Figure at freeze | Value | Run |
|---|---|---|
| Logic cells (buffers and ties aside) | 32,964 | sign-off `size`, first pass |
| Standard-cell area after scan and placement repair | 0.893 mm2 | first pass placement |
| Standard-cell area routed, fill cells aside | 0.929 mm2 | whole sign-off, commit 6d92a42 |
| Macro area (ten SRAMs) | 1.073 mm2 | macro LEF sizes |
| Core at 52% utilization | 3,799.68 x 994.14 um (263 rows), 3.777 mm2 | placed at 52.0% |
| Die | 4,520 x 1,719.90 um, 7.774 mm2 | floorplan |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file; `kirkconnel_chip` (pads) is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the case generator |
| `tests/` | model tests, generated cases, scan and reset simulations, planted faults |
| `constraints/` | one SDC per mode (`func`, `bist`, `shift`, `capture`) built from shared parts |
| `flow/` | floorplan, pad ring, macro placement, power grid, scan, clock tree, routing and finishing scripts |
| `scripts/` | the project's own checks (floorplan and scan, shift and reset simulation, routing layers, clock report) and the density fill |
| `signoff/` | the sign-off configuration, the specification's limits, the pending list |
| `doc/` | specification, interface specification, design review |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv` |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |

## Building and testing

The project needs the `signoff` command (version 1.6d), the synthesis, place-and-route, simulation
and equivalence tools described in `tools/README.rst`, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ihp-sg13g2 platform and kit (`$PDK_ROOT`), KLayout with its Python module
(`$PYTHON_EXE`), Verilator 5, ImageMagick, and Python 3 with pytest.

```
make ci          # the test command: what .ci/run runs
make place       # synthesis, floorplan, scan and global placement into build/kirkconnel
make gds         # on through clock trees, routing, fill and seal ring to the GDS
make signoff     # the GDS, the whole sign-off and the project's own checks of the routed chip
make cases       # regenerate tests/cases from the model
```

`make ci` runs the model tests, the sign-off function checks (lock, design rules, the testbench,
its mutants and its coverage), the flow through global placement, the equivalence of the placed
netlist with the RTL, the scan shift simulation, the early sign-off of the constraints on the placed
design and the floorplan check.

`make signoff` builds the chip to the GDS, runs `signoff run signoff/kirkconnel.toml` in full, and
then the project's own checks of the routed chip: the floorplan, scan chain balance and utilization
check, the shift simulation through every chain of the final netlist, the four-state reset
simulation of the final netlist, the routing-layer check, the clock skew and insertion-delay
report, and the timing with the density fill as grounded metal. The BIST read back through the TAP on the final netlist is the bench's `test=bist` run,
which the sign-off's `gatesim` check runs on the final netlist. `build/` may be a link to a folder
elsewhere; every result is rebuilt from the committed files.
