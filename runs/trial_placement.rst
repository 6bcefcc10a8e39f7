=================
Trial placement
=================

The trial netlist was taken from synthesis through the floorplan, the scan flop swap and global
placement, with scan flops, 5% derates and 250 ps of setup uncertainty in and ideal clocks. The
plan allows a worst slack of -0.42 ns (5% of the period) at this stage.

.. image:: kirkconnel_placed.png
   :width: 100%

First floorplan
===============

The first floorplan put the south macro row flush against the east end of the core. Placement then
pulled the host output registers over the ``event`` macro towards the event queue that feeds them,
and their wires to the host pads ran unbuffered over the macro:

.. code-block:: text

   slack (ns)  start                        end
     -3.18     u_core.u_host_if.part[0]     host_data[*]
               (transitions of 1.7 to 2.4 ns on the wires to the pads)

Ending the south row 300 um short of the east edge gave +0.06 ns. Keeping the 150 cells of
``host_if`` in a placement region in that corner, beside the host pads, gave +0.368 ns.

Three more faults of the first floorplan were found by the floorplan check and fixed in the same
round:

- ``deque`` and ``event`` lay 0.16 um beyond the core's east edge after rounding to the site grid;
  macros now snap away from the edge they are anchored to.
- The core ring reached no strap at the north and south supply pads, which were joined only
  through the pad ring's own rails. Eight straps now join them, and the grid check requires a
  strap at every supply pad.
- At the planned 224 rows the full netlist filled 59.2% of the core. The core is now 255 rows
  (963.9 um) for 52% after placement.

``MAX_OBJECTS`` = 11
====================

After ``MAX_OBJECTS`` went to 11 (commit aafa3e6), the chip placed with no negative slack:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack
     - +0.680 ns
   * - total negative slack
     - 0
   * - utilization of the core by cells and macros
     - 53.2% (plan 52 +- 2)
   * - scan chains
     - 8 of 1,168 to 1,169 flops, 8 lockup latches
   * - floorplan check
     - every item passes

.. code-block:: text

   worst setup slack 0.680 ns
   slack (ns)  start                                           end
     0.680  u_core.g_bg[0].u_bg.g_512x64.u_macro/A_DOUT[1]   u_core.g_bg[0].u_bg.read_data[1]
     0.682  u_core.g_bg[0].u_bg.g_512x64.u_macro/A_DOUT[4]   u_core.g_bg[0].u_bg.read_data[4]
     0.682  u_core.g_bg[0].u_bg.g_512x64.u_macro/A_DOUT[29]  u_core.g_bg[0].u_bg.read_data[29]

The worst paths are now the macros' read cycle into their capture registers, as the plan expected:
6.5 ns of clock-to-output leave about 1 ns for the wire. The 0.8 ns early clock tap of each macro,
which comes with the clock tree, adds to this margin. Hold was not judged here, since it needs the
built clock trees.
