# Kirkconnel-RTDC

Kirkconnel-RTDC is the image analyzer chip of a real-time deformability cytometer. It takes camera
frames of up to 256 x 64 pixels at 4,000 frames per second, subtracts a running background, traces
the outline of every cell, measures its area, centroid, convex hull and deformation, links it to the
previous frame's tracks, and sends one record per cell over a 16-bit host bus. It is built in
IHP SG13G2 at a 120 MHz core clock, with about 33,000 logic cells, ten SRAM macros and a ring of 72
pads, implemented flat as one level, `kirkconnel`.

This is revision 2.0: a new layout of every layer on the die of 1.0 and 1.1, with 45 islands of
spare cells for metal-only ECOs, decoupling cells in every free site of the core rows, and 1.1's
function in the RTL (a write clears `DROP_COUNT` and `MAX_FRAME_CYCLES`; IDCODE 0x34B43001).

Revision 2.1, a metal-only ECO on the routed 2.0 chip, is built and reads SIGNOFF PASS in the working
folder at commit 58d25cf's files, but is not released yet: no run from a clean checkout has been made
(section Revision 2.1 below). It adds `STATUS[4]` (`queue_high`), `STATUS[5]`
(reads 1) and IDCODE version 4 (0x44B43001) from 19 of the 2.0 spare cells, changing Via1 to Via3
and Metal2 to Metal4 alone.

![Routed chip](runs/kirkconnel_routed.png)

The picture shows the routed 2.0 chip: the background memories `bg0` to `bg3` and the deque along
the north edge, the mask, contour and event memories along the south edge, the logic band between
them, the camera and host pads on the south edge, and the core ring with its straps to the supply
pads. The map below marks the spare islands (red) over the logic and the macros.

![Spare islands](runs/kirkconnel_spares.png)

## Status

Revision 2.0 is **signed off** at commit 9d907df. From a clean checkout of that commit with an empty
`build/`, `make signoff` rebuilt the layout and read SIGNOFF PASS in the `func`, `bist`, `shift` and
`capture` modes at every corner (30 checks passed), with every own check passing; the rebuilt
layout's base-layer digest equals the committed one. The release run on the same files read SIGNOFF
PASS too (31 checks passed, record 23 of 23), and so did the whole sign-off with the kit's extra DRC
rules on the same GDS. The hand-off views pass their check. `signoff/pending` is empty. The figures below come from that clean run unless the row names another run (run records:
revision 2.0, release 2.0); the run record of revision 2.0 compares them with 1.0's. Releases 1.0
and 1.1 are signed off at their own commits (section below).

After the release, review draws of the sign-off's mutants showed gaps in the testbench, and eight
bench commits (77155b0 to f5bff5f) added checks; the design and layout did not change (run record:
mutants in review draws). On a replaced machine, from an empty `build/`, `make signoff` at commit
401db2b rebuilt the same layout (`rebuilt` passed against the committed digest) and read SIGNOFF PASS
(32 checks passed) with every own check passing. At commit 1fab7b4, with the new bench, it read
SIGNOFF PASS again on that layout, with the same figures and every own check passing. The bench's last two
commits, up to f5bff5f, were judged by the sign-off's function checks alone (bench, coverage,
mutants, `gatesim`: see the run record), and CI passed on a clean clone of f5bff5f.

The thirteen survivors that no check answered then got seven new checks and six written arguments,
every review draw was rerun, and the bench was cut to 903,742 core cycles (10.4% fewer) without
dropping a check (commits d094d7c to 99c8801; run records: mutants in review draws, bench run time).
The sign-off's function checks and `gatesim` (16 of 16 on the 2.0 netlists) pass with the new bench,
and CI passed on a clean clone of f8db379 (10 of 10, 9 min 57 s). Its figures move the bench's BIST
window, so the 2.0 level was signed off again with `--record` on the files of commit 58d25cf in the
working folder: SIGNOFF PASS, 31 passed, with the 2.0 layout rebuilt to its digest.

| Target | Limit | 2.0 | Run |
|---|---|---|---|
| Core clock, setup at `slow_1p08V_125C`, every mode | 8.333 ns, slack >= 0 | +0.213 ns (`tap_tdo` output, as in 1.0) | sign-off `slack` |
| The same with the density fill as grounded metal | slack >= 0 | setup +0.208 ns, hold +0.085 ns | `make fill-timing-check` |
| Hold at `fast_1p32V_m40C`, every mode | slack >= 0 | +0.085 ns (1.0: +0.108 ns; a scan hop between two clock-gate branches) | sign-off `slack` |
| Clock skew at the port registers, slow corner | 0.5 ns camera and host, 1.5 ns TAP | 0.285 ns at most | sign-off `clocks` |
| Memory clock lead over the wrapper registers, slow corner | about 1.2 ns (clock report bar 1.0 to 1.4 ns) | 1.206 to 1.291 ns | clock report |
| Cells | about 33,000 (size check: at most 66,000) | 33,188 logic cells; 44,815 standard cells placed, spares included | sign-off `size` and `placement` |
| Spare cells | islands along the band and outside it, every logic cell within 250 um | 45 islands, 765 cells (11,921 um2); farthest logic cell 235.1 um | floorplan check of the routed chip |
| Decoupling cells | every free site of the core rows | 96,494 decap_8 and 8,492 decap_4 (1.287 mm2), about 3.58 nF (estimate) | floorplan check; specification, section Decoupling |
| Die area | 7,774,000 um2 at most | 7,773,948 um2 (4,520 x 1,719.90 um), as 1.0 | sign-off `goals` |
| Core utilization | 52% at RTL freeze | 53.3% routed (52.9% without spares) | floorplan check |
| Base layers | rebuilt exactly | the rebuild's digest equals `signoff/base_layers_2_0.digest` | sign-off `rebuilt` |
| Frame processing, worst frame the specification allows | 21,808 cycles | 17,808 cycles (11 contours of 512 moves and 60 specks) | sign-off bench |
| Dropped frames in the workload | 0 | 0 | sign-off bench |
| BIST length | 40,000 cycles | 36,925 cycles (through the TAP, started in the middle of a frame) | sign-off bench |
| Bench run time, all runs | 40 s | 25.7 s in CI on a clean clone of f8db379, beside a whole sign-off (the 2.1 bench: 21.1 s); the release bench took 40.0 s in CI at f5bff5f | sign-off bench; CI |
| Coverage of lines and branches | 90% | 99.24% and 99.15% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 in the default draw; review draws 1, 3, 4, 5 and 8 pass, draws 2, 6 and 7 miss the bar at 25 of 30 (bench of 6347400) | sign-off `mutants`; review draws: run record mutants in review draws |
| Scan chains | 8, balanced within 2% | 8 of 1,193 to 1,194 flops (0.08%), 90 spare flops among them, 8 lockup latches; shift simulation passes on the final netlist | floorplan check and shift simulation |
| Static IR drop | 1.6% at the workload's power | 0.479% over the BIST (101.4 mW); 0.234% over the dense frames (42.4 mW) | sign-off `power` and `ir`; dense frames: the run that `make views` makes |
| DRC | no violation | none with the main, density and extra rules (the extra rules in a whole sign-off of their own, SIGNOFF PASS, 11,569 s) | sign-off `drc`; extra rules: whole sign-off with `signoff/kirkconnel_extra_rules.toml` |
| LVS | clean | 26 of 26 items pass | sign-off `lvs` |
| Signal routing layers | Metal1 to Metal5 | 1,664,496 signal segments and vias, all on Metal1 to Metal5 | `make routing-layers-check` |
| BIST read through the TAP on the final netlist | passes on every macro | passes: status 0xFFD (done, ten pass bits), from four start states | bench `test=bist` in sign-off `gatesim` |
| Four-state reset simulation of the final netlist | no control output unknown after reset | passes | `make reset-x-final` |
| Equivalence with the RTL | proved | placed netlist with the spare cells proved | `make equivalence` (CI) and sign-off `equiv` |

The specification's rule that signals route on Metal1 to Metal5 is measured by the project's own
routing-layer check, since the sign-off's top-layer bar would also count the bond pads' ports on
TopMetal2. Each own check of the routed chip has been seen to fail on a bad input made for it (run
records: own checks on bad inputs, revision 2.0); five of them are faults in every whole sign-off,
and so is a moved cell against the base-layer digest.

The density fill is added to the GDS after extraction, so the sign-off's own timing does not see
it; `make fill-timing-check` times a copy of the layout that holds the fill as grounded metal (an
upper bound on its coupling).

Known weaknesses: a `host_clk` pulse that begins and ends between two `core_clk` edges would pass
the bench's host check unseen (run record: bench run time). The default mutant draw passes, but
review draws 2, 6 and 7 miss the bar of 26 of 30 at 25; each of their survivors is argued equivalent
(reasoning, not a proof), changes only scan data or needs a failing memory, and one (draw 6 number
22, an object's start one cycle later) is answered only weakly (run record: mutants in review
draws). Review draw 5 puts a mutant on the clear of `DROP_COUNT`, and the bench catches it. Some
bench cuts weaken stimulus without removing a check: the ragged and linking frames run at
`MIN_AREA` 1, and the shape runs blank the camera less. The sign-off counts spare cells as logic; their islands
and reach are checked only by the project's floorplan check. The decap capacitance is an estimate,
and the IR drop is static, so the decaps' effect on dynamic drop is not analysed. No scan ATPG
patterns exist yet.

## Revision 2.1

Revision 2.1 is ECO 2 on the routed 2.0 database (run record: ECO 2). `eco/eco2.patch` holds its RTL
and bench, which make applies to a copy in `build/eco2/src`, so `rtl/` and `tb/` stay those of 2.0.
`scripts/eco2_logic.py` finds the nets it needs by walking register fan-in cones on the 2.0
netlist and builds the logic from 18 spare gates and one spare flop in islands 7, 14, 17 and 32. The
ECO stage (`flow/eco2/`) joins them and routes the 49 changed nets on Metal2 to Metal4 with every
other net's wiring held, and stops unless the 2.0 rebuild matches `signoff/base_layers_2_0.digest`.
Its sign-off configuration is `signoff/kirkconnel_eco2.toml` (level `kirkconnel_eco2`).

| Item | State | Run |
|---|---|---|
| Sign-off of the ECO layout | SIGNOFF PASS, 32 passed, its row written to `runs/signoff.csv` | whole sign-off with `--record` on the files of commit 58d25cf, working folder (not a clean checkout); a first run on e8ddb2f passed all but `record` |
| Setup and hold, every mode and corner | +0.213 ns and +0.085 ns, as 2.0; paths through the changed nets +2.549 ns setup, +0.227 ns hold | sign-off `slack`; `make eco2-touched-timing` |
| Frozen | no cell added, removed, resized or moved; base layers, pins, outline, clock tree and Via4 up unchanged; 50 nets rerouted (49 nets and the metal fill) against the goal of 50 | sign-off `frozen` and `goals` |
| Base layers | digest equal to 2.0's | sign-off `rebuilt` |
| Masks changed | Via1, Metal2, Via2, Metal3, Via3, Metal4; every other layer equal | `make eco2-gds-compare` |
| Equivalence with the patched RTL | proved | sign-off `equiv`; `make eco2-equivalence` |
| The 2.1 bench | passes on the RTL and on both netlists; faults caught | sign-off `bench`, `gatesim`, `faults`; `make bench-queue-probe` |
| Own checks of the ECO layout | floorplan with the used spares, scan shift, reset, routing layers, clock report pass | `make eco2-*` |

Still open for 2.1: `make signoff` from a clean checkout at both levels, the release configuration
run, the 2.1 hand-off views and their check on that run (they were built once from the first trial
run and passed 16 of 16), and the timing with the fill as grounded metal on the ECO layout.

## RTL freeze

The RTL of revision 2.0 is frozen at commit 8dbc8f0, which folded ECO 1 into `rtl/` and `tb/`. Its
reasons are the 1.1 request (a write clears `DROP_COUNT` and `MAX_FRAME_CYCLES`) and the new IDCODE,
version 3 (0x34B43001); the SPI `ID` stays 0x4B43. The bench is the 1.1 bench with the new IDCODE,
and its runs, mutants and coverage pass on the 2.0 RTL. Later RTL changes need a reason from a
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

## Release 2.0

Release 2.0 is commit 9d907df (run record: release 2.0). `make signoff` read SIGNOFF PASS from a
clean checkout with every own check passing, and the sign-off's release run on the same files read
SIGNOFF PASS (31 passed, record 23 of 23). `make views` then built the hand-off
views in `build/handoff/` from the layout and parasitics that the sign-off judged, and
`make views-check` loaded each in its tool (16 of 16, with the check's fix for the spare gates' open
outputs, commit 5d3bd62). CI passed 8 of 8 on a clean clone of 2375d8c with an empty HOME (695 s).
The views are not committed.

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

## Releases 1.0 and 1.1

Release 1.0 is commit 77fc594 (run record: release 1.0), the first layout. Release 1.1 is commit
dcf0017 (run records: ECO 1, release 1.1): ECO 1 on the routed 1.0 database, with the RTL and bench
changes as one patch applied to a copy, the changed registers' cones copied into the routed
database, and its own sign-off configuration with a frozen table. Both read SIGNOFF PASS from a
clean checkout, in the release run too. To rebuild either, clone the repository, check out its
commit, make `build/` an empty folder and run `make signoff`; at dcf0017 this builds and signs off
the 1.0 layout and the ECO's, and `make views` builds both hand-off sets. The ECO stage's scripts
(`flow/eco/`, `scripts/eco_*.py`) stay in the tree for the next ECO, which will be a metal-only ECO
on 2.0's spare cells.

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
make signoff     # the whole sign-off and the own checks of the routed chip, then of the ECO 2 layout
make eco2-bench  # the 2.1 bench on the patched copy
make bench-queue-probe  # the 2.1 bench with the event queue probe, on the patched copy
make cases       # regenerate tests/cases from the model
make signoff-extra-rules  # the whole sign-off with the kit's extra DRC rules (about three hours)
make views       # the hand-off views in build/handoff
make views-check # every view loaded in its tool and compared with the flat sign-off
make pad-table   # regenerate doc/pads.rst from the routed layout
```

`make ci` runs the model tests, the sign-off function checks (lock, design rules, the testbench,
its mutants and its coverage), the 2.1 bench and its queue probe runs on the patched copy, the flow through global placement, the equivalence of the placed
netlist with the RTL, the scan shift simulation, the early sign-off of the constraints on the placed
design and the floorplan check.

`make signoff` builds the chip to the GDS, runs `signoff run signoff/kirkconnel.toml` in full, and
then the project's own checks of the routed layout: the floorplan, scan chain balance, utilization
and spare-cell check, the shift simulation through every chain of the final netlist, the four-state
reset simulation of the final netlist, the routing-layer check, the clock skew and insertion-delay
report, and the timing with the density fill as grounded metal. It then builds the ECO 2 layout
from the 2.0 one, runs `signoff run signoff/kirkconnel_eco2.toml` in full, and the ECO's own checks:
the queue probe runs, the floorplan check with the used spares, the GDS layer comparison with 2.0,
the shift and reset simulations of the ECO netlist, the routing layers, the clock report, the
fill-as-ground timing and the equivalence with the patched RTL. `make signoff SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv` for both levels. The BIST read back through the TAP on the final netlist is the bench's
`test=bist` run, which the sign-off's `gatesim` check runs on the final netlist.

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files.
