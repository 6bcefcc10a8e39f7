===========
Release 1.1
===========

Release 1.1 is revision 1.1 of the chip, ECO 1 on the routed 1.0 database (run record: ECO 1), at
commit dcf0017. We cloned that commit into an empty folder on this machine, so ``build/`` started
empty, and ran ``make signoff`` with ``--record`` there. It rebuilt the 1.0 chip, the same layout
as release 1.0 (its DEF byte for byte), and the ECO's layout, then ran both sign-offs side by side
and every own check of each layout.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Command
     - Time
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8``
     - 6,675 s
     - ``SIGNOFF PASS kirkconnel: 29 passed; not applicable: lock, frozen, rebuilt, levels, record``
       and ``SIGNOFF PASS kirkconnel_eco1: 30 passed; not applicable: lock, rebuilt, levels,
       record``, at 8 and 6 threads; every own check passed on both layouts
   * - ``signoff run signoff/kirkconnel_eco1.toml --release -j 4``, started beside it once the ECO
       was built
     - 4,240 s
     - ``SIGNOFF FAIL``: 30 passed, ``record`` failed, since ``runs/signoff.csv`` had no row of
       ``kirkconnel_eco1`` yet
   * - the same with ``-j 10``, after ``make signoff`` had written those rows
     - 4,068 s
     - ``SIGNOFF PASS kirkconnel_eco1: 31 passed; not applicable: lock, rebuilt, levels``, record 23 of 23
   * - ``make views NUM_CORES=4``
     - 1,915 s
     - both sets built: ``manifest: 20 files, 351 MB`` (1.0) and ``20 files, 352 MB`` (1.1), commit dcf001728626; the tree differed from the commit only in ``runs/signoff.csv``, renewed by this run; dense-frame power 41.9 mW and IR drop 0.245% for both
   * - ``make views-check NUM_CORES=4``
     - 441 s, then 125 s
     - 1.0: ``views check: 16 passed, 0 failed``. 1.1: 15 passed, and the GDS item failed, because the check looked up the 1.0 GDS path in the run's report. Fixed in commit 8ed4860 (the path comes from the views rules), then ``make eco1-views-check`` on the same views: ``16 passed, 0 failed``

``runs/signoff.csv`` of the release is the one that this ``make signoff`` wrote, with 21 figures of
each configuration. The clone's lock check is not applicable, since the locked limits do not lie
beside it; ``signoff lock`` passes in the project checkout with both configurations.

Own checks
==========

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - 1.0 layout
     - 1.1 layout
   * - floorplan and scan
     - passes: 53.0%, 8 chains of 1,182 to 1,183 flops
     - passes, the same chains
   * - shift simulation, final netlist
     - passes
     - passes
   * - four-state reset simulation, final netlist
     - passes
     - passes
   * - routing layers
     - 1,637,686 segments and vias on Metal1 to Metal5
     - 1,640,262 on Metal1 to Metal5
   * - clock report, slow corner
     - memories lead by 1.209 to 1.299 ns, ``cam_clk`` insertion at most 1.085 ns
     - 1.209 to 1.297 ns, at most 1.085 ns
   * - timing with the fill as grounded metal
     - passes
     - passes
   * - equivalence of the routed netlist with the patched RTL
     - not applicable
     - mission and test jobs EQUIVALENT

Revision 1.1
============

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       6 of 6 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS kirkconnel_eco1: 31 passed; not applicable: lock, rebuilt, levels

The BIST read back through the TAP passes on every macro in the simulation of the ECO's final
netlist: the sign-off's ``gatesim`` ran the bench's ``test=bist`` run on it from three random start
states and from all ones (``final/test=bist,case=small_frames passes from seed1, seed2, seed3,
ones``), with ``BIST_STATUS`` 0xFFD after 36,925 cycles and IDCODE 0x24B43001. The fault with the
``DROP_COUNT`` clear undone was caught by the bench's resets run.

Not run
=======

The kit's extra DRC rules were left out of both sign-offs, as at release 1.0. Bench run time was
30.7 s for 1.1 and 28.8 s for 1.0 in this run, with three sign-offs sharing the machine.
