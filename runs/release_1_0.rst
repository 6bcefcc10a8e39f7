===========
Release 1.0
===========

Release 1.0 is commit 77fc594. We cloned it into an empty folder on this machine, so ``build/``
started empty, and ran the three release steps there: ``make signoff`` with ``--record``, the
sign-off's release run on the same files, and ``make views``. All three passed, and the hand-off
views were then loaded in the tools that consume them.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Command
     - Time
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8``
     - 4,892 s
     - ``SIGNOFF PASS kirkconnel: 29 passed; not applicable: lock, frozen, rebuilt, levels, record``
       and every own check passed (run record: closure)
   * - ``signoff run signoff/kirkconnel.toml --release -j 6 --out build/signoff/release``, started
       once the GDS was built
     - 3,709 s
     - ``SIGNOFF PASS kirkconnel: 30 passed; not applicable: lock, frozen, rebuilt, levels``
   * - ``make views NUM_CORES=4``
     - 872 s
     - ``manifest: 20 files, 351 MB, commit 77fc5948d6c2, tree clean``
   * - ``make views-check NUM_CORES=4``
     - 157 s
     - ``views check: 16 passed, 0 failed``

Most of the time of ``make views`` is its run of the sign-off's power and IR checks over the
workload's dense frames (``SIGNOFF PARTIAL``, power and IR passed). The two sign-off runs shared the
machine for an hour, at 8 and 6 threads.

Release run
===========

The release run allows nothing open and compares its main figures with ``runs/signoff.csv``, which a
run of the bench and power with ``--record`` had renewed for the new bench before the clone.

.. code-block:: text

   PASS  bench        13 of 13 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          26 of 26 items passed
   PASS  faults       5 of 5 items passed
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS kirkconnel: 30 passed; not applicable: lock, frozen, rebuilt, levels

The BIST read back through the TAP passes on every macro in the simulation of the final netlist. The
bench's ``test=bist`` run expects ``BIST_STATUS`` 0xFFD (done and all ten pass bits) after 36,925
core cycles, and the sign-off's ``gatesim`` check ran it on the final netlist from three random
start states and from all ones (``final/test=bist,case=small_frames: passes from seed1, seed2,
seed3, ones``).

Hand-off views
==============

``make views-check`` loaded each view once in its tool:

.. code-block:: text

   PASS GDS: top cell kirkconnel_chip, 394 cells, extent 4520 x 1719.9 um against a die of 4520 x 1719.9, the file the sign-off judged
   PASS LEF: 56 pins (52 signals and four supplies) on 72 bond pads, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2, 0 s
   PASS netlist and SPEF slow_1p08V_125C: linked 44226 instances, 44658 of 44710 nets annotated, 52 without wire in the DEF (each from a signal port to its pad and bond pad) left out, 24 s
   PASS SDC func at slow_1p08V_125C: with the netlist and SPEF: setup 0.2134 ns, hold 0.3300 ns, as at sign-off
   PASS netlist with supplies: linked to the LEF views, 44226 instances and 56 ports, 4 s
   PASS model slow_1p08V_125C: 36 ports against the flat sign-off, model minus flat: camera inputs -0.0006 to +0.0002 ns, host outputs -0.2269 to -0.1596 ns, 0 s

The same lines stand for the typical and fast corners and for every mode's SDC. The 52 nets without
parasitics are the pad-to-bond-pad connections, which have no wire in the DEF. The slow model's
camera inputs agree with the flat sign-off within 0.001 ns. Its host outputs read 0.16 to 0.23 ns
worse, at setup and at hold, because a model cannot take the common-path credit that flat timing
gives the ``core_clk`` path shared by the host data and the forwarded ``host_clk``. The check allows
host outputs to read up to 0.3 ns worse and never more than 0.01 ns better. A parent design that
uses the model is therefore pessimistic on the host bus.

.. list-table:: Dense-frame workload (run of ``power`` and ``ir`` alone in ``make views``)
   :header-rows: 1

   * - Figure
     - Value
   * - window
     - 160,752 to 1,727,180 ns of ``test=workload``
   * - power, ``typ_1p20V_25C``
     - 41.9 mW
   * - worst static drop
     - 2.95 mV (0.245%) on ``VDD``, 2.73 mV (0.228%) on ``VSS``

CI
==

``.ci/run`` on a clean clone of commit 77fc594 with an empty ``HOME`` passed every step in 8 min
42 s (``ci: 8 passed, 0 failed``), beside the end of ``make views``. Every package it installs was
already present here, so its install step did nothing. A simulated ``apt-get`` install
(``apt-get -s``) of the same packages resolved them all.

What was not run
================

The lock check is not applicable in the clone, which has no locked limits beside it. ``signoff
lock`` passed in the project's own checkout, on the same limits file. The kit's extra DRC rules are
left out of a release of this size by the sign-off itself. They ran once on the same GDS with no
marker (run record: bench run time). The GDS check of the views compares the digest, top cell and
extent, not the layout's content. The SDC check compares only the worst setup and hold slack with
the sign-off's. No test patterns exist for the scan chains yet, and the integration notes list what
else was not analysed.
