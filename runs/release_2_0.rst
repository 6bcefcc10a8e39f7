===========
Release 2.0
===========

Release 2.0 is commit 9d907df. We cloned it into an empty folder on this machine, so ``build/``
started empty, and ran the release steps there: ``make signoff`` with ``--record``, the sign-off's
release run, the whole sign-off with the kit's extra DRC rules, ``make views`` and
``make views-check``. The layout it built is byte for byte the DEF and base-layer digest that a clean
clone of 6afb9e8 had built before, and the digest equals the committed ``signoff/base_layers_2_0.digest``.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Command
     - Time
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=6``
     - 7,619 s
     - ``SIGNOFF PASS kirkconnel: 30 passed; not applicable: lock, frozen, levels, record``, and every
       own check passed
   * - ``signoff run signoff/kirkconnel.toml --release -j 5 --out build/signoff/release``, started
       once ``make signoff``'s own sign-off had finished
     - 5,171 s
     - ``SIGNOFF PASS kirkconnel: 31 passed; not applicable: lock, frozen, levels``, record 23 of 23
   * - ``signoff run signoff/kirkconnel_extra_rules.toml -j 4 --out build/signoff/extra_rules``
       (``make signoff-extra-rules``), started once the GDS was built
     - 11,569 s
     - ``SIGNOFF PASS kirkconnel: 31 passed; not applicable: lock, frozen, levels``; ``drc`` 3 of 3
       with the main, density and extra rules, in 11,333 s (the extra rules' largest part ran on one
       core for 9,573 s and found 0 errors)
   * - ``make views NUM_CORES=3``
     - 1,606 s, beside the two sign-off runs
     - ``rc 0``: 20 files in ``build/handoff/``; the dense-frame power run passed (42.4 mW, 0.234%)
   * - ``make views-check NUM_CORES=3``
     - 198 s
     - ``views check: 16 passed, 0 failed``, with the checker of commit 5d3bd62 (first run: 7 passed,
       9 failed, below)

The first release run, started beside ``make signoff`` and the extra-rules run, was stopped by the
machine's out-of-memory killer after 2,523 s, with three whole sign-offs loaded at once (about 9 GB
each, with their KLayout and Magic jobs). It had passed every check it had reached. The release run
above was started again once ``make signoff``'s own sign-off had finished.

Sign-off
========

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed
   PASS  slack        78 of 78 items passed
   PASS  electrical   37 of 37 items passed
   PASS  constrained  33 of 33 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          26 of 26 items passed
   PASS  faults       8 of 8 items passed
   SIGNOFF PASS kirkconnel: 30 passed; not applicable: lock, frozen, levels, record

The eight faults include the two new ones: a spare gate's output joined to a logic net fails the
floorplan check, and a cell moved by one site fails ``rebuilt``. The own checks of the routed
chip printed:

.. code-block:: text

   PASS spare_reach: farthest logic cell clkbuf_leaf_246__01026_ is 235.1 um from island spare_17, limit 250 um
   scan shift simulation passed
   reset X simulation passed on build/kirkconnel/final/kirkconnel.v: exit 0, 1 s
   PASS routing_layers: 1664496 signal segments and vias, all on Metal1 to Metal5
   PASS clock_report: every group found; 10 memories lead by 1.206 to 1.291 ns (bar 1.0 to 1.4), cam_clk flip-flops at most 1.229 ns (bar 1.3)
   figures: period_ns=8.333 setup_slack_ns=0.20769 hold_slack_ns=0.085025   (fill as grounded metal)

The BIST read back through the TAP passes on every macro in the simulation of the final netlist:
the bench's ``test=bist`` run expects ``BIST_STATUS`` 0xFFD after 36,925 core cycles, and the
sign-off's ``gatesim`` check ran it on the final netlist from three random start states and from
all ones.

Hand-off views
==============

The first views check failed 9 of 16: every session that read the netlist with its SPEF stopped
with ``STA-2204``, because the check asked each unannotated driver for its net, and the 495 outputs
of the spare gates have none. The check now lists drivers on no net apart and fails on any that is
not a spare gate's. With that fix, on the same views:

.. code-block:: text

   PASS netlist and SPEF slow_1p08V_125C: linked 44897 instances, 44835 of 44887 nets annotated, 52 without wire in the DEF (each from a signal port to its pad and bond pad) left out, 495 spare gate outputs on no net, 27 s
   PASS SDC func at fast_1p32V_m40C: with the netlist and SPEF: setup 2.8890 ns, hold 0.0849 ns, as at sign-off
   views check: 16 passed, 0 failed

The branch that rejects an open output outside the spare islands was seen to fail later, on views
made again at commit 401db2b on a replaced machine, from an empty build folder. It rebuilt the same
layout (sign-off ``rebuilt`` passed against the committed digest), its whole sign-off read SIGNOFF
PASS (32 passed), and ``make views-check`` passed 16 of 16 on its views. ``make views-check
VIEWS_FAULT=open`` takes the output of the first inverter outside the islands off its net in a copy
of the netlist, and the check then failed as it should:

.. code-block:: text

   fault: the output of _26187_ taken off its net in a copy of build/handoff/kirkconnel.v
   FAIL netlist and SPEF slow_1p08V_125C: ... 495 spare gate outputs on no net, 23 s: ... outputs on no net outside the spare islands: _26187_/Y
   views check: 1 passed, 1 failed

CI
==

``.ci/run`` on a clean clone of 2375d8c with an empty HOME: ``ci: 8 passed, 0 failed`` in 695 s,
beside the release and extra-rules runs. The bench's runs took 39.9 s there, under the 40 s target
with no margin to speak of; in the clean ``make signoff`` they took 42.6 s beside two other whole
sign-offs.


Extra rules
===========

The whole sign-off with ``signoff/kirkconnel_extra_rules.toml`` is the chip's own sign-off with the
kit's extra DRC rules on; the release run prints that it leaves them out at this size. Every extra
rule set came back with no marker. As in every run on this kit, 886 markers where a bond pad meets
its I/O cell lie inside the black boxes and are not counted (Pad.fR on Metal2 to TopMetal2).

Repeat on a replaced machine
============================

The machine was replaced after the release, with an empty build folder. ``make signoff NUM_CORES=8
SIGNOFF_CORES=6`` at commit 401db2b rebuilt the layout from the committed files and read SIGNOFF PASS
(32 passed), with every own check passing. The rebuilt layout's digest equals the committed one, and
the figures equal the release's:

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   figures: ... setup_slack_ns=0.21298 hold_slack_ns=0.084899 ... power_mw=101.37 ... wire_length_um=3.6129e+06
   SIGNOFF PASS kirkconnel: 32 passed; not applicable: frozen, levels

After the bench commits of the review draws (run record: mutants in review draws), ``make signoff``
at commit 1fab7b4 reused that layout, since no input of the flow had changed, and read SIGNOFF PASS
again (32 passed, the same figures) with every own check passing. Its ``gatesim`` ran the new bench on
the synthesised and final netlists.
