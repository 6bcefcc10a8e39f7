==============
Scan stitching
==============

The chains are stitched after the first global placement, in eight bands of equal flop count from
south to north, each band's pixel-clock flops first and one lockup latch where the chain passes to
the core-clock flops.

In the first stitching two chains began on a core-clock flop. The flop library's scan-data setup
check is not conditioned on the scan enable, so in the ``func`` mode the path from ``cam_data`` into
the first element was timed against the 8.333 ns bound of the pixel-to-core crossing, and missed:

.. code-block:: text

   slack -0.197 ns   cam_data[k] -> first scan element (SCD), func, slow corner

Every chain now starts on a pixel-clock flop; a band without one borrows one from its neighbour and
gives a core-clock flop back. After that:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - chains
     - 8 of 1,139 flops, 0.00% imbalance (commit b1dd6e2)
   * - worst func setup slack
     - +0.438 ns
   * - ``cam_data`` into the first element, func
     - +7.18 ns
   * - through a lockup latch, shift, setup and hold
     - +18.9 and +20.5 ns
   * - scan outputs on ``host_data``, shift
     - +18.2 ns
   * - shift simulation, 1,203 cycles into all eight chains, capture and unload
     - pass, about 10 s

The shift simulation failed as it should on a netlist with one scan input left open (44 output, 26,380
load and 176 unload mismatches) and on one with two elements of a chain swapped (72 load
mismatches; the output alone still flushed cleanly). Shift-mode hold through the lockups has to be
checked again once the clock trees are built, since the simulation runs without delays.
