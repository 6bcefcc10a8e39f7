===============
Bench run time
===============

The bench's ten runs took 71 s of simulation in a run of the bench alone and 55 to 65 s in other
runs, against the specification's 40 s for all runs together. This record covers how the bench was
brought under the target without dropping a check, and two sign-off figures that the same work
corrected or added: power averaged over the BIST itself, and timing with the density fill.

Where the time goes
===================

A profile of the workload run (``perf`` on the simulator's binary, as the sign-off builds it) put
about 60% of the time in the evaluation that the simulator repeats at each time step before it
updates registers, most of it the latches of the design's clock gates (the moments unit alone has
one per row) and the triggers of the gated clocks. The speed was about 25,000 core cycles a second
whatever the chip was doing, idle or tracing, and aligning the ``cam_clk`` edges with ``core_clk``
edges changed nothing. Run time therefore follows the core cycles that the bench runs. The one
cost that the bench itself added was its event watch on ``host_clk``, which toggles every cycle:
about a fifth of every run.

Changes
=======

- Cases that share their settings run as one case of parts, without a reset between them, and each
  later part leaves out its background frame: ``geometry`` (``small_region``, ``edges``,
  ``hull_cases``, ``overlap``), ``specks_long``, ``linking_ragged`` and ``blobs_pixels``. Objects of
  different parts that lie clear of each other share a frame. ``small_region`` runs at
  ``MIN_AREA`` 1 and ``long_contour`` at 120, with the same records as before.
- ``long_contour`` has one frame fewer (its L = 513 object is a thin rectangle beside the two combs),
  ``specks`` lost its frame of too many cells (``small_region`` fills the object table in two frames),
  ``linking`` runs in a region of 256 x 32 with the same link decisions, and ``small_region`` has one
  200 x 48 frame fewer.
- The workload has four frames of ``MAX_OBJECTS`` cells at 4,000 frames per second (was six); the
  first follows the background frame at once.
- Shape runs send full frames back to back (``frame_period`` 16384) with less line blanking; small
  frames wait 256 core cycles between frames (was 768); waits for quiet after the last record went
  from 3,000 to 1,000 cycles.
- ``test=bist`` starts the BIST in the middle of a frame with records still queued for a stalled
  host, and then checks a second start and ``tap_trst_n`` during the BIST, which were the checks of
  ``test=bist_midframe``; the bench runs one BIST instead of two.
- ``host_valid`` and ``host_data`` are still watched for every change; ``host_clk`` is sampled at both
  ``core_clk`` edges instead (see below).

.. list-table:: Core cycles of each run (the run's last INFO line)
   :header-rows: 1

   * - Run before
     - Cycles
     - Run after
     - Cycles
   * - ``test=workload``
     - 210,131
     - ``test=workload``
     - 135,651
   * - ``test=bist,case=overlap``
     - 90,240
     - ``test=bist,case=small_frames``
     - 73,483
   * - ``test=bist_midframe``
     - 64,441
     - (in ``test=bist``)
     - 0
   * - ``test=resets``
     - 78,664
     - ``test=resets``
     - 63,079
   * - ``test=settings``
     - 59,626
     - ``test=settings``
     - 51,304
   * - ``test=host_stall``
     - 133,126
     - ``test=host_stall``
     - 123,908
   * - four ``test=shapes`` runs
     - 780,012
     - three ``test=shapes`` runs
     - 441,750
   * - all
     - 1,416,240
     - all
     - 889,175

What was run on the new bench
=============================

- The whole sign-off on commit 26dd790 (layout of commit 6d92a42, unchanged): SIGNOFF OPEN, 29
  checks pass and ``routing:top_layer`` is open as before. The bench runs took 28.5 s in all
  (``rtl_simulation_s``); coverage 99.24% of lines and 99.15% of branches, with the same 18 lines and
  9 branches uncovered as before; mutants 28 of 30 and 17 of 20, with the same five survivors as
  before (3, 13, 94, 101, 104: see the first pass); the planted fault on ``bg0`` fails
  ``test=bist,case=small_frames``; ``gatesim`` passes every run on the synthesized and the final
  netlist; BIST 36,925 cycles, worst frame 5,491 cycles, no dropped frame.
- Sign-off ``lock,design,bench,coverage,mutants,faults`` on the same cases with the host check before
  its last change (all of ``host_clk``, ``host_valid`` and ``host_data`` sampled): the runs took
  30.2 s, with the same coverage and survivors. A CI run of the bench beside three DRC jobs took 41 s:
  the figure follows the machine's load.
- The host-pin checks were seen to fail on RTL copies made for the purpose: with ``host_valid``
  toggled at ``cam_clk`` edges, the event watch failed ("host_valid or host_data changed away from a
  core_clk rising edge"); with ``host_clk`` toggled at ``cam_clk`` edges, the sampled check failed
  ("host pins changed between a falling and the next rising core_clk edge").

A weakness of the new host check: ``host_clk`` is seen only at ``core_clk`` edges, so a pulse on it
that begins and ends between two edges would pass. Watching it for every change costs a fifth of
every run (measured at 10 to 25% with a watch on its falling edge alone).

Second cut, after the review draws
==================================

The checks added for the review draws brought the bench to 1,008,706 core cycles at commit 64bb17a,
and its runs took 40.0 s in CI on a clean clone of f5bff5f beside a whole sign-off, at the target. The
checks for the last open survivors (commits d094d7c to a7a0806) added about 33,000 more, most of it
the five frames at the end of the linking part. Commits f166330, 2353360 and 6347400 then cut the runs
to 903,742 core cycles, 10.4% fewer than at 64bb17a, without dropping a check:

- Checks that need no frames run inside waits that the runs already have. Register access (unused
  addresses, write and read back, cut transfers, transfers over 24 bits) runs while the BIST holds the
  data path in ``test=bist``. Reset values and read-only registers are read while the workload's
  background frame comes in, and the TAP's instruction and state checks, with the ``BIST_START``
  update of 0, run while the workload waits between frames. The checks of the ``DROP_COUNT`` clear by
  a write run while ``host_stall`` waits with a full queue. Every case's settings are read back while
  its background frame comes in.
- Waits after tiny frames and after the last record went from 1,000 to 400 core cycles, pauses in
  bursts of tiny frames from 1,000 to 300, and the host stalls before a reset and before a BIST from
  2,000 to 800 and 1,200.
- Small frames of the shape runs and of ``stall`` follow each other after 256 core cycles instead of
  1,024 (512 in ``pixel_rule``), and small_region's smaller frames no longer wait for the frame period.
  A part's first frame waits 4,096 cycles only when it is smaller than the frame before it.
- Regions shrink to the lines and pixel pairs that their objects use, where the check does not need
  the full region: small_region's overflow frames (238 x 62), the second hull frame (256 x 48), the
  specks frame (256 x 56), the debris frame (its 60 specks in three bands, 256 x 32), the long_contour
  frames (244 x 62 and 254 x 62), the squares (224 x 24), ``small_frames`` (96 x 23) and ``stall``
  (256 x 22).
- ragged and linking run at ``MIN_AREA`` 1, so that blobs and pixel_rule follow them in one case,
  ``ragged_blobs``, without a reset and a background frame. The ragged frames now report their
  fragments below 16 pixels as well.
- The shape runs blank the camera for one or two cycles after each line instead of one to four, and
  hold ``cam_dval`` low before about 1% of the pairs instead of 2%.

The workload's frames keep their timing of 4,000 frames per second. Its dense window holds the same
frames as before (145,800 to 1,707,234 ns, 5,000 ns shorter), and the BIST window is as long as before
(76,916 to 384,545 ns). Both windows now also hold the register and TAP checks, which toggle a few
dozen flip-flops at the SPI and TAP clocks. The power of neither window was measured again.

.. list-table:: Core cycles of each run (the run's last INFO line), commits 64bb17a and 6347400
   :header-rows: 1

   * - Run
     - 64bb17a
     - 6347400
   * - ``test=workload``
     - 208,145
     - 205,751
   * - ``test=bist,case=small_frames``
     - 74,075
     - 65,922
   * - ``test=resets,case=small_frames``
     - 65,545
     - 57,970
   * - ``test=settings,case=small_frames``
     - 75,887
     - 40,300
   * - ``test=host_stall,case=stall``
     - 122,785
     - 116,153
   * - ``test=shapes,cases=geometry``
     - 175,989
     - 152,859
   * - ``test=shapes,cases=specks_long``
     - 117,140
     - 98,120
   * - ``test=shapes,cases=linking_ragged,blobs_pixels``, then ``cases=ragged_blobs``
     - 169,140
     - 166,667
   * - all
     - 1,008,706
     - 903,742

The run time follows the machine's load more than the cycles, as the sign-off's ``bench`` check shows
(``rtl_simulation_s``, the sum of the runs' wall times, with the load average on 15 cores at the start
and end of the check):

.. list-table::
   :header-rows: 1

   * - Bench
     - Core cycles
     - Runs
     - Load average
   * - 64bb17a
     - 1,008,706
     - 26.9 s
     - 0.1 to 3.4
   * - 2353360
     - 910,231
     - 32.9 s
     - 10.5 to 9.3
   * - 6347400
     - 903,742
     - 34.1 s
     - 5.4 to 9.3

Run one at a time on one core, alternately, while the mutant draws used four others (load average 10.5
to 13.5), all runs of 64bb17a took 28.0 and 30.3 s of wall time and those of 6347400 took 25.3 and
25.2 s, 13% less. CI was not run. Scaled by the cycles, the 40.0 s of CI on f5bff5f become 35.8 s, and
scaled by these timings 34.6 s. Both are estimates, under the 36 s that leaves room below the target
on a busy machine, and the first has little room of its own.
With no mutant on, the function checks of 6347400 passed (``signoff run signoff/kirkconnel.toml --only
lock,design,bench,coverage -j 4``, 3 passed, lock not applicable), with coverage at 99.24% of lines and
99.15% of branches as before, ``FIGURE trace_cycles`` 17,808, no dropped frame and a BIST of 36,918
cycles. ``gatesim`` was not run on the new bench.

Power over the BIST and over the dense frames
=============================================

Until now the sign-off's power figure averaged the whole BIST run, of which the BIST was under half:
65.6 mW. The bench now prints the BIST's start and end (``FIGURE bist_start_ns``, ``bist_end_ns``)
and the workload's dense window (``dense_start_ns``, ``dense_end_ns``), and the sign-off configuration
averages power over them. On the final netlist (BIST: the whole sign-off on commit 26dd790; dense
frames: sign-off ``power`` and ``ir`` alone with ``-D power_run=test=workload -D power_mode=func
-D power_from=dense_start_ns -D power_to=dense_end_ns``, on the same cases with the host check before
its last change, which drives the chip the same):

.. list-table::
   :header-rows: 1

   * - Workload
     - Window
     - Power
     - Static IR drop (limit 1.6%)
   * - BIST, ``bist`` mode
     - 121,369 to 429,060 ns
     - 100.7 mW (macros 56.0, registers 28.5, clock 11.3)
     - 0.462% (5.5 mV)
   * - dense frames, ``func`` mode
     - 160,752 to 1,123,020 ns
     - 41.4 mW
     - 0.245% (2.9 mV)

Timing with the density fill
============================

The density fill goes into the GDS after the layout database is written, so the sign-off's
extraction does not see it. ``make fill-timing-check`` writes a copy of the routed DEF whose VSS
net also holds every Metal1 to Metal4 fill shape of the GDS (616,259 rectangles), and times it with
the sign-off's own ``parasitics`` and ``slack`` checks. Grounded fill bounds the coupling of the real
floating fill from above. Total net capacitance rose 2.7% at the slow corner (538.4 to 552.7 in the
extraction's units), setup slack went from +0.213 to +0.208 ns and hold slack from +0.108 to
+0.108 ns (0.1077): all 78 slack items pass. The script fails on a GDS without fill (seen on the
flow's GDS before the fill step).

DRC with the kit's extra rules
==============================

The sign-off configuration leaves the kit's extra DRC rules out, as a release of over 10,000 cells
does. They were run once on the GDS of this layout with the sign-off's own ``drc`` check, from a copy
of the configuration with ``[decks] extra_rules = true`` and ``--only drc -j 4``, in 11,007 s (3.1
hours):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11007 s
           deck: ran 863 KLayout rules, density
           note: not counted: 886 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The front-end, well, density and six extra rule sets gave no marker; the back-end set gave only the
886 Pad.fR markers inside the kit's black boxes, as in every run.

Third cut, for the debris frames
================================

Revision 2.1's trace-time bound brought sixteen debris frames into the workload run, in two cases
from reset, all at 4,000 frames per second, and ``test=bist`` ran a second BIST for its check of
``STATUS[0]``. The runs then took 43 s in the 2.1 sign-off and 44 s in CI. Commit 008de4d cut them
without dropping a check:

- ``debris`` and ``debris_grid`` are one case of 12 frames. Its first five frames are the defect's
  input as it was: the background frame, ``MIN_AREA`` 2, 1,024 specks and three frames of four
  squares, 250 us apart. The speck frame follows the background frame's trailer and the ``MIN_AREA``
  write after 4,096 cycles instead of a whole frame slot.
- From the 4,096-speck frame on, each frame ends 21,808 cycles (one frame budget) after the one
  before, so the tracer still takes it only after the trailer before it. The squares after the
  4,096 specks and after the worst frame are gone, and the cut frames that now follow check the same
  records.
- The 2 x 2 grid at ``MIN_AREA`` 16 and its squares close the same case. A case now gives one
  ``MIN_AREA`` per frame, which the model applies and the debris run writes after the trailer before
  a change. Every other run fails a case that changes it, and both checks were seen to fail on a
  corrupted ``settings.hex``.
- ``test=bist`` sends its overflow frame just before the frame in which the first BIST starts, and
  that BIST's exact ``STATUS`` reads judge it. On the RTL without the overflow-toggle mend
  (8d97488 reverted) the run fails: ``STATUS`` reads 0x0031 while the BIST runs and 0x0037 after it.
  With 126 to 128 pairs instead of 129 it passed there, so the pair count is chosen, as the idle
  check's 128 is, to drop an odd number of words on this front end.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles before
     - Core cycles after
   * - ``test=workload``
     - 665,379
     - 489,804
   * - ``test=bist``
     - 133,509
     - 95,067
   * - all nine runs
     - 1,505,605
     - 1,291,588

Every debris frame reads the same ``FRAME_CYCLES`` as before (worst 19,354) and no frame is dropped.
The BIST reads 36,935 cycles, six more than before, because the TAP is polled at other times.

The time that the sign-off reports is the sum of the runs' wall times at eight runs in parallel, and
it is noisy on this machine: one shape run of the same binary took 4.4 to 6.9 s, alone. The nine runs
took 38 s one after another, and 41 and 44 s in two parallel runs of the sign-off's bench. In the
sign-off from a clean checkout of 008de4d (run record: revision 2.1) they took 39.6 s, with no note,
the slowest being the workload run (15.5 s) and ``ragged_blobs`` (6.1 s), and in CI on a clean clone
of 008de4d after that sign-off they took 35.8 s. The target is met in both by a margin that this noise
can take away.

After the host-stall mend
=========================

The mend of the trace-time bound for a stalled host (commit e456e90) gave the stall case a third frame
of lines, so that its held frame meets the full queue with six objects still to trace, and made the
frame after the first drain wait for the held frame's walks. ``test=host_stall`` grew from 118,674 to
133,208 core cycles and ``test=bist``, whose fill before the BIST uses the same case, from 95,067 to
98,774; the other runs are unchanged. The nine runs now take 1,309,835 core cycles, 1.4% more. In the
sign-off from a clean checkout of 5ff34f1 they took 39.3 s, under the target by as little as before,
and 45 s in the release run on the same clone and 41.3 s in CI on a clean clone of 23d41f6, both of
which ran beside the DRC with the kit's extra rules at four threads and printed a note that the runs
were over 40 s. The target is met only on a machine that runs the bench alone with the sign-off.
