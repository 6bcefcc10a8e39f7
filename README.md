# Kirkconnel-RTDC

Kirkconnel-RTDC is the image analyzer chip of a real-time deformability cytometer. It takes camera
frames of up to 256 x 64 pixels at 4,000 frames per second, subtracts a running background, traces
the outline of every cell, measures its area, centroid, convex hull and deformation, links it to the
previous frame's tracks, and sends one record per cell over a 16-bit host bus. It is built in
IHP SG13G2 at a 120 MHz core clock, with about 32,400 logic cells, ten SRAM macros and a ring of 72
pads, implemented flat as one level, `kirkconnel`.

![Placed chip](runs/kirkconnel_placed.png)

The picture shows the chip after global placement: the background memories `bg0` to `bg3` and the
deque along the north edge, the mask, contour and event memories along the south edge, the logic
band between them, and the camera and host pads on the south edge.

## Status

The chip is **not signed off**. The RTL, the testbench and the flow through global placement with
scan chains are in; clock trees, routing, GDS and the whole sign-off run are the next work. RTL
freeze has not been declared.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at `slow_1p08V_125C` | 8.333 ns, placed slack no worse than -0.42 ns | +0.680 ns after global placement, ideal clocks | trial placement, commit aafa3e6 |
| Cells | about 33,000 | 32,445 logic cells (33,978 standard cells) with `MAX_OBJECTS` = 11 | sizing, commit aafa3e6 |
| Core utilization | 52% | 53.2% after global placement | trial placement, commit aafa3e6 |
| Frame processing, worst frame of the workload | 21,808 cycles | 5,480 cycles | sign-off bench, commit 3e2333b |
| Dropped frames in the workload | 0 | 0 | sign-off bench, commit 3e2333b |
| BIST length | 40,000 cycles | 36,932 cycles (through the TAP) | sign-off bench, commit 3e2333b |
| Scan chains | 8, balanced within 2% | 8 of 1,168 to 1,169 flops (0.09%), 8 lockup latches | floorplan check, commit aafa3e6 |
| Camera inputs, host outputs, scan and TAP pins | 7 / 1 ns, 7.5 ns, 16 ns, 20 ns | constrained in all four modes; positive slack with ideal clocks | early sign-off, commit aafa3e6 |
| Setup and hold in every mode, slow and fast corner | 0 ns | not yet measured (no clock tree) | open |
| Static IR drop | 1.6% at the workload's power | not yet measured | open |
| DRC and LVS | no violation | not yet run | open |
| BIST read through the TAP on the final netlist | passes on every macro | not yet run | open |

What is open stands in `signoff/pending` with its figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file; `kirkconnel_chip` (pads) is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the case generator |
| `tests/` | model tests, generated cases, scan simulation, planted faults |
| `constraints/` | one SDC per mode (`func`, `bist`, `shift`, `capture`) built from shared parts |
| `flow/` | floorplan, pad ring, macro placement, power grid, scan and placement scripts |
| `scripts/` | the project's own checks: floorplan and scan, shift simulation |
| `signoff/` | the sign-off configuration, the specification's limits, the pending list |
| `doc/` | specification, interface specification, design review |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |

## Building and testing

The project needs the `signoff` command, the synthesis, place-and-route, simulation and equivalence
tools described in `tools/README.rst`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ihp-sg13g2 platform and kit (`$PDK_ROOT`), Verilator 5, ImageMagick, and Python 3 with pytest.

```
make ci          # the test command: what .ci/run runs
make place       # synthesis, floorplan, scan and global placement into build/kirkconnel
make cases       # regenerate tests/cases from the model
```

`make ci` runs the model tests, the sign-off function checks (lock, design rules, the testbench and
its mutants), the flow through global placement, the equivalence of the placed netlist with the RTL,
the scan shift simulation, the early sign-off of the constraints on the placed design and the
floorplan check. `build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.
