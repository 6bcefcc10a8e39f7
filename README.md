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

Two revisions of the chip are **signed off**, and a third is in work. Revision 1.0 is release 1.0,
commit 77fc594. Revision 1.1 is ECO 1 on the routed 1.0 database: a write to `DROP_COUNT` or
`MAX_FRAME_CYCLES` clears it, and IDCODE carries version 2 (0x24B43001); it is release 1.1, commit
dcf0017. Revision 2.0 is a new layout of every layer on the same die, with spare-cell islands and
decoupling cells, and 1.1's function in the RTL (IDCODE version 3, 0x34B43001). Its RTL is frozen
(section below); its layout is not signed off yet. The table gives the signed-off figures of 1.0 and
1.1: 1.0 figures come from the clean run of 77fc594 and 1.1 figures from the clean run of dcf0017
unless the row names another run (run records: closure, release 1.0, ECO 1, release 1.1).

| Target | Limit | 1.0 | 1.1 | Run |
|---|---|---|---|---|
| Core clock, setup at `slow_1p08V_125C`, every mode | 8.333 ns, slack >= 0 | +0.213 ns (`tap_tdo` output); +1.104 ns register to register | +0.213 ns, the same path | sign-off `slack` |
| The same with the density fill as grounded metal | slack >= 0 | setup +0.208 ns, hold +0.108 ns | passes | `make fill-timing-check`, `make eco1-fill-timing-check` |
| Hold at `fast_1p32V_m40C`, every mode | slack >= 0 | +0.108 ns | +0.108 ns | sign-off `slack` |
| Clock skew at the port registers, slow corner | 0.5 ns camera and host, 1.5 ns TAP | 0.294 ns at most (`tap_tck`, the TDO register on its own inverter) | 0.294 ns | sign-off `clocks` |
| Memory clock lead over the wrapper registers, slow corner | about 1.2 ns (clock report bar 1.0 to 1.4 ns) | 1.209 to 1.299 ns | 1.209 to 1.297 ns | clock report |
| Cells | about 33,000 (size check: at most 66,000) | 32,964 logic cells; 44,144 standard cells routed | 33,098 logic cells (synthesis of the patched RTL); 44,199 routed | sign-off `size` |
| ECO: cells added, start cells moved, nets rerouted | at most 183, 0, 389 (the ECO's goals) | | 154, 0, 359 (99 cells removed, none resized) | sign-off `frozen` and `goals` |
| Die area at RTL freeze | 7,774,000 um2 at most | 7,773,948 um2 (4,520 x 1,719.90 um) | the same | sign-off `goals` |
| Core utilization | 52% at RTL freeze | 52.0% placed, 53.0% routed | 53.0% routed | floorplan check and sign-off |
| Frame processing, worst frame the specification allows | 21,808 cycles | 17,808 cycles (11 contours of 512 moves and 60 specks) | 17,808 cycles | sign-off bench |
| Dropped frames in the workload | 0 | 0 | 0 | sign-off bench |
| BIST length | 40,000 cycles | 36,925 cycles (through the TAP, started in the middle of a frame) | 36,925 cycles | sign-off bench |
| Bench run time, all runs | 40 s | 37.9 s beside the release run; 30.4 s in CI; 27.9 s on a quiet machine | 30.7 s beside two other sign-offs (1.0 bench 28.8 s in the same run) | clean runs; quiet: commit 2842924 |
| Coverage of lines and branches | 90% | 99.24% and 99.15% | 99.24% and 99.15% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 (four survivors argued equivalent in the first pass record) | 29 of 30, 17 of 20, the same survivors | sign-off `mutants` |
| Scan chains | 8, balanced within 2% | 8 of 1,182 to 1,183 flops (0.08%), 8 lockup latches; shift simulation passes on the final netlist | the same chains; shift simulation passes on the ECO's final netlist | floorplan check and shift simulation |
| Static IR drop | 1.6% at the workload's power | 0.462% over the BIST (100.7 mW); 0.245% over the dense frames (41.9 mW) | 0.462% over the BIST (100.7 mW) | sign-off `power` and `ir`; dense frames: the run that `make views` makes |
| DRC | no violation | none (main and density rules); none with the kit's extra rules too | none (main and density rules) | sign-off `drc`; extra rules: GDS of commit 6d92a42 only |
| LVS | clean | 26 of 26 items pass | 26 of 26 | sign-off `lvs` |
| Signal routing layers | Metal1 to Metal5 | 1,637,686 signal segments and vias, all on Metal1 to Metal5 | 1,640,262, all on Metal1 to Metal5 | `make routing-layers-check`, `make eco1-routing-layers-check` |
| BIST read through the TAP on the final netlist | passes on every macro | passes: status 0xFFD (done, ten pass bits), from four start states | passes, from four start states | bench `test=bist` in sign-off `gatesim` |
| Four-state reset simulation of the final netlist | no control output unknown after reset | passes | passes | `make reset-x-final`, `make eco1-reset-x` |
| Equivalence of the routed netlist with the RTL | proved | placed netlist proved in CI | ECO's routed netlist proved against the patched RTL | `make equivalence`, `make eco1-equivalence` |

The specification's rule that signals route on Metal1 to Metal5 is measured by the project's own
routing-layer check, since the sign-off's top-layer bar would also count the bond pads' ports on
TopMetal2. Each own check of the routed chip has been seen to fail on a bad input made for it (run
record: own checks on bad inputs); four of them are faults in every whole sign-off.

The density fill is added to the GDS after extraction, so the sign-off's own timing does not see
it; `make fill-timing-check` times a copy of the layout that holds the fill as grounded metal (an
upper bound on its coupling), and it passes (row above).

Known weaknesses: the bench's run time has little room under its target when the machine is busy
(1.1 adds about 1 s);
a `host_clk` pulse that begins and ends between two `core_clk` edges would pass the bench's host
check unseen (run record: bench run time); four mutants survive, argued equivalent but not proved. In 1.1, the list of changed registers comes
from the patch and rests on the equivalence proofs, and none of the drawn mutants falls on the new
logic, whose checks were shown instead on broken copies of the RTL (run record: ECO 1).

## RTL freeze

The RTL of revision 2.0 is frozen at the commit that folded ECO 1 into `rtl/` and `tb/`, the one
that follows 4cbd230. Its reasons are the 1.1 request (a write clears `DROP_COUNT` and
`MAX_FRAME_CYCLES`) and the new IDCODE, version 3 (0x34B43001); the SPI `ID` stays 0x4B43. The bench
is the 1.1 bench with the new IDCODE, and its runs, mutants and coverage pass on the 2.0 RTL (29 of 30
and 17 of 20 mutants, the same four survivors as in 1.0). Later RTL changes need a reason from a
report, a review or a failing test.

The RTL of 1.0 was frozen at commit 6f04132. Its figures, which set the die:

| Figure at freeze | Value | Run |
|---|---|---|
| Logic cells (buffers and ties aside) | 32,964 | sign-off `size`, first pass |
| Standard-cell area after scan and placement repair | 0.893 mm2 | first pass placement |
| Standard-cell area routed, fill cells aside | 0.929 mm2 | whole sign-off, commit 6d92a42 |
| Macro area (ten SRAMs) | 1.073 mm2 | macro LEF sizes |
| Core at 52% utilization | 3,799.68 x 994.14 um (263 rows), 3.777 mm2 | placed at 52.0% |
| Die | 4,520 x 1,719.90 um, 7.774 mm2 | floorplan |

## Release 1.0

Release 1.0 is commit 77fc594, signed off as above: `make signoff` and the sign-off's release run
both read SIGNOFF PASS from a clean checkout, with every own check passing and nothing pending (run
record: release 1.0). `make views` then builds the hand-off views in `build/handoff/` from the layout
and parasitics that the sign-off judged; they are not committed.

| File in `build/handoff/` | Contents |
|---|---|
| `kirkconnel.gds` | the GDS with seal ring and density fill |
| `kirkconnel.lef` | abstract: outline, bond-pad pins, obstructions |
| `kirkconnel_CORNER.lib` | timing model at `slow_1p08V_125C`, `typ_1p20V_25C` and `fast_1p32V_m40C` |
| `kirkconnel.v`, `kirkconnel_pg.v` | final netlist, without and with supply pins |
| `kirkconnel_CORNER.spef` | the sign-off's parasitics at each corner |
| `kirkconnel_MODE.sdc` | constraints of `func`, `bist`, `shift` and `capture` as the sign-off applied them |
| `kirkconnel_scan.rst`, `.json` | scan description: chains, pins, order, lockup latches, test settings and clocking |
| `kirkconnel_bist.rst`, `.json` | BIST description: TAP codes, start and readout sequence, pass bits, expected readout |
| `kirkconnel_ir.rst`, `kirkconnel_timing.rst` | IR drop at both workloads and timing of every mode, from the sign-off run |
| `manifest.json` | size and SHA-256 of each file, and the commit it was built from |

The notes for chip integration, the board and production test are in `doc/integration.rst`.

## Release 1.1 (ECO 1)

Release 1.1 is commit dcf0017. The change came as an ECO on the routed 1.0 database, so at that
commit `rtl/`, `tb/`, `model/`, the constraints and the flow are those of 1.0, and the RTL and bench
changes are one patch, `eco/eco1.patch`, which `make eco` applies to a copy in `build/eco1/src`. The
copy is synthesized by the base's own script, the fan-in cones of the changed registers are copied
into the routed database and the gates that fed only the old cones are swept, the new cells are
placed with every start cell locked, and only the nets whose pins changed are routed again. The
paths and loads of those nets are checked, and repaired on the new cells alone if they fail (they
did not), and the base's own steps add fill, seal ring, GDS and density fill. The revision has its
own sign-off configuration, `signoff/kirkconnel_eco1.toml`, with the chip's locked limits, a frozen
table that starts from the routed 1.0 DEF, and the ECO's goals. Its release run read SIGNOFF PASS
(31 checks passed, record 23 of 23), and `make views` at that commit builds its hand-off views in
`build/handoff_eco1/` beside those of 1.0 (run records: ECO 1, release 1.1). The patch and the
configuration left the tree with the 2.0 RTL freeze; the ECO stage's scripts (`flow/eco/`,
`scripts/eco_*.py`) stay for the next ECO.

![Routed chip, revision 1.1](runs/kirkconnel_eco1_routed.png)

The 1.1 layout looks as 1.0's: its 154 new cells sit among the logic beside the SPI register file,
the frame timer and the TAP.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file; `kirkconnel_chip` (pads) is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the case generator |
| `tests/` | model tests, generated cases, scan and reset simulations, planted faults |
| `constraints/` | one SDC per mode (`func`, `bist`, `shift`, `capture`) built from shared parts |
| `flow/` | floorplan, pad ring, macro placement, power grid, scan, clock tree, routing and finishing scripts |
| `scripts/` | the project's own checks (floorplan and scan, shift and reset simulation, routing layers, clock report), the density fill, the pad table and the hand-off views' generators and check |
| `signoff/` | the sign-off configuration, the specification's limits, the pending list |
| `doc/` | specification, interface specification, design review, integration notes and the pad table |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv` |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |

## Building and testing

The project needs the `signoff` command (version 1.6d), the synthesis, place-and-route, simulation
and equivalence tools described in `tools/README.rst`, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ihp-sg13g2 platform and kit (`$PDK_ROOT`), KLayout with its Python module
(`$PYTHON_EXE`), Verilator 5, ImageMagick, and Python 3 with pytest.

```
make ci          # the test command: what .ci/run runs
make place       # synthesis, floorplan, spare islands, scan and global placement into build/kirkconnel
make gds         # on through clock trees, routing, decaps and fill, and seal ring to the GDS
make signoff     # the whole sign-off and the project's own checks of the routed chip
make cases       # regenerate tests/cases from the model
make views       # the hand-off views in build/handoff
make views-check # every view loaded in its tool and compared with the flat sign-off
make pad-table   # regenerate doc/pads.rst from the routed layout
```

`make ci` runs the model tests, the sign-off function checks (lock, design rules, the testbench,
its mutants and its coverage), the flow through global placement, the equivalence of the placed
netlist with the RTL, the scan shift simulation, the early sign-off of the constraints on the placed
design and the floorplan check.

`make signoff` builds the chip to the GDS, runs `signoff run signoff/kirkconnel.toml` in full, and
then the project's own checks of the routed layout: the floorplan, scan chain balance, utilization
and spare-cell check, the shift simulation through every chain of the final netlist, the four-state
reset simulation of the final netlist, the routing-layer check, the clock skew and insertion-delay
report, and the timing with the density fill as grounded metal. `make signoff SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`. The BIST read back through the TAP on the final netlist is the bench's
`test=bist` run, which the sign-off's `gatesim` check runs on the final netlist.

Releases 1.0 and 1.1 rebuild from their own commits: check out 77fc594 (1.0) or dcf0017 (1.1) into
an empty folder and run `make signoff`; at dcf0017 it builds and signs off both 1.0 and the ECO's
layout, and `make views` builds both hand-off sets.

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files.
