=========================
Own checks on bad inputs
=========================

We ran each of the project's own checks of the routed chip once on an input damaged for it. These
are the six checks that ``make signoff`` runs after the sign-off command. The runs used the working
tree after commit 333c4a0, which follows 1e20cbd, and the layout of commit 6d92a42 in
``build/kirkconnel``. A script under ``tests/faults/`` writes every bad input from a built file.
The checksums of the routed chip's files were the same after the runs as before them.

The clock report had no bar until now. It now fails unless, at the slow corner, every memory leads
the mean of its wrapper registers by 1.0 to 1.4 ns and no ``cam_clk`` flip-flop has more than 1.3 ns
of insertion delay (specification, "Clock tree and power grid"). These are the specification's
1.2 ns and 1.1 ns with 0.2 ns either way. The lower end stays clear of the 0.8 ns that left memory
inputs short of hold. At both corners a group, a port group or a memory without figures also fails,
and so does a clock pin without an arrival. ``make clock-report`` on the routed chip (2 min 4 s,
both corners):

.. code-block:: text

   PASS clock_report: every group found; 10 memories lead by 1.209 to 1.299 ns (bar 1.0 to 1.4), cam_clk flip-flops at most 1.085 ns (bar 1.3)
   PASS clock_report: every group found; the bar on lead and insertion delay applies at the slow corner

How the faults run
==================

Four faults are ``[[fault]]`` entries in the sign-off configuration, so every whole sign-off runs
them. Each command runs the check's script on the built file that make gives it (the clock report at
the slow corner only). The sign-off first runs the command on a clean copy of the project, then runs
the fault's build and the command again. The build therefore replaces the built file inside that
copy. A damaged copy in ``build/own_faults/`` would leave the clean run without its input, and the
sign-off says so ("the command fails without the fault"). The scripts refuse to replace an existing
file through a symbolic link, because ``build/`` here is a link to the team's build.

The shift and reset simulations were run once by hand, on netlists written into
``build/own_faults/``, from a make file that includes ``tools/tools.mk`` so that the simulator
commands are those of the checks' own targets:

.. code-block:: text

   python3 tests/faults/scan_chain_swap.py build/kirkconnel/final/kirkconnel.v \
       build/kirkconnel/scan/kirkconnel_scan.json build/own_faults/shift_sim/kirkconnel.v
   python3 scripts/shift_sim.py --netlist build/own_faults/shift_sim/kirkconnel.v \
       --description build/kirkconnel/scan/kirkconnel_scan.json --work $(SCAN_SIMULATION_DIR) \
       --build "$(SCAN_SIMULATION_BUILD)" --run "$(SCAN_SIMULATION_RUN)"
       # SCAN_SIMULATION_DIR=build/own_faults/shift_sim/simulation NUM_CORES=4
   python3 tests/faults/tdo_reset_tied_off.py build/kirkconnel/final/kirkconnel.v \
       build/own_faults/reset_x/kirkconnel.v
   $(RESET_X) --work build/own_faults/reset_x/fault --netlist build/own_faults/reset_x/kirkconnel.v

The same commands on the final netlist itself passed (work folders ``shift_sim/clean`` and
``reset_x/clean``).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input (script)
     - Run
     - Line printed
   * - floorplan-check
     - placed DEF with ``chain3`` cut short after 592 of 1,183 flops: ``scan_out_mux_3/A1`` moved to
       the middle flop's output (``scan_chain_cut.py``)
     - ``[[fault]]``
     - ``FAIL chain_order: ... 1 fault(s), such as chain3: scan_out_mux_3/A1 not driven by the last element``
   * - scan-sim-final
     - final netlist with the scan inputs of ``chain5`` flops 295 and 886 swapped
       (``scan_chain_swap.py``)
     - by hand, once
     - ``chain 5: 1182 flops, 1 lockup latches, errors: shift 30, load 28774, unload 375``, then
       ``scan shift simulation FAILED: build 7 s, run 0 s``
   * - reset-x-final
     - final netlist with ``RESET_B`` of the TAP's ``tdo`` register tied to 1
       (``tdo_reset_tied_off.py``)
     - by hand, once
     - ``cycle 0 after release: tap_tdo is x`` (and cycle 1), then ``reset X check failed: 2 errors
       in 401 samples``
   * - routing-layers-check
     - final DEF with one Metal3 wire of net ``_00001_`` on TopMetal1 (``wire_on_top_metal.py``)
     - ``[[fault]]``
     - ``FAIL routing_layers: 1 signal nets wired outside Metal1 to Metal5: _00001_ on TopMetal1``
   * - clock-report
     - final DEF with the ten memories' clock pins moved from their own tree onto a leaf net of
       their wrapper registers (``memory_tree_removed.py``), with the routed SPEF
     - ``[[fault]]``, slow corner
     - ``FAIL clock_report: u_core.g_bg[0].u_bg.g_512x64.u_macro leads its wrapper registers by
       0.010 ns, outside 1.0 to 1.4 ns``, one line for each memory (-0.052 to +0.038 ns)
   * - fill-timing-check
     - the flow's GDS before the density fill in place of the final GDS (``gds_without_fill.py``)
     - ``[[fault]]``
     - ``error: no fill on Metal1; is this the GDS after the density fill?``

Results
=======

``signoff run signoff/kirkconnel.toml -j 4 --only faults --out build/signoff/own_faults`` took
4 min 20 s:

.. code-block:: text

   PASS  faults       5 of 5 items passed, 259 s

The existing ``bg0`` write-enable fault and its clean bench take most of that (121 s and 132 s). Of
the new faults, the clock report takes longest, 73 s on the clean copy and 50 s on the fault. The
others take 2 to 6 s each. An earlier run of the same faults took 256 s. The clock report read the
SPEF with 41 warnings (STA-1651) for the moved pins, as expected.

.. list-table:: Clean and damaged inputs
   :header-rows: 1

   * - Check
     - Clean input
     - Bad input
   * - floorplan-check
     - 0 items failed
     - 1 item failed (``chain_order``)
   * - scan-sim-final
     - passed, every chain without error (7 s)
     - FAILED, ``chain5`` only
   * - reset-x-final
     - passed, 401 samples (1 s)
     - FAILED, 2 errors
   * - routing-layers-check
     - 1,637,686 segments and vias on Metal1 to Metal5
     - 1 net outside
   * - clock-report, slow corner
     - leads 1.209 to 1.299 ns
     - leads -0.052 to +0.038 ns
   * - fill-timing-check, fill DEF
     - 616,259 fill rectangles written
     - refused, no fill on Metal1

What was not checked
====================

The fill fault damages only the project's part of fill-timing-check, which writes the DEF with the
fill as grounded metal. The sign-off's own parasitics and slack checks that follow it were not run
on a damaged input, and no fault here changes timing. The floorplan fault reaches only the
scan-chain item, and the clock fault only the slow corner's lead. The missing-group path of the
clock report was seen once by hand, on a final DEF with the memories' clock pins left unconnected.
It printed ``FAIL clock_report: memories of core_clk: no clock pin, or a pin without an arrival``,
one line for each memory and ``no memory lead found``. The two simulations are not among the
sign-off's faults, although each takes seconds. As ``[[fault]]`` entries their commands would name
the simulator, so they would need a make file in ``tools/``.

TopMetal2 space beside wide lines
=================================

``make top-metal-space-check`` (``scripts/check_top_metal_space.py``, commit ac05b85) holds the
final GDS to the kit's recommended rule TM2.bR: 5.0 um of TopMetal2 space beside a line wider than
5.0 um over a parallel run of more than 50.0 um, with no shape shielding another. We ran it on
2026-12-26 on three GDS files, each in about 3 s:

.. list-table::
   :header-rows: 1

   * - GDS
     - Line printed
   * - the 2.1 GDS of 5ff34f1, rebuilt to its committed base-layer digest, whose core ring bands
       stand 3 um apart
     - ``FAIL top_metal_space: 2 pairs of TopMetal2 closer than 5.0 um beside a line wider than
       5.0 um ...``, then ``TM2.bR space 3.00 um, shorter edge 3824.68 um, at (2259.84, 348.88)``
       and the same at (2259.84, 1371.02)
   * - the GDS of ac05b85, bands 5 um apart, with a TopMetal2 bar of 100 x 8 um 3 um below the outer
       south band (``top_metal_close_band.py``, the ``[[fault]]`` entry)
     - ``FAIL top_metal_space: 1 pair ...``, ``TM2.bR space 3.00 um, shorter edge 100.00 um, at
       (434.50, 335.88)``
   * - the GDS of ac05b85
     - ``PASS top_metal_space: 202 TopMetal2 shapes of kirkconnel_chip, 157 with wide parts; no
       space under 5.0 um ...``

The kit's own TopMetal2 table, run alone through the kit's DRC driver (tables ``topmetal2``, flat,
recommended rules on, no density) on the first of these GDS files, executed TM2.a, TM2.b and TM2.bR
in 958 s and wrote no marker. Its TM2.bR measures from TopMetal2 to the wide parts of the same
TopMetal2 with KLayout's default shielding; in a KLayout session on the same GDS that form gave no
pair, and the same measure without shielding gave the two pairs above.

Checks for the 2.1 ECO
======================

Revision 2.1 will be a metal-only ECO on the routed 2.0 database. It joins a few spare gates and
one spare flop of the islands into new logic by rewiring only, so no cell is added, removed or
moved and only Metal1 to Metal4 and Via1 to Via3 should change. Two checks hold an ECO to that. We
ran both with the scripts of commit eb740a4 on the routed 2.0 chip in ``build/kirkconnel`` and on
damaged or rewired copies of it in a scratch folder outside the repository. Neither is a
``[[fault]]`` entry or a make target yet, and the sign-off command has not run them.

Used spare cells
----------------

``scripts/check_floorplan.py --spares-used FILE`` reads the list of spares that the ECO used, one
``INSTANCE FUNCTION...`` a line, where ``#`` starts a comment. Every spare that is not listed is
held to its 2.0 state by the checks above, and an unused spare flop must also keep its Q on its
scan path only. A listed cell must be a spare gate or spare flop of an island, and its output must
drive a load on a net with no other driver. A listed gate needs at least one input off the tie
nets. A listed flop needs a load on Q besides the next element of its chain in the scan
description, D and ``RESET_B`` off the tie nets, and CLK and SCE on nets. Its scan input and output
are judged by the chain items as before. An empty or unreadable list, a line without a function,
a name listed twice and a tie cell all fail. The report also counts the used and unused spares of
each cell kind.

Without the option the check printed the same 25 lines on the routed chip as before the change
(15 s), and the two floorplan faults of the sign-off configuration, run by hand on copies of the
placed DEF, printed their lines unchanged. ``spare_used_open.py`` writes a list that names the
first spare gate with an open output, from the last island on. ``spares_rewired.py`` writes a
clean counterpart: a copy of the routed DEF in which ``spare_5_inv_0`` sits between net
``_01269_`` and pin ``_44936_/A2``, and ``spare_5_dff_0`` takes D from ``_01279_``, ``RESET_B``
from ``_04481_`` and drives ``_50285_/A1`` beside its scan path, with the list of the two. Only the
DEF's connectivity is changed, not its wires. Each check run took 8 to 15 s.

.. list-table::
   :header-rows: 1

   * - DEF
     - List
     - Lines printed
   * - routed chip
     - ``spare_44_a21oi_0``, from ``spare_used_open.py``
     - ``FAIL spare_used: 1 cell(s) listed in .../spares_used_open.txt, 2 fault(s):
       spare_44_a21oi_0/Y output open (a21oi_1 listed by the planted fault, output left open);
       spare_44_a21oi_0: every input still on a tie net, so it drives a constant``
   * - rewired copy
     - the two rewired spares
     - ``spare cells by kind: inv_2 1 used 89 unused, ..., sdfrbpq_1 1 used 89 unused``, then
       ``PASS spare_used: 2 cell(s) listed ...`` and ``0 item(s) failed``
   * - rewired copy
     - none (the check as before)
     - ``FAIL spare_inputs: ... 3 fault(s), such as spare_5_dff_0/D not on a tielo net of its
       island, ...`` and ``FAIL spare_outputs: ... spare_5_inv_0/Y on eco_spare_5_inv_0_y``
   * - rewired copy
     - the two, extended by ``spare_used_open.py --list``
     - ``FAIL spare_used: 3 cell(s) listed ..., 2 fault(s): spare_44_a21oi_0/Y output open ...``
   * - rewired copy
     - by hand: the gate only, a logic cell, a name not in the layout, a tie cell, a line without
       a function and a repeated name
     - ``FAIL spare_used: ... _44936_ (a logic gate) is a sg13g2_a21oi_2, not a spare cell of an
       island; spare_99_inv_0 ... is not in the layout; ...``, and ``spare_5_dff_0/Q also drives
       _50285_/A1`` under ``spare_outputs``

GDS layers
----------

``scripts/compare_gds_layers.py`` compares the flattened top cell of two GDS files for every
layer and datatype that either file holds. Polygons are compared by KLayout's deep-mode region XOR
and labels as multisets of string and position. Names given to ``--may-change`` are the kit's
layer names, read from the kit's KLayout layer properties, and each covers every datatype of its
layer (Metal1 is all of layer 8, drawing, pin, fill and text). A difference on any other layer, a
file that cannot be read, a missing top cell or a file without shapes fails. Three worker processes
take one layer at a time. Each process's first layer includes the mapping of the two hierarchies
onto each other (about 35 s), and every later one takes 2 to 50 s.

The bad copies were written by ``gds_base_layer_changed.py`` (8 s each), which puts a 0.5 um
square where the named layer holds nothing near the die centre. Every run compared the 57
layer/datatypes of ``kirkconnel_chip`` with ``--may-change
Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4``, against the routed GDS as ``--old``:

.. list-table::
   :header-rows: 1

   * - ``--new``
     - Wall time
     - Lines printed
   * - the routed GDS itself
     - 164 s
     - ``PASS gds_layers: no layer outside Metal1,...,Metal4 differs; changed: none``
   * - a box on Activ and one on Metal2
     - 188 s
     - ``differs Activ 1/0 (drawing): XOR 1 polygon(s), 0.2500 um2 ... [NOT ALLOWED]``, the same for
       Metal2 with ``[may change]``, then ``FAIL gds_layers: 1 layer/datatype(s) outside ... differ:
       Activ 1/0 (drawing); allowed changes on Metal2 10/0 (drawing)``
   * - a box on Metal5 (``--layers Metal5``)
     - 147 s
     - ``FAIL gds_layers: 1 layer/datatype(s) outside ... differ: Metal5 67/0 (drawing)``
   * - a box on Metal3 and a label on ``TEXT.drawing``
     - 149 s
     - ``differs TEXT 63/0 (drawing): labels 0 only in the old file, 1 only in the new [NOT
       ALLOWED]``, then ``FAIL gds_layers: ... TEXT 63/0 (drawing); allowed changes on Metal3 30/0``

Each run used up to 0.7 GB in one process. Small files made for the purpose showed that a cell
flattened into the top or an array split into single instances compares equal, that a changed
label inside a cell is counted once for each placement, and that an unreadable file, a missing
file, a missing top cell, a top cell without shapes and an unknown layer name each end in a
``FAIL gds_layers`` line.

Labels are compared by string and position only, not by orientation or size, and GDS properties
and cell names are not compared. Instances of the top cell whose placement and labels agree on
both sides are set aside before the labels are flattened. A new GDS with a different hierarchy
would have all its labels flattened, and flattening the 16 million labels of the routed chip
(8 million of them on TEXT) took 4 minutes on one core. No GDS written by the flow after a real
ECO has been compared yet, so the run times above come from copies that differ from the routed
GDS by a shape or two.
