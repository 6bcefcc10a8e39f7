# Kirkconnel-RTDC

Kirkconnel-RTDC is the image analyzer chip of a real-time deformability cytometer. It takes camera
frames of up to 256 x 64 pixels at 4,000 frames per second, subtracts a running background, traces
the outline of every cell, measures its area, centroid, convex hull and deformation, links it to the
previous frame's tracks, and sends one record per cell over a 16-bit host bus. It is built in
IHP SG13G2 at a 120 MHz core clock, with about 33,000 logic cells, ten SRAM macros and a ring of 72
pads, implemented flat as one level, `kirkconnel`.

This is revision 2.1: a new layout of every layer on the die of 2.0, with the same pads, floorplan,
45 islands of spare cells and decoupling cells. It adds `STATUS[4]` (`queue_high`), `STATUS[5]`
(reads 1) and IDCODE version 4 (0x44B43001), and mends five defects of the first 2.1 RTL: a trace-time
bound keeps every frame within its budget however much debris it holds, and leaves out the waits for
a stalled host, so that a host stall cuts no frame; the front end keeps up with lines of two pixels,
`STATUS[0]` is no longer set by a BIST, and `scan_en` is timed against its 16 ns tester budget (run
record: revision 2.1).

![Routed chip](runs/kirkconnel_routed.png)

The picture shows the routed 2.1 chip: the background memories `bg0` to `bg3` and the deque along
the north edge, the mask, contour and event memories along the south edge, the logic band between
them, the camera and host pads on the south edge, and the core ring with its straps to the supply
pads. The map below marks the spare islands (red) over the logic and the macros.

![Spare islands](runs/kirkconnel_spares.png)

## Status

Revision 2.1 is **signed off** on commit ac05b85, the layout with the core ring's bands 5 um apart
for the kit's recommended TopMetal2 rule TM2.bR (the later commits change documents and run records
only). On a clean clone with an empty `build/`, `make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`
rebuilt the layout to the committed base-layer digest (`signoff/base_layers_2_1.digest`), read
SIGNOFF PASS in the `func`, `bist`, `shift` and `capture` modes at every corner (30 checks passed,
`lock` not applicable in the clone; `signoff lock` in the working folder passes), and then passed
every own check of the routed chip (the `make` targets of `OWN_SIGNOFF_CHECKS`), in 67 min 41 s.
The figures below come from that run unless the row names another. `make views views-check` then
built the hand-off views from that sign-off's layout and parasitics on the same clone and passed
16 of 16 (22 min 10 s). The sign-off's release run (`--release`) on the same clone and layout read
SIGNOFF PASS as well (31 passed, `record` 23 of 23 against this run's `runs/signoff.csv`, `lock`
not applicable), in 44 min 9 s. The sign-off's DRC with the kit's extra rules passed on the same
GDS, built in the working folder; the whole sign-off with the extra rules
(`make signoff-extra-rules`) was not run, only its `drc` check (run record: revision 2.1).
`signoff/pending` is empty.

| Target | Limit | 2.1 | Run |
|---|---|---|---|
| Core clock, setup at `slow_1p08V_125C`, every mode | 8.333 ns, slack >= 0 | +0.200 ns (`tap_tdo` output) | sign-off `slack` |
| Hold at `fast_1p32V_m40C`, every mode | slack >= 0 | +0.095 ns | sign-off `slack` |
| The same with the density fill as grounded metal | slack >= 0 | setup +0.193 ns, hold +0.095 ns | `make fill-timing-check` |
| `scan_en` against its 16 ns tester budget, `capture` mode | slack >= 0 | setup +11.77 ns (slow corner), hold +0.26 ns (fast corner), read on the layout of 5ff34f1 | sign-off `slack`; paths read from the parasitics of the sign-off of 5ff34f1 (integration notes, Board budgets) |
| Clock skew at the port registers, slow corner | 0.5 ns camera and host, 1.5 ns TAP | camera 0.022 ns, host 0.056 ns, TAP 0.072 ns | sign-off `clocks` |
| Memory clock lead over the wrapper registers, slow corner | about 1.2 ns (clock report bar 1.0 to 1.4 ns) | 1.137 to 1.246 ns | `make clock-report` |
| Cells | about 33,000 (size check: at most 66,000) | 33,355 logic cells; 45,210 standard cells placed, spares included | sign-off `size`; floorplan check |
| Spare cells | islands along the band and outside it, every logic cell within 250 um | 45 islands, 765 cells (11,921 um2), all unused; farthest logic cell 236.0 um | `make floorplan-check-final` |
| Decoupling cells | every free site of the core rows | 103,823 decap cells (1.270 mm2) | `make floorplan-check-final` |
| Die area | 7,774,000 um2 at most | 7,773,948 um2 (4,520 x 1,719.90 um), as 2.0 | sign-off `goals` |
| Core utilization | 52% at RTL freeze | 53.6% routed (53.3% without spares) | `make floorplan-check-final` |
| Base layers | rebuilt exactly | the clean checkout's layout matches `signoff/base_layers_2_1.digest`, taken from the first build of this RTL | sign-off `rebuilt` |
| Frame processing, every legal frame | 21,808 cycles | 19,354 cycles measured (debris over two large hulls, cut by the trace-time bound); 20,676 by derivation (specification, Frame budget) | sign-off bench `test=workload` |
| Dropped frames in the workload | 0 | 0 | sign-off bench |
| BIST length | 40,000 cycles | 36,917 cycles (through the TAP, started in the middle of a frame) | sign-off bench |
| Bench run time, all runs | 40 s | 30.1 s (26.6 s in the release run); 39.3 s in the sign-off of 5ff34f1, and not met in two runs that shared the machine with the DRC of the kit's extra rules: 41.3 s in CI on a clean clone of 23d41f6 and 45 s in the release run of 5ff34f1 (run record: bench run time) | sign-off bench; CI |
| Coverage of lines and branches | 90% | 99.33% and 99.25% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 in the default draw; review draws 6 and 7 at 25 of 30 and draw 2 at 24 of 30 (run record: mutants in review draws) | sign-off `mutants`; `--only mutants --seed N` |
| Scan chains | 8, balanced within 2% | 8 of 1,195 to 1,196 flops (0.08%), 90 spare flops among them, 8 lockup latches; shift simulation passes on the final netlist | floorplan check and `make scan-sim-final` |
| Static IR drop | 1.6% at the workload's power | 0.485% over the BIST (102.0 mW); 0.236% over the dense frames (43.3 mW) | sign-off `power` and `ir`; dense frames: the run that `make views` makes |
| DRC | no violation | none with the main and density rules; none with the kit's extra rules either (863 rules), outside the 886 bond-pad markers inside the kit's black boxes | sign-off `drc`; `drc` with `kirkconnel_extra_rules.toml` |
| TopMetal2 space beside lines wider than 5 um over runs of more than 50 um (the kit's recommended TM2.bR) | 5.0 um | no pair under 5.0 um among 202 TopMetal2 shapes; the core ring's bands stand 5 um apart | `make top-metal-space-check` (the sign-off's `drc` does not report this rule here) |
| LVS | clean | 26 of 26 items pass | sign-off `lvs` |
| Signal routing layers | Metal1 to Metal5 | 1,668,855 signal segments and vias, all on Metal1 to Metal5 | `make routing-layers-check` |
| BIST read through the TAP on the final netlist | passes on every macro | passes (`gatesim` 18 of 18) | bench `test=bist` in sign-off `gatesim` |
| Four-state reset simulation of the final netlist | no control output unknown after reset | passes | `make reset-x-final` |
| Equivalence with the RTL | proved | proved (`equiv` 6 of 6); the RTL-to-netlist check rests 30 of 30,846 points on random cycles | sign-off `equiv` and `rtl`; `make equivalence` (CI) |

CI (`.ci/run`) passed 9 of 9 on a clean clone of 78a4d7d (the files of ac05b85 with the run records)
with an empty `HOME` in 7 min 3 s; its bench's runs took 26.9 s.

The specification's rule that signals route on Metal1 to Metal5 is measured by the project's own
routing-layer check, since the sign-off's top-layer bar would also count the bond pads' ports on
TopMetal2. The kit's recommended rule TM2.bR (5 um of TopMetal2 space beside a line wider than
5 um over a parallel run of more than 50 um) is measured by an own check as well: the sign-off's
DRC runs the kit's form of the rule, in which the wide lines' own edges shield the pairs measured
from them, so it reports none on this chip; `make top-metal-space-check` measures it without
shielding on the final GDS. Each own check of the routed chip has been seen to fail on a bad input made for it (run
records: own checks on bad inputs, revision 2.0); six of them are faults in every whole sign-off,
and so is a moved cell against the base-layer digest. The density fill is added to the GDS after
extraction, so the sign-off's own timing does not see it; `make fill-timing-check` times a copy of
the layout that holds the fill as grounded metal (an upper bound on its coupling).

Known weaknesses: the trace-time bound's derivation uses constants (moment unit tail, record
hand-over, trailer path) measured in an instrumented copy, not proved, and no frame reaches the exact
cycle in which a walk ends as the bound falls. The frame that cuts a window fill hits it within about
one cycle of timing. The bench's run time follows the machine's load: 26.6 s to 30.1 s in the runs of
ac05b85, but 39.3 s in the sign-off of 5ff34f1, and 41.3 s and 45 s in its CI and release runs beside
the DRC with the kit's extra rules, over the 40 s target. The overflow frames that judge `STATUS[0]` through a reset of
the pixel domain rely on pair counts chosen to drop an odd number of words on this front end. Lines of
two pixels leave the front end no margin: they rely on `core_clk` being
exactly twice `cam_clk`, and a faster camera clock drains between frames. Of the mutant review draws 1
to 8, rerun on the RTL and bench of e456e90, draws 6 and 7 miss the bar at 25 of 30 with the same
survivors as on the bench of 6347400, each argued and not proved, one of them weakly, and draw 2 at 24
of 30 with those survivors and one more: a mutant that lets a trailer waiting in the linker stop the
trace-time count even when the queue has room, argued to move the bound by a cycle or two at most
(run record: mutants in review draws). The bench never reaches the one state that needs the trailer
part of the host-stall rule (the queue full exactly at a trailer, an empty frame next, and an object
waiting in the tracer), so that part is untested. A `host_clk` pulse that begins
and ends between two `core_clk` edges would pass the bench's host check unseen. Some bench cuts
weaken stimulus without removing a check: the ragged and linking frames run at `MIN_AREA` 1, and the
shape runs blank the camera less. The sign-off counts spare cells as logic; their islands and reach
are checked only by the project's floorplan check. The decap capacitance is an estimate, and the IR
drop is static. No scan ATPG patterns exist yet. Of the kit's recommended DRC rules only TM2.bR has a
check of our own; the others rest on the sign-off's DRC, which runs them in the kit's form.

## Revision 2.0 and ECO 2

Release 2.0 is commit 9d907df (run record: release 2.0): from a clean checkout `make signoff` read
SIGNOFF PASS in every mode and corner with every own check passing, and so did the release run and
the whole sign-off with the kit's extra DRC rules. Its figures are in the run records (revision 2.0,
release 2.0), and the integration notes give them where they name 2.0. Later bench work (commits
77155b0 to 99c8801) added checks for mutants, and the 2.0 level was signed off again on the files of
58d25cf. To rebuild 2.0, clone the repository, check out 9d907df, make `build/` an empty folder and
run `make signoff`.

ECO 2 was the first build of revision 2.1: a metal-only change on the routed 2.0 chip from 19 spare
cells, signed off in the working folder on the files of 58d25cf (run record: ECO 2) and never
released. The new layout replaced it, because the four mends need logic that the spare cells cannot
give. Its patch (`eco/eco2.patch`), scripts (`flow/eco2.mk`, `flow/eco2/`, `scripts/eco2_logic.py`)
and sign-off configuration (`signoff/kirkconnel_eco2.toml`) stay in the tree, outside the build and
CI; they run at commit 024e7cb, where `make signoff` builds and signs off both 2.0 and the ECO.

## RTL freeze

The RTL of revision 2.1 is that of commit e456e90: the RTL of f2ad94d, which holds ECO 2's RTL and
bench (folded in at 4cf23ac) and the first four mends, with the trace-time bound's rule for a stalled
host. Changes to it need a reason from a report, a review or a failing test.

The RTL of revision 2.0 was frozen at commit 8dbc8f0, which folded ECO 1 into `rtl/` and `tb/`. Its
reasons are the 1.1 request (a write clears `DROP_COUNT` and `MAX_FRAME_CYCLES`) and the new IDCODE,
version 3 (0x34B43001); the SPI `ID` stays 0x4B43. The bench is the 1.1 bench with the new IDCODE,
and its runs, mutants and coverage passed on the 2.0 RTL.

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
(`flow/eco/`, `scripts/eco_*.py`) stay in the tree; a later metal-only ECO on 2.1 would follow
ECO 2's way on the spare cells.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file; `kirkconnel_chip` (pads) is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the case generator |
| `tests/` | model tests, generated cases, scan and reset simulations, planted faults |
| `constraints/` | one SDC per mode (`func`, `bist`, `shift`, `capture`) built from shared parts |
| `flow/` | floorplan, pad ring, macro placement, power grid, scan, clock tree, routing and finishing scripts |
| `scripts/` | the project's own checks (floorplan and scan, shift and reset simulation, routing layers, TopMetal2 space, clock report), the density fill, the pad table and the hand-off views' generators and check |
| `signoff/` | the sign-off configuration, the specification's limits, the pending list, the base-layer digests |
| `eco/` | the patch of ECO 2, which runs at commit 024e7cb |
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
make signoff     # the whole sign-off and the own checks of the routed chip
make bench-queue-probe  # the bench with the event queue probe
make cases       # regenerate tests/cases from the model
make signoff-extra-rules  # the whole sign-off with the kit's extra DRC rules (about three hours)
make views       # the hand-off views in build/handoff
make views-check # every view loaded in its tool and compared with the flat sign-off
make pad-table   # regenerate doc/pads.rst from the routed layout
```

`make ci` runs the model tests, the sign-off function checks (lock, design rules, the testbench,
its mutants and its coverage), the bench's queue probe runs, the flow through global placement,
the equivalence of the placed
netlist with the RTL, the scan shift simulation, the early sign-off of the constraints on the placed
design and the floorplan check.

`make signoff` builds the chip to the GDS, runs `signoff run signoff/kirkconnel.toml` in full, and
then the project's own checks of the routed layout: the floorplan, scan chain balance, utilization
and spare-cell check, the shift simulation through every chain of the final netlist, the four-state
reset simulation of the final netlist, the routing-layer check, the TopMetal2 space beside wide
lines, the clock skew and insertion-delay report, and the timing with the density fill as grounded metal. `make signoff SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`. The BIST read back through the TAP on the final netlist is the bench's
`test=bist` run, which the sign-off's `gatesim` check runs on the final netlist.

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files.
