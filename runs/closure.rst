=======
Closure
=======

The whole sign-off of commit 26dd790 read SIGNOFF OPEN: 29 checks passed, and ``routing:top_layer``
failed on the 52 signal pads' bond-pad ports on TopMetal2. The pending list also held one item of our
own, a surviving mutant in the event queue. This record covers how both were closed, the worst frame
that the specification allows, the own checks' bad inputs, the margins, and the clean run from an
empty ``build/`` that decided the verdict.

Failing items before
====================

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``routing:top_layer``
     - 52 ports on TopMetal2
     - the limit counted ports, and every signal pad's port is the kit's bond pad on TopMetal2
   * - event-queue mutant (own row)
     - open granted up to 3 cycles later
     - no bench check saw the grant's latency
   * - worst frame of the workload (no failure)
     - 5,491 cycles
     - the workload's cells were small, so the figure did not show that the 21,808-cycle budget holds

Fixes
=====

Top layer
---------

The revised limits leave the signal layers to our own routing-layer check, which ``make signoff``
runs after the sign-off command. It passes on the routed chip (1,637,686 signal segments and vias, all
on Metal1 to Metal5) and fails on a copy of the DEF with one signal wire moved to TopMetal1, which is
now a fault of every whole sign-off. The revised limits also set the size bar to 66,000 synthesized
cells (the chip has 32,964 logic cells) and hold the outline of RTL freeze as a goal (7,773,948 of
7,774,000 um2).

Open grant
----------

The specification now states when the event queue grants an open: once the whole record fits, no
other record is open, the linker holds no token and three cycles have passed since the last linked
token, and for no other reason. A frame's ``FRAME_CYCLES`` therefore depends on its mask and settings
alone. The ``specks_long`` run sends one mask four times, each one core cycle later against the frame
before, and requires the same ``FRAME_CYCLES`` from all four. The design gives 1,198 every time, in
RTL and in all eight gate-level runs. Mutant 3 gives 1,199, 1,199, 1,198 and 1,200 and fails that run,
so the mutants check now catches 29 of 30. The other four survivors (13, 94, 101 and 104) keep the
first pass record's argument; none was seen to change a port with the new cases.

Worst frame
-----------

The workload now ends with two frames at the worst case that the specification allows: 11 combs
whose walks are exactly 512 moves (the contour buffer full, 62 polygon points each), and the same
combs below 60 specks of 10 x 10 pixels that ``MIN_AREA`` = 120 discards. ``FIGURE trace_cycles``
reports the second, 17,808 cycles against the 21,808-cycle budget. The frame-budget table of the
specification had 12 objects at about 12,000 cycles and specks at about 50 cycles each. It now gives
the measured frames: 11,848 cycles for the combs alone, and 5,960 more for the specks (about 100
each, since a speck costs its walk, moments and clearing). The hull pass takes about 8 cycles a
polygon point, not 6.

Own checks
----------

Each own check of ``make signoff`` was seen to fail once on a bad input (run record: own checks on
bad inputs). Four are faults in every whole sign-off: a scan chain cut short (floorplan check), a
signal wire on TopMetal1 (routing layers), the memories moved onto the register tree (clock report,
which now has a bar from the specification), and the GDS without its density fill (fill timing). The
shift and reset simulations of the final netlist failed once, by hand, on a netlist with two scan
inputs swapped and on one with the TDO register's reset tied off.

TDO margin
==========

The tightest setup path in every mode is ``tap_tdo`` at +0.213 ns (slow corner). Its budget is the
interface specification's 5 ns from the falling ``tap_tck`` edge at the pins, less 0.25 ns of
uncertainty. The path as the sign-off reports it:

.. code-block:: text

       0.2463   25.2463 v tap_tck (in)
       0.8357   26.0820 v u_pad_tap_tck/p2c (sg13g2_IOPadIn)
       0.0657   26.1477 ^ u_core.u_tap.u_tck_inverter.u_cell/Y (sg13g2_inv_4)
       0.3129   26.4609 ^ u_core.u_tap.tdo$_DFF_PN0_/Q (sg13g2_dfrbpq_2)
       0.0583   26.5191 v rebuffer12247/Y (sg13g2_inv_4)
       0.0562   26.5753 ^ rebuffer12248/Y (sg13g2_inv_8)
       2.9613   29.5366 ^ u_pad_tap_tdo/pad (sg13g2_IOPadOut16mA)
                29.7500   data required time
                 0.2134   slack (MET)

The two pads and the board's driver take 4.04 ns of the 4.54 ns. The inverter, the register and the
two inverters that drive the pad's 37 fF input take 0.49 ns, and their wires 0.3 ps. The register
and its inverter already sit at the corner of the two pads.

- The register's place leaves about 15 ps. The only long wire is on the ``tap_tck`` pad's output
  (33.9 fF), which runs 40 um down to the inverter and 45 um up to the root of the TAP's clock tree.
  The pad's Liberty gives about 1.8 ps per fF there, and the shortest placement would save about
  8 fF. That is not worth a new layout.
- The pad's drive leaves nothing. At the slow corner the kit's 30 mA output pad is slower into 2 pF
  than the 16 mA one (3.07 against 2.80 ns from their tables with a sharp input, before the 5%
  derate), because its table starts at a larger load. Driving the pad straight from the register
  would save the two inverters' 0.11 ns and lose about as much in the register, since
  ``sg13g2_dfrbpq_2`` is the kit's strongest resettable flop and would then drive 47 fF with a
  slower edge into the pad.

No change was made. The margin is set by the pads and the 5 ns budget.

Margins
=======

The sign-off's timing reports of the clean run (``sta.tsv`` of each mode and corner), with 5% derates
and 250 ps of setup uncertainty. ``func`` and ``bist`` share their worst endpoints, as do ``shift``
and ``capture``, whose register paths have 40 ns. There, the next endpoints after ``tap_tdo`` are the
recovery checks of ``rst_n``.

.. list-table:: Five worst setup endpoints, ``slow_1p08V_125C``
   :header-rows: 1
   :widths: 14 10 40 36

   * - Mode
     - Slack (ns)
     - Endpoint
     - Startpoint
   * - ``func``, ``bist``
     - +0.213
     - ``tap_tdo`` (output)
     - ``u_core.u_tap.tdo``
   * - 
     - +1.104
     - ``u_core.g_bg[3].u_bg.pin_address[7]``
     - ``u_core.u_frontend.pair[1]``
   * - 
     - +1.245
     - ``u_core.g_bg[2].u_bg.pin_address[7]``
     - ``u_core.u_frontend.pair[1]``
   * - 
     - +1.444
     - ``u_core.u_frontend.background[4]``
     - ``u_core.u_frontend.read_macro[1]``
   * - 
     - +1.464
     - ``u_core.g_bg[0].u_bg.pin_address[7]``
     - ``u_core.u_frontend.pair[1]``
   * - ``shift``, ``capture``
     - +0.213
     - ``tap_tdo`` (output)
     - ``u_core.u_tap.tdo``
   * - 
     - +5.607
     - ``u_core.u_hull.u_rows.g_row[54].row_right[6]`` (recovery)
     - ``rst_n``
   * - 
     - +5.607
     - ``u_core.u_hull.u_rows.g_row[61].row_right[5]`` (recovery)
     - ``rst_n``
   * - 
     - +5.607
     - ``u_core.u_hull.u_rows.g_row[62].row_right[3]`` (recovery)
     - ``rst_n``
   * - 
     - +5.607
     - ``u_core.u_hull.u_rows.g_row[54].row_right[5]`` (recovery)
     - ``rst_n``

.. list-table:: Worst hold endpoint, ``fast_1p32V_m40C``
   :header-rows: 1
   :widths: 14 10 40 36

   * - Mode
     - Slack (ns)
     - Endpoint
     - Startpoint
   * - ``func``, ``bist``, ``capture``
     - +0.108
     - ``u_core.u_tracer.u_moments.g_row[54].first[4]`` (scan data input)
     - ``u_core.u_tracer.u_moments.g_row[52].last[0]``
   * - ``shift``
     - +0.108
     - the same
     - the same

The layout timed with its density fill as grounded metal reads +0.208 ns setup and +0.108 ns hold
(``make fill-timing-check`` in the clean run).

The clean run
=============

The run was made in a fresh clone of commit 77fc594 at an empty ``build/`` on this machine:
``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8``. Once the GDS was built, the release run
(``signoff run signoff/kirkconnel.toml --release -j 6 --out build/signoff/release``) started beside
it on the same files. The flow rebuilt the same layout as commit 6d92a42 (44,144 cells, 929,016 um2,
no router violation).

.. code-block:: text

   SIGNOFF PASS kirkconnel: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   0 item(s) failed                                   (floorplan and scan check)
   scan shift simulation passed: build 9 s, run 0 s
   reset X simulation passed on build/kirkconnel/final/kirkconnel.v: exit 0, 1 s
   PASS routing_layers: 1637686 signal segments and vias, all on Metal1 to Metal5
   PASS clock_report: every group found; 10 memories lead by 1.209 to 1.299 ns (bar 1.0 to 1.4), cam_clk flip-flops at most 1.085 ns (bar 1.3)
   PASS clock_report: every group found; the bar on lead and insertion delay applies at the slow corner
   SIGNOFF PARTIAL kirkconnel (not signed off): 2 passed ...   (fill timing: parasitics and slack only)
   make signoff: exit 0, 4,892 s

The release run read ``SIGNOFF PASS kirkconnel: 30 passed; not applicable: lock, frozen, rebuilt,
levels`` in 3,709 s, with its figures within 2% of ``runs/signoff.csv`` (record, 23 of 23). The
``--record`` run rewrote ``runs/signoff.csv`` with the values that were committed before it, so the
file did not change. The lock check is not applicable in a clone outside the project's home, where
the locked limits are not beside it; ``signoff lock`` passed in the project's own checkout.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Commit 26dd790
     - Clean run, commit 77fc594
   * - verdict
     - SIGNOFF OPEN, 29 passed, 1 pending
     - SIGNOFF PASS, 29 passed (release: 30)
   * - pending rows
     - 2
     - 0
   * - setup, slow corner
     - +0.213 ns
     - +0.213 ns
   * - hold, fast corner
     - +0.108 ns
     - +0.108 ns
   * - worst frame of the workload
     - 5,491 cycles (small cells)
     - 17,808 cycles (11 full contours and 60 specks)
   * - mutants caught
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - coverage, lines and branches
     - 99.24%, 99.15%
     - 99.24%, 99.15%
   * - bench run time
     - 28.5 s
     - 37.9 s beside the release run, 35.4 s in the release run; 27.9 s on a quiet machine
   * - BIST power and IR drop
     - 100.7 mW, 0.462%
     - 100.7 mW, 0.462%
   * - own checks seen to fail
     - none recorded
     - all six

What was not run
================

The bench's figure of 37.9 s came from a run that shared the machine with the release run. It stays
under the 40 s target, but with less room than the 27.9 s of a quiet run. The kit's extra DRC rules
were left out, as the configuration does for a release of this size; their last run, on the same
GDS, found no marker (run record: bench run time). The fill-timing fault damages only the project's
part of that check, and the clock report's bar applies at the slow corner only.
