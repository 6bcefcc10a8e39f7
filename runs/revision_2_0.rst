============
Revision 2.0
============

Releases 1.0 and 1.1 share one base layout with neither spare cells nor decoupling cells. Every
change to it therefore adds cells to the base layers, as ECO 1 did, and no fix can be made in metal
alone. The core's only decoupling is what the cells, macros and grid hold by themselves. A block
going to a production mask set carries both, so revision 2.0 is a new layout of every layer on the
same die. The board is reused, so the outline, pads and pin order stay, and so do the macro places
and orientations, the power grid, the clock structure, the modes and the scan plan.

The RTL takes 1.1's function (a write clears ``DROP_COUNT`` and ``MAX_FRAME_CYCLES``) and IDCODE
version 3 (0x34B43001), frozen at 8dbc8f0. The flow gains two steps:

- After the first global placement, ``flow/spare_cells.tcl`` places 45 spare-cell islands and fixes
  them (integration notes, section Spare cells). The islands' flops are then stitched into the
  chains with every other scan flop, and the second global placement places the logic around them.
- Before detailed routing, the filler placement puts ``sg13g2_decap_8`` and ``sg13g2_decap_4``
  into every free site, widest first, and ``sg13g2_fill_2`` and ``sg13g2_fill_1`` into the gaps
  narrower than four sites, so that the router sees the decaps' Metal1.

Spare cells
===========

The band between the macro rows runs from y = 521.66 to 1125.68 um. Its three tiers of islands stand
at about y = 620, 820 and 1021 um, 14 islands each, about 271 um apart. The pitch was set to 280 um
(14 columns) rather than 300 um (13 columns): with 13 columns a cell midway between two islands at
the band's top would stand about 244 um from both, by the geometry alone, which left too little
for the islands' shift off their targets. Three more islands stand
at the centres of the row areas outside the band: the south-west gap, the clock channel between
``bg1`` and ``bg2``, and the host corner.

Each island holds the plan's gates and two scan flops, and two tie cells of each kind rather than
one. An island has 26 tied inputs, and Liberty's fanout limit of 8, which the sign-off's
``electrical`` check holds on every net, allows at most 16 on two tie cells. Each tie cell drives 6
or 7 inputs.

.. code-block:: text

   spare islands: logic band x 360.00 to 4159.68, y 521.66 to 1125.68 um
   spare islands: rows outside the band in x 360.00 to 672.00, y 362.88 to 521.64 um, 0 logic cells
   spare islands: rows outside the band in x 2049.12 to 2153.28, y 1126.44 to 1357.02 um, 33 logic cells
   spare islands: rows outside the band in x 3899.52 to 4159.68, y 362.88 to 521.64 um, 11 logic cells
   spare islands: 45 islands (3 outside the band), 765 cells, flops clocked by _01026_
   scan stitch: 9548 flops in 8 chains of 1193 to 1194, 8 lockup latches, 171 mm of chain wire

The floorplan check of the routed chip passes every spare item:

.. code-block:: text

   PASS spare_islands: 45 islands of 17 cells each (2 inv_2, 2 nand2_1, 2 nor2_1, 1 a21oi_1, 1 o21ai_1, 1 mux2_1, 1 xor2_1, 1 buf_4, 2 sdfrbpq_1, 2 tielo, 2 tiehi)
   PASS spare_fixed: every spare gate and tie cell FIXED, spare flops 90 FIXED and 0 PLACED
   PASS spare_inputs: every spare gate input on a tie net of its island, flop D low, RESET_B high, CLK and SCE on nets, tie fanout at most 8 (largest 7)
   PASS spare_outputs: no spare gate output on a net
   PASS spare_reach: farthest logic cell clkbuf_leaf_246__01026_ is 235.1 um from island spare_17, limit 250 um

The clock tree builder put every spare flop on its nearest ``core_clk`` leaf, and the sign-off's
``constrained``, ``clocks`` and ``electrical`` checks pass in all four modes with them (review row
R14). The shift simulation passes through all eight chains of the final netlist, spare flops
included (R15). The equivalence check proves the placed netlist, with the spares, equal to the RTL.

Decoupling cells
================

The routed chip holds 96,494 ``sg13g2_decap_8`` and 8,492 ``sg13g2_decap_4`` cells (1.287 mm2), about
3.58 nF by the estimate in the specification (section Decoupling). The kit's decaps are known to
break M1.b against wires routed before them. Here they went in before detailed routing, and the
sign-off's DRC of the GDS, main and density rules, found no marker anywhere, beside a decap or
elsewhere (review row R17). No fix was needed in the flow.

1.0 against 2.0
===============

The 1.0 figures come from the clean run of dcf0017 (the same layout as release 1.0), the 2.0
figures from the whole sign-off of the layout built from 6afb9e8, whose DEF a clean clone of that
commit rebuilt byte for byte. Slacks are the sign-off's, in each mode at its corner; the hold
figures of ``bist`` and ``capture`` equal ``func``'s in both layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0
     - 2.0
   * - Logic cells (sign-off ``size``, synthesis without buffers and ties)
     - 32,964
     - 33,188
   * - Standard cells of the logic, routed (floorplan check: buffers, clock tree and repair cells
       included; spares, decaps and fill apart)
     - 43,586 (924,992 um2)
     - 43,494 (922,993 um2)
   * - Spare cells
     - none
     - 765 in 45 islands (11,921 um2)
   * - Decap cells
     - 9 (76 um2)
     - 104,986 (1,287,183 um2)
   * - Filler cells
     - 116,863 (1,350,012 um2)
     - 19,736 (52,997 um2)
   * - Core utilization, cells and macros (floorplan check)
     - 53.0%
     - 53.3% with spares, 52.9% without
   * - Wire length, detailed route
     - 3,606,287 um
     - 3,612,907 um
   * - Global route overflow, final
     - 0
     - 0
   * - Setup, ``slow_1p08V_125C``, every mode
     - +0.213 ns
     - +0.213 ns
   * - Hold, ``fast_1p32V_m40C``, ``func``, ``bist``, ``capture``
     - +0.108 ns
     - +0.085 ns
   * - Hold, ``fast_1p32V_m40C``, ``shift``
     - +0.108 ns
     - +0.085 ns
   * - Hold, ``slow_1p08V_125C``, every mode
     - +0.330 ns
     - +0.258 ns
   * - Power over the BIST and static IR drop
     - 100.7 mW, 0.462%
     - 101.4 mW, 0.479%
   * - Power over the dense frames and static IR drop
     - 41.9 mW, 0.245%
     - 42.4 mW, 0.234% (``make views``, release record)
   * - DRC, main and density rules
     - no marker
     - no marker
   * - LVS
     - 26 of 26
     - 26 of 26

The setup margin is the same path in both layouts, from the TDO register to the ``tap_tdo`` pad,
which the spare cells and decaps do not touch. The hold margin moved by 23 ps because the chains
were stitched anew with the 90 spare flops, so each flop has new neighbours. The worst hold path of
2.0 is the scan hop from ``u_core.u_linker.held[133]`` to the ``SCD`` pin of
``u_core.u_tracer.obj[88]``, whose launch and capture clocks come through two different clock gates
with 0.17 ns between their leaves. The worst of 1.0 was a hop inside the moments unit. The power
over the BIST rose by 0.7 mW: 0.43 mW in sequential cells, most of it the 90 spare flops' clock
pins, 0.08 mW of decap leakage, and the rest in logic and wires. The IR drop rose with it.

What failed, and what was not run
=================================

- The first island script stopped three times on odb errors: a dont_touch instance refuses new
  connections, so the ties are made before dont_touch is set; odb names DEF's FIXED as FIRM; and a
  spare flop needs a net on ``Q`` before the stitching can chain it.
- The first placement with islands put the clock channel's island at the mean of its logic, near
  the channel's foot, and the floorplan check measured 251.6 um from it to a cell at the channel's
  top. The outside islands now stand at their areas' centres (235.7 um at most after placement).
  The same check first measured global placement's cells over halos and channels where they stood;
  it now measures those from the nearest row site, where legalization puts them.
- The first whole sign-off of the 2.0 layout failed only ``rebuilt`` and ``faults``, because the
  digest to compare with was not yet committed. The release record gives the run after it was.
- The drawn mutants are drawn from the 2.0 RTL, clear logic included, but with the default draw none
  of the 30 plus 20 fell on the two clear paths. Review draws with other seeds reached the clear of
  ``DROP_COUNT`` (draw 5, caught), and showed that most draws miss the bar on the release's bench;
  the run record of the review draws gives the bench checks added since and what stays open.
- The IR drop is static; the decaps' effect on dynamic drop was not analysed, and the decap
  capacitance is an estimate.
