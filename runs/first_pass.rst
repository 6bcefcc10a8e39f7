==========
First pass
==========

The placed chip was taken through clock trees, routing, antenna repair, filler cells, metal fill and
the seal ring to a GDS, and the whole sign-off ran on it in the ``func``, ``bist``, ``shift`` and
``capture`` modes at the slow, typical and fast corners. The first run below used the 255-row core
of the trial placement (commit 552e9dd).

Router and pad straps
=====================

The router's own check of the first routed chip left 32 cut violations on TopVia2, all on VSS, at
two north supply pads:

.. code-block:: text

   violation type: Cut Short
           srcs: net:VSS
           bbox = (798.9000, 1331.8900) - (798.9300, 1332.7900) on Layer TopVia2
   violation type: Cut Spacing
           srcs: net:VSS
           bbox = (797.8400, 1331.8900) - (798.0300, 1332.7900) on Layer TopVia2

The via array that joins a pad's TopMetal1 strap to the core ring overlapped the via that the grid
already had where one of its own TopMetal1 straps meets the ring. The straps were also 65 to 70 um
wide, over the 30 um that the kit allows in top metal without a slit (Slt.c.TM1 and Slt.c.TM2, four
markers each in an earlier run of the kit's extra rules). The straps are now strips of at most
26 um with 6 um gaps, and the via arrays keep 1.06 um from every TopVia2 already on the ring. The
first strip widths were off the manufacturing grid (40 off-grid markers); snapped to 10 nm they
routed with no violation.

Sign-off, 255-row core
======================

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 951 s
           fail top_layer: 52 nets above Metal5: cam_clk on TopMetal2 at 360.000 105.000 um, ...
   FAIL  drc          3 of 10 items passed, 4290 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
           fail rule/M2Fil.h: 39 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ...'
           fail rule/M3Fil.h: 2 of ...
           fail rule/M4Fil.h: 2 of ...
           note: not counted: 886 markers inside black boxes, where a bond pad meets its I/O cell
   SIGNOFF FAIL kirkconnel (not signed off): 28 passed; failed: routing, drc

Every other check passed: bench, gatesim (the bench on the synthesized and the final netlist,
including the BIST read back through the TAP), coverage, mutants, size, structure, crossings,
equiv, rtl, placement, antenna, grid, macros, parasitics, electrical, corners, slack, clocks,
constrained, sdc, exceptions, power, ir, lvs, goals and faults. The kit's extra DRC rules were not
run (they are left out as at a release, see the sign-off configuration).

``routing:top_layer`` counts ports, and the 52 signal pads' ports are the kit's bond pads on
TopMetal2. Every signal wire is on Metal1 to Metal5, which the project's routing-layer check
confirms on the routed DEF. The density misses come from the flow's metal fill alone: it adds no
Activ or GatPoly fill, and Metal2 fill of 5 x 2 um leaves the macro rows and the pad ring under 25%.

.. list-table:: Figures of the first whole run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, every mode
     - +0.201 ns (``tap_tdo`` output); +1.263 ns register to register
   * - hold slack, fast corner
     - +0.080 ns (``mask_buf`` to ``tracer``)
   * - host outputs hold, fast corner
     - +0.692 ns
   * - hold buffers (clock-tree stage + global route)
     - 279 + 20
   * - memory clock lead over the wrapper registers, slow corner
     - 1.20 to 1.27 ns (clock report)
   * - register skew, slow corner (clock report)
     - ``core_clk`` 0.158 ns at 2.39 to 2.55 ns insertion, ``cam_clk`` 0.048 ns at 1.05 to 1.10 ns
   * - port-register skew, slow corner
     - ``cam_clk`` 0.027 ns, ``core_clk`` 0.044 ns, ``tap_tck`` 0.016 ns
   * - power, BIST workload in the ``bist`` mode, typical corner
     - 65.18 mW (macros 25.2 mW, clock 10.8 mW)
   * - static IR drop at that power
     - VDD 0.312% (3.75 mV), VSS 0.331% (3.97 mV), limit 1.6%
   * - standard cells, routed
     - 44,059 cells, 933,434 um2 (fill cells aside)
   * - utilization, placed / routed
     - 53.5% / 54.8%
   * - trace cycles, dropped frames, BIST cycles
     - 5,491, 0, 36,932
   * - mutants
     - 28 of 30 and 17 of 20 killed (bars 85% and 70%)
   * - bench run time in the whole run
     - 52 s, with other jobs on the machine (target 40 s)

The logic cells (0.893 mm2 after placement repair) had grown since the trial floorplan was sized, so
the core was 53.5% full. The outline was recomputed for 52% at RTL freeze (263 rows).

Sign-off at the freeze outline, with density fill
=================================================

The second whole run used the 263-row core of RTL freeze and the project's density fill, which
adds Activ and GatPoly fill outside every cell outline and Metal1 to Metal4 fill at the kit's
spacings, in tiles (commit 6d92a42; the fill takes about a minute on four processes).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4156 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: not counted: 886 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  lvs          26 of 26 items passed, 2646 s
   FAIL  routing      5 of 6 items passed, 881 s
           fail top_layer: 52 nets above Metal5: cam_clk on TopMetal2 at 360.000 105.000 um, ...
   SIGNOFF FAIL kirkconnel (not signed off): 29 passed; failed: routing

``routing:top_layer`` is the only miss, and it stands in the pending list.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - 255 rows, flow fill only
     - 263 rows, density fill
   * - DRC rules failing
     - 7 (46 markers)
     - 0
   * - utilization, placed / routed
     - 53.5% / 54.8%
     - 52.0% / 53.0%
   * - setup slack, slow corner (``tap_tdo``)
     - +0.201 ns
     - +0.213 ns
   * - setup slack register to register, slow corner
     - +1.263 ns
     - +1.104 ns
   * - hold slack, fast corner
     - +0.080 ns
     - +0.108 ns
   * - hold buffers (clock-tree stage + global route)
     - 279 + 20
     - 280 + 130
   * - memory clock lead, slow corner (clock report)
     - 1.20 to 1.27 ns
     - 1.21 to 1.30 ns
   * - ``core_clk`` register skew and insertion, slow corner
     - 0.158 ns, 2.39 to 2.55 ns
     - 0.194 ns, 2.44 to 2.64 ns
   * - standard cells routed (fill cells aside)
     - 44,059, 933,434 um2
     - 44,144, 929,016 um2
   * - wire length
     - 3.57 m
     - 3.61 m
   * - power, BIST workload, ``bist`` mode, typical corner
     - 65.18 mW
     - 65.62 mW
   * - static IR drop at the BIST power, VDD / VSS
     - 0.312% / 0.331%
     - 0.333% / 0.322%
   * - power, dense-frame workload, ``func`` mode
     - not run
     - 41.02 mW (macros 3.0 mW, clock 11.3 mW)
   * - static IR drop at the dense-frame power, VDD / VSS
     - not run
     - 0.244% / 0.226%
   * - bench run time in the whole run
     - 52 s
     - 65 s

The BIST workload draws 1.6 times the dense-frame power, so it sets the grid's load, as planned.
Both drops are far under the 1.6% limit; the grid is fed from the six VDD and six VSS pad pins.

The project's own checks passed on the routed chip: the shift simulation through all eight chains
of the final netlist (1,182 to 1,183 flops each), the four-state reset simulation of the final
netlist, the routing-layer check (every signal segment on Metal1 to Metal5) and the floorplan
check (52.0%, chains balanced within 0.08%).

The density fill is added to the GDS alone, after extraction, so the sign-off's timing does not
see its coupling; Metal2 and Metal3 fill stands at the kit's minimum spacing to signal wires. The
kit's fill rules of the main deck give no marker on the filled GDS, and the project's own check of
the fill rules that only the extra deck holds gives none either.

Not run: the kit's extra DRC rules (left out as at a release). The bench took 52 to 65 s in these
runs beside other jobs, and 71 s of simulation in a run of the bench alone (``rtl_simulation_s``),
over its 40 s target.

Surviving mutants
=================

The mutation check passes its bars with five survivors, the same in a second run. Each was read
in the mutated netlist and run by hand against scratch cases outside the bench:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Finding
   * - 3, ``event_queue`` ``holdoff != 0`` stuck at 1
     - Not caught, and a real change: the counter wraps and an open is granted up to 3 cycles later.
       On the workload ``trace_cycles`` went from 5,491 to 5,493. No specified figure bounds this
       latency below the 21,808-cycle frame budget, so the bench had no check that sees it. Caught
       since: the specification now bounds the grant (section Linker and records), and the
       ``specks_long`` run sends one mask four times, one core cycle apart, and requires the same
       ``FRAME_CYCLES`` from all four (the mutant gives 1,199, 1,199, 1,198 and 1,200; the design
       1,198 every time).
   * - 13, ``u_event`` ``pin_address[1]`` inverted
     - Equivalent: it permutes the word addresses of the functional port only, and the queue reads
       only words written through that port since reset. The BIST's March uses the BIST address
       pins, and its functional-port pass writes and reads through the same permuted port.
   * - 94, ``hull`` ``take`` stuck at 1 for ``open_length``
     - Equivalent: ``open_length`` is reloaded while no open is pending, and at the take both load
       the same value; it is read only while the open is valid.
   * - 101, ``hull_melkman`` ``in_loop`` inverted in seed step 3
     - Equivalent: after a three-vertex seed no Melkman decision follows, and the doubled area is
       taken as an absolute value, so the triangle's figures are unchanged.
   * - 104, ``hull_melkman`` ``clockwise`` written in every state
     - Equivalent: the extra writes store the same bit while the seed's cross product is
       unchanged, and are overwritten before any later read.

A scratch 24-frame case of blobs, triangles, lines and single pixels gave identical records and
cycle counts with 94, 101 and 104 in, which supports the arguments but does not prove them.
