=====
ECO 1
=====

Users of the analyzer measure the worst frame time and the dropped frames over one experiment. In
1.0 only ``rst_n`` clears ``MAX_FRAME_CYCLES`` and ``DROP_COUNT``, and that reset also throws away the
background model and the tracks. Revision 1.1 clears each of the two registers on an SPI write of any
value, and its IDCODE carries version 2 (0x24B43001), so that a tester tells 1.1 parts from 1.0
parts. The interface specification gives the behaviour (section SPI registers, Counters cleared by a
write): when a clear and an update of the same register fall in one cycle, the clear goes first.

The change was made as an ECO on the routed 1.0 database that the chip's sign-off judged, not as a
new layout. ``rtl/``, ``tb/``, ``model/``, the constraints and the flow are those of release 1.0, so
``make`` still rebuilds the 1.0 chip.

Patch
=====

``eco/eco1.patch`` is applied by ``make eco`` to a copy of the sources in ``build/eco1/src``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Change
   * - ``rtl/spi_regs.sv``
     - a write to 0x07 clears ``DROP_COUNT`` (a drop in the same cycle then counts 1), and a write to
       0x09 raises a clear for the frame timer
   * - ``rtl/frame_timer.sv``
     - the clear sets ``MAX_FRAME_CYCLES`` to 0, or to the new ``FRAME_CYCLES`` if the maximum is
       updated in that cycle
   * - ``rtl/kirkconnel_core.sv``
     - the clear from the register file to the frame timer
   * - ``rtl/tap.sv``
     - IDCODE 0x24B43001
   * - ``tb/kirkconnel_tb.sv``
     - the 1.1 tests: each clear alone, a clear in mid-traffic, a clear in the cycle of each kind of
       update and one cycle either side, the earliest clear after ``rst_n`` and after
       ``CTRL.camera_reset``, and the new IDCODE through the TAP

``eco/eco1.registers`` lists the registers whose next state the patch changes: ``DROP_COUNT`` and
``MAX_FRAME_CYCLES`` (16 bits each) and bits 28 and 29 of the TAP's shift register, which capture the
IDCODE's version field.

Steps
=====

The copy is synthesized by the base's own script (34,801 cells against 1.0's 34,676; the synthesis
restructures logic well beyond the change, so its netlist is not taken whole). Then
``scripts/eco_cones.py`` copies the fan-in cone of each listed register's data input from the new
netlist into the routed database, up to the outputs of registers, memories and pads. Both netlists
are first evaluated on 4,096 random input words, and any register, memory, pad or port input whose
value differs and that is not on the list stops the script (it did, with IDCODE bit 28 left off the
list). Where a gate of the cone has the same function of the same layout nets as a gate already in
the layout, that gate's output is used instead of a new cell (33 nets). A new net with more loads
than Liberty's fanout limit of 8 is split over copies of its driver (3 copies), and a layout net
that would pass the limit gets a buffer for its new loads (1). The rest of the ECO stage runs on
the routed database:

#. The 34 data inputs go to their new cones (154 cells), and the gates that fed only the old cones
   are swept (99 cells, three of them repair buffers).
#. The new cells start at the mean place of the pins they join and are legalized with every other
   cell locked. Sites under other nets' Metal2 wires near them are kept out while they are placed.
   In a first try without this, the router moved 32 untouched nets, two clock leaf nets among them,
   to reach the new cells' pins (59 shorts and spacing markers in its first pass).
#. The metal fill is removed, the filler cells are placed again, and only the nets whose pins
   changed are routed again, incrementally: 259 nets, with no violation.
#. The paths through those nets are timed in every mode at both corners, with the sign-off's
   extraction, and their loads are counted against the fanout limit, with the design's slew and
   capacitance violations. Nothing fails, so the repair step changes nothing.
#. The base's own steps finish the layout: metal fill, the final reports, the seal ring, the GDS and
   the density fill.

``make eco`` takes about 9 minutes. The scan chains stay as stitched, since every new cell drives a
data input on the functional side of a scan flop.

The first whole layout run of the ECO, before the reuse and the fanout rule, added 183 cells and
failed the electrical check: three new nets had 13 and 14 loads, and a shift-register output had
gained a ninth, because synthesis leaves high-fanout buffering to layout. The touched-net check
of step 4 now counts loads too, and it flags that layout. The repair step (timing and design-rule
repair with every start cell and untouched net held, then placement and incremental routing) has
not been needed on the ECO. It was tried twice on purpose: on that first layout it buffered the
four nets, and with 3.35 ns of extra setup uncertainty it sized up two new cells and changed no
start cell and no untouched net.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - ECO 1
     - Notes
   * - Cells added
     - 154
     - 35 inverters, 18 a22oi, 18 nand2, 16 nor2, 15 o21ai, 10 a221oi, one buffer and 41 other
       gates
   * - Cells removed
     - 99
     - the old cones' gates, and three repair buffers
   * - Cells resized
     - 0
     -
   * - Start cells moved
     - 0
     -
   * - Nets rerouted
     - 359
     - 154 new, 105 that gained or lost pins, 99 removed with their drivers; no other net
   * - Router violations
     - 0
     -
   * - Standard cells routed
     - 44,199
     - 44,144 in 1.0

Timing
------

Worst slack of each mode at each corner, in ns, from the whole sign-off of the 1.0 chip and of the
ECO in the same clean run of commit dcf0017 (5% derates, 250 ps setup uncertainty, extracted
parasitics):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow, 1.0 / 1.1
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - ``func``
     - +0.213 / +0.213
     - +2.029 / +2.029
     - +2.889 / +2.889
     - +0.330 / +0.330
     - +0.192 / +0.192
     - +0.108 / +0.108
   * - ``bist``
     - +0.213 / +0.213
     - +2.029 / +2.029
     - +2.889 / +2.889
     - +0.330 / +0.330
     - +0.192 / +0.192
     - +0.108 / +0.108
   * - ``shift``
     - +0.213 / +0.213
     - +2.029 / +2.029
     - +2.889 / +2.889
     - +0.330 / +0.330
     - +0.192 / +0.192
     - +0.108 / +0.108
   * - ``capture``
     - +0.213 / +0.213
     - +2.029 / +2.029
     - +2.889 / +2.889
     - +0.330 / +0.330
     - +0.192 / +0.192
     - +0.108 / +0.108

The worst paths are the 1.0 chip's (``tap_tdo`` for setup), which the ECO does not touch. The paths
through the touched nets have far more room: at the slow corner +3.25 ns setup in ``func``
(``max_frame_cycles[1]`` to ``max_frame_cycles[15]``) and +0.454 ns hold, and +0.159 ns hold at
the fast corner (``data_shift[28]`` to ``data_shift[27]``), by the ECO stage's own timing of those
paths.

Frozen check
------------

The sign-off's frozen check compares the ECO's final DEF with the routed 1.0 DEF that the chip's
sign-off judged. Ports, pins, pin order, outline, placement and clock tree are kept, and the 99
swept gates are excepted by name in ``signoff/kirkconnel_eco1.toml``:

.. code-block:: text

   ports pass 0 changes
   pins pass 0 changes
   pin_order pass 0 changes
   outline pass 0 changes
   placement pass 0 changes
   clock_tree pass 0 changes
   listed pass 0 frozen.except names that match no change
   note: placement: frozen.except allows 99 changes

Its figures are the goals of the ECO's configuration, set from the patch before the first run by
the first copy of its cones, and not changed since:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Measured
   * - ``cells_added``
     - at most 183
     - 154
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 389
     - 359

What was not run
================

- The list of changed registers comes from the patch. The random words check it only where a
  change shows often: 32 of the 34 listed registers read alike on them, because a clear needs a
  full SPI command decode. That the list is complete rests on the proofs, the sign-off's
  equivalence of the ECO's netlist with the patched synthesis and ``make eco1-equivalence``
  against the patched RTL, both of which pass.
- The repair step was not needed, so it ran only in the two trials above.
- The keep-outs cover Metal2 alone, where the router met other nets in the first try. Nothing
  keeps a new net off other nets' wires elsewhere; the router moved none.
- None of the 50 mutants that the sign-off draws landed on the new logic, so the mutant figures
  say nothing of the new tests. Broken copies of the RTL did: each new check failed on one (clear
  ignored, clear wins, update wins, a clear one cycle late, IDCODE left at version 1), and the
  configuration's fault with the ``DROP_COUNT`` clear undone fails the bench in every whole run.
- The bench does not clear a counter that is saturated at 0xFFFF, and a clear right after
  ``rst_n`` cannot be told from the reset, since both counters are 0 then. The clear in
  mid-traffic holds ``MAX_FRAME_CYCLES`` to the latency check's bounds, not to one frame's value.
  The windows in which the bench searches for the update cycles were measured on this RTL.
- The four-state simulator ran the settings, resets and BIST runs of the new bench; all eight
  runs passed in Verilator, on the RTL and, in the sign-off's gatesim, on the netlists.
- The 1.0 layout holds no spare cells, so this ECO adds cells to the base layers and could not have
  been made in metal alone.
