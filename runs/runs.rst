====
Runs
====

One row per run that decided something, newest last. Slacks are at ``slow_1p08V_125C`` in the
``func`` mode with 5% derates and 250 ps setup uncertainty; before the clock tree they use ideal
clocks. Cell area counts standard cells only (no pads, no macros). Each record has its own page.
``signoff.csv`` holds the main figures of the last whole sign-off run, written by the sign-off
command's ``--record`` option; later runs are compared with it.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 10 8 9 8 12 7

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Commit
   * - `sizing <sizing.rst>`_
     - synthesis
     - +0.04 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 665,000
     - 196506f
   * - `trial placement <trial_placement.rst>`_, first floorplan
     - global placement
     - -3.18
     - not kept
     - not run
     - not run
     - not run
     - 833,231
     - c1b0f1c (before)
   * - `trial placement <trial_placement.rst>`_, host corner
     - global placement
     - +0.368
     - 0
     - not run
     - not run
     - not run
     - 833,231
     - c1b0f1c
   * - `scan stitching <scan.rst>`_
     - global placement
     - +0.438
     - 0
     - not run
     - not run
     - not run
     - about 840,000
     - b1dd6e2
   * - `trial placement <trial_placement.rst>`_, ``MAX_OBJECTS`` = 11
     - global placement
     - +0.680
     - 0
     - not run
     - not run
     - not run
     - see record
     - aafa3e6
   * - `first pass <first_pass.rst>`_, 255-row core
     - GDS, whole sign-off
     - +0.201
     - 0
     - +0.080
     - 0
     - 0 (router); 46 density markers
     - 933,434
     - 552e9dd
   * - `first pass <first_pass.rst>`_, 263-row core, density fill
     - GDS, whole sign-off
     - +0.213
     - 0
     - +0.108
     - 0
     - 0
     - 929,016
     - 6d92a42
   * - `bench run time <bench_time.rst>`_, shorter bench, power over the BIST, fill timing
     - GDS, whole sign-off
     - +0.213 (+0.208 with fill)
     - 0
     - +0.108
     - 0
     - 0
     - 929,016
     - 26dd790
   * - `closure <closure.rst>`_, revised limits, worst frame, own checks' faults; clean checkout
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.213 (+0.208 with fill)
     - 0
     - +0.108
     - 0
     - 0
     - 929,016
     - 77fc594
   * - `release 1.0 <release_1_0.rst>`_, release run and hand-off views, same clean checkout
     - whole sign-off with ``--release``: SIGNOFF PASS
     - +0.213
     - 0
     - +0.108
     - 0
     - 0
     - 929,016
     - 77fc594
   * - `ECO 1 <eco1.rst>`_, revision 1.1 on the routed 1.0 database; clean checkout
     - GDS, whole sign-off of ``kirkconnel_eco1``: SIGNOFF PASS
     - +0.213
     - 0
     - +0.108
     - 0
     - 0
     - 929,377
     - dcf0017
   * - `release 1.1 <release_1_1.rst>`_, release run and hand-off views of both revisions, same
       clean checkout
     - whole sign-off of ``kirkconnel_eco1`` with ``--release``
     - +0.213
     - 0
     - +0.108
     - 0
     - 0
     - 929,377
     - dcf0017
   * - `revision 2.0 <revision_2_0.rst>`_, spare islands and decaps; layout of 6afb9e8
     - GDS, whole sign-off: every check but ``rebuilt`` and ``faults`` (no committed digest yet)
     - +0.213
     - 0
     - +0.085
     - 0
     - 0
     - 938,925
     - 6afb9e8
   * - `release 2.0 <release_2_0.rst>`_, clean checkout
     - GDS, whole sign-off: SIGNOFF PASS; release run, extra-rules run, hand-off views
     - +0.213
     - 0
     - +0.085
     - 0
     - 0
     - 938,925
     - 9d907df
   * - `release 2.0 <release_2_0.rst>`_, repeat on a replaced machine, empty build folder
     - GDS, whole sign-off: SIGNOFF PASS; views and the views check's open-output fault
     - +0.213
     - 0
     - +0.085
     - 0
     - 0
     - 938,925
     - 401db2b, 1fab7b4
   * - `mutants in review draws <mutant_draws.rst>`_, bench checks for the survivors
     - sign-off ``mutants`` with ``--seed``; bench, coverage and ``gatesim`` of the new bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 401db2b to f5bff5f
   * - `ECO 2 <eco2.rst>`_, trial sign-off of the 2.1 layout in the working folder
     - ECO on the routed 2.0 GDS; whole sign-off: 32 passed, ``record`` not yet written
     - +0.213
     - 0
     - +0.085
     - 0
     - 0
     - 938,925
     - e8ddb2f
   * - `mutants in review draws <mutant_draws.rst>`_ and `bench run time <bench_time.rst>`_, the open survivors and the second cut
     - sign-off ``mutants`` with ``--seed`` 1 to 8 and the default draw; bench and coverage of the new bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - d094d7c to 6347400
   * - `revision 2.1 <revision_2_1.rst>`_, trial sign-off of the folded 2.1 RTL before the mends
     - GDS, whole sign-off at four threads: all passed but ``rebuilt`` (2.0 digest), its fault and ``record``
     - +0.214
     - 0
     - +0.096
     - 0
     - 0
     - 937,148
     - 32de2ec
   * - `revision 2.1 <revision_2_1.rst>`_, new layout with the four mends, working folder
     - GDS, whole sign-off with ``--record``: SIGNOFF PASS, 31 passed; own checks pass
     - +0.213
     - 0
     - +0.085
     - 0
     - 0
     - 948,871
     - cb39b74
   * - `revision 2.1 <revision_2_1.rst>`_ and `bench run time <bench_time.rst>`_, shorter bench, clean checkout
     - ``make signoff`` with ``--record``: SIGNOFF PASS, 30 passed (``lock`` not applicable there); own checks pass
     - +0.213
     - 0
     - +0.085
     - 0
     - 0
     - 948,871
     - 008de4d
   * - `revision 2.1 <revision_2_1.rst>`_, release configuration run on the same clone and layout
     - GDS, ``--release``: SIGNOFF PASS, 31 passed, ``record`` 23 of 23
     - +0.213
     - 0
     - +0.085
     - 0
     - 0
     - 948,871
     - 008de4d
   * - `revision 2.1 <revision_2_1.rst>`_, DRC with the kit's extra rules on the same GDS
     - ``drc`` alone with ``extra_rules``: 863 rules and density, no marker outside the kit's black boxes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 008de4d
   * - `mutants in review draws <mutant_draws.rst>`_, draws 1 to 8 on the 2.1 bench
     - ``mutants`` alone: draws 2, 6 and 7 at 25 of 30, the others pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 008de4d
   * - `revision 2.1 <revision_2_1.rst>`_, the stall case with the held frame cut short, on the RTL before the host-stall mend
     - ``bench`` alone: FAIL, ``test=host_stall`` misses 6 records of the held frame
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4cca29a with the bench of e456e90
   * - `revision 2.1 <revision_2_1.rst>`_, host-stall mend, new layout from a clean checkout
     - ``make signoff`` with ``--record``: SIGNOFF PASS, 30 passed (``lock`` not applicable there); own checks pass
     - +0.200
     - 0
     - +0.095
     - 0
     - 0
     - 952,500
     - 5ff34f1
   * - `mutants in review draws <mutant_draws.rst>`_, draws 1 to 8 on the bench of e456e90
     - ``mutants`` alone: draw 2 at 24, draws 6 and 7 at 25 of 30, the others pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - e456e90
   * - `revision 2.1 <revision_2_1.rst>`_, release configuration run on the clone of the host-stall sign-off
     - GDS, ``--release``: SIGNOFF PASS, 31 passed, ``record`` 23 of 23
     - +0.200
     - 0
     - +0.095
     - 0
     - 0
     - 952,500
     - 5ff34f1
   * - `revision 2.1 <revision_2_1.rst>`_, DRC with the kit's extra rules on the same GDS
     - ``drc`` alone with ``extra_rules``: 863 rules and density, no marker outside the kit's black boxes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 5ff34f1
   * - `own checks on bad inputs <own_check_faults.rst>`_, TopMetal2 space beside wide lines
     - the own check on the GDS of 5ff34f1 (2 pairs at 3.00 um), on a planted bar (1 pair) and on the GDS of ac05b85 (pass); the kit's TopMetal2 table alone on the GDS of 5ff34f1: no marker
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ac05b85
   * - `revision 2.1 <revision_2_1.rst>`_, core ring bands 5 um apart, from a clean checkout
     - ``make signoff`` with ``--record``: SIGNOFF PASS, 30 passed (``lock`` not applicable there); own checks pass, the TopMetal2 space among them
     - +0.200
     - 0
     - +0.095
     - 0
     - 0
     - 952,500
     - ac05b85
   * - `revision 2.1 <revision_2_1.rst>`_, release configuration run on the same clone
     - GDS, ``--release``: SIGNOFF PASS, 31 passed, ``record`` 23 of 23
     - +0.200
     - 0
     - +0.095
     - 0
     - 0
     - 952,500
     - ac05b85
   * - `revision 2.1 <revision_2_1.rst>`_, DRC with the kit's extra rules on the GDS of ac05b85
     - ``drc`` alone with ``extra_rules``: no marker outside the kit's black boxes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - ac05b85
