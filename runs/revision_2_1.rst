============
Revision 2.1
============

Revision 2.1 was first built as ECO 2, a metal-only change on the routed 2.0 chip (run record: ECO
2). Four defects of its RTL and constraints then needed logic that the spare cells could not give:
the frame budget under dense debris, the pixel FIFO overflowing on lines of two pixels, ``STATUS[0]``
set by a BIST, and ``scan_en`` left untimed. We mended all four on the 2.1 RTL, folded ECO 2's patch
into ``rtl/`` and ``tb/``, and laid the chip out anew with the 2.0 flow, floorplan and islands. ECO 2
was never released; its scripts and patch stay in the tree and run at commit 024e7cb. A fifth defect,
found after the sign-off from a clean checkout, made the trace-time bound cut frames while the host
stalled; its mend needed another layout (sections Host stalls and the trace-time bound, and Sign-off
after the host-stall mend).

Dense debris
============

Every object that the tracer finds costs a walk, moments, a division and clearing, about 45 cycles
for a one-pixel speck, and nothing bounded their number. A frame of 1,024 one-pixel specks below
``MIN_AREA`` read 48,342 cycles, one of 4,096 saturated ``FRAME_CYCLES`` at 65,535, and at 4,000
frames per second the next frame was dropped. No per-object cost fits every legal frame: a region
full of specks is 4,096 objects, about 5 cycles each, and one-pixel lines below ``MIN_AREA`` cost
about 1.5 cycles per region pixel in the walk and moments alone.

The tracer now stops work on a frame 17,000 cycles after it claims the mask buffer (``TRACE_BOUND``)
and ends the frame as one with more than ``MAX_OBJECTS`` objects: the trailer's overflow flag is set,
and the objects accepted before the bound are reported. The worst frame is then the bound plus at most
two 512-move contours of hull work, 20,676 cycles by the derivation in the design specification,
section Frame budget. The workload run now sends the debris frames, the worst frame of that
derivation and frames cut in a walk, a hull wait and a window fill.

Lines of two pixels
===================

A line that ended inside a group of eight pixels sent the front end to ``CLOSE``, where the next
line's first word waited until the group was computed and one more cycle. A line of one pair took 6
core cycles against the camera's 4, so the 16-word FIFO filled after about 30 lines, words were lost
and the frame count slipped. The front end now closes the partial group in ``RUN`` and takes the held
word in the cycle that computes it, so a line of ``P`` pairs costs 4 x ceil(``P``/4) core cycles
against the camera's 2(``P`` + 1) at least. The bench's ``test=lines`` sends regions of 2 to 34
pixels with one blank cycle per line, with and without ``cam_dval`` gaps, and a frame of 4-pixel lines
at a 100 MHz camera clock.

STATUS[0] after a BIST
======================

The BIST hold resets the pixel domain, which clears the FIFO's overflow toggle, while the toggle's
synchronizer and last value in the SPI registers stayed on the core reset. A toggle that stood at 1
then read as a new overflow after the BIST. The receiving registers now take the FIFO's read-side
reset, which every pixel-domain reset asserts together with the toggle's own. The bench's
``test=bist`` makes an overflow with the camera at three times its rated clock, clears the bit,
runs a BIST and reads 0x0026.

scan_en
=======

Every mode held ``scan_en`` by case analysis, so its 16 ns tester budget timed nothing. The capture
mode now leaves it free, so the change between shift and capture is timed into the scan enable of
every scan flop and clock gate at every corner. The flow's repair after the clock tree already reads
the capture constraints as a second view, so it added the delay cells that hold needed.

Layout and sign-off
===================

``make gds`` built the layout from commit f2ad94d in 11 min 49 s at eight threads, with the 2.0
flow, floorplan and islands unchanged. Its digest (``signoff/base_layers_2_1.digest``, 170,579
components) replaced 2.0's in the ``rebuilt`` check at cb39b74. ``signoff run
signoff/kirkconnel.toml -j 8 --record`` on the files of cb39b74, in the working folder, read:

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  bench        14 of 14 items passed, 340 s
            note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        78 of 78 items passed, 510 s
    PASS  gatesim      18 of 18 items passed, 2903 s
    PASS  mutants      2 of 2 items passed, 3390 s
    PASS  lvs          26 of 26 items passed, 3738 s
    PASS  drc          3 of 3 items passed, 4767 s
    PASS  faults       10 of 10 items passed, 200 s
    figures: ... bench_trace_cycles=19354 bench_dropped_frames=0 ... bench_bist_cycles=36929
    synth_cells=34864 ... cell_area_um2=9.4887e+05 ... power_mw=101.44 period_ns=8.333
    setup_slack_ns=0.21281 hold_slack_ns=0.084647 ...
    SIGNOFF PASS kirkconnel: 31 passed; not applicable: frozen, levels, record

The own checks of the routed chip (``OWN_SIGNOFF_CHECKS``) ran beside it on the same layout and
passed: floorplan checks after placement and routing, the shift simulation through all eight chains,
the four-state reset simulation, the routing layers, the clock report and the timing with the fill as
grounded metal.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (release 2.0 and the later re-run on 58d25cf)
     - 2.1 (this run)
   * - setup / hold slack
     - +0.213 / +0.085 ns
     - +0.213 / +0.085 ns
   * - worst ``FRAME_CYCLES`` of the workload run
     - 17,808
     - 19,354 (17,808 without the debris frames)
   * - logic cells, buffers and ties aside (sign-off ``size``)
     - 33,188
     - 33,084
   * - standard-cell area
     - 938,925 um2
     - 948,870 um2
   * - power over the BIST
     - 101.4 mW
     - 101.4 mW
   * - bench runs, all together
     - 21.1 s (CI on f8db379)
     - 43 s in this sign-off, 44 s in CI on 85e8bde

Before the mends, a trial sign-off of the folded 2.1 RTL (commit 32de2ec, layout built at six
threads) passed every check but ``rebuilt`` (the 2.0 digest), its fault and ``record``, which is what
a new layout must give.

On a clean clone of 363d7ea (the same flow inputs) with an empty build folder, ``make gds
base-digest`` at eight threads took 12 min 49 s and gave exactly the committed digest.

``make views views-check`` at eight threads built the hand-off views from this sign-off's layout and
parasitics and passed 16 of 16 in 32 min 53 s. Its power run over the dense frames of the workload
read 42.68 mW and 0.241% of static drop on VDD. The scan description first stopped on the capture
constraints, which no longer hold ``scan_en``; its generator was changed at ec53aab to take
``scan_en`` as driven low in capture and to say that it is timed there.

That sign-off left the bench's runs at 43 s (44 s in CI), over the 40 s target, and ran in the
working folder.

Sign-off from a clean checkout
==============================

Commit 008de4d shortened the bench without dropping a check (run record: bench run time, third cut):
the debris frames are one case, the frames after the defect's input follow each other one frame
budget apart, and ``test=bist`` judges the overflow through its first BIST. The RTL, constraints
and flow did not change.

On a clean clone of 008de4d with an empty build folder, ``make signoff SIGNOFF_FLAGS=--record
NUM_CORES=8`` rebuilt the layout, ran the whole sign-off and then every own check, in 89 min 27 s:

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  bench        14 of 14 items passed, 611 s
    PASS  slack        78 of 78 items passed, 476 s
    PASS  mutants      2 of 2 items passed, 2981 s
    PASS  drc          3 of 3 items passed, 4036 s
    PASS  faults       10 of 10 items passed, 175 s
    figures: bench_trace_cycles=19354 bench_dropped_frames=0 ... bench_bist_cycles=36933
    ... setup_slack_ns=0.212806 hold_slack_ns=0.084647 power_mw=101.42 ir_drop_pct=0.47467
    SIGNOFF PASS kirkconnel: 30 passed; not applicable: lock, frozen, levels, record

``lock`` found no locked limits to compare beside the clone, and ``signoff lock`` in the working
folder read LOCK PASS on the same files. The bench's runs took 39.6 s (``rtl_simulation_s``),
so the sign-off printed no note on their time. Coverage read 99.33% of lines and 99.25% of branches,
and the mutants 29 of 30 and 17 of 20, as before. The rebuilt layout matched the committed base-layer
digest, and every own check passed: the floorplan checks after placement and routing (farthest logic
cell 235.8 um from a spare island), the shift simulation through all eight chains, the four-state
reset simulation, the routing layers, the clock report (memory lead 1.151 to 1.217 ns) and the timing
with the fill as grounded metal (setup +0.208 ns, hold +0.084 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - working folder, cb39b74
     - clean checkout, 008de4d
   * - setup / hold slack
     - +0.213 / +0.085 ns
     - +0.213 / +0.085 ns
   * - worst ``FRAME_CYCLES``, dropped frames
     - 19,354, 0
     - 19,354, 0
   * - BIST length through the TAP
     - 36,929 cycles
     - 36,933 cycles
   * - power over the BIST
     - 101.44 mW
     - 101.42 mW
   * - bench runs, all together
     - 43 s
     - 39.6 s

``signoff run signoff/kirkconnel.toml -j 8 --release`` then ran on the same clone and layout, from
02:43 to 03:59, and read:

::

    PASS  bench        14 of 14 items passed, 671 s
    PASS  drc          3 of 3 items passed, 4363 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kirkconnel: 31 passed; not applicable: lock, frozen, levels

Its bench's runs took 36.3 s.

Beside it, on the same clone and GDS, ``signoff run signoff/kirkconnel_extra_rules.toml --only drc
-j 4`` ran the sign-off's DRC with the kit's extra rules (863 rules and density) in 8,406 s:

::

    PASS  drc          3 of 3 items passed, 8406 s
            note: not counted: 886 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

As for 2.0, the only markers are the 886 ``Pad.fR`` markers inside the kit's black boxes. The whole
sign-off with that configuration (``make signoff-extra-rules``) was not run, only its ``drc`` check.

The mutant review draws 1 to 8 then ran on the same clone (run record: mutants in review draws,
section Draws on the revision 2.1 bench). Draws 2, 6 and 7 miss the bar of all modules at 25 of 30
with the survivors that the record argues, and the others pass.

Host stalls and the trace-time bound
====================================

The bound counted every cycle from the tracer's claim of the mask buffer. That included the cycles in
which the tracer waits in ``STATE_START`` to start an object while the hull engine holds its object
and the contour buffer, because the event queue has no room for the record. With the host stalled
that wait lasts until the host drains the queue, so the bound fell and the frame ended as an
overflow: its remaining objects got no record. The interface specification (Requests that meet) says
that a stalled host cuts or loses no record.

The mend (commit e456e90): the event queue gives ``room_wait`` when a sized open does not fit or a
trailer finds no free word, which only the host's reads can change, and the tracer's bound counter
holds while the tracer waits in ``STATE_START`` for the contour buffer and ``room_wait`` is high.
Waits for the hull with room in the queue still count, so the derivation of the frame budget is
unchanged: every frame of the workload run, the debris frames cut by the bound among them, read the
same ``FRAME_CYCLES`` as before (worst 19,354).

The bench's stall case held its frame at the queue with at most two objects still to trace, where the
bound made no difference. It now has three frames of lines before the two light frames: 11 lines,
then 5 lines (the two at 396 words), then the held frame of 11 lines, which meets the full queue at
its fourth record. ``test=host_stall`` waits 66,000 cycles there and checks every record.
``test=host_stall`` on the RTL of 4cca29a with this bench, in the sign-off's own bench (``signoff run
signoff/kirkconnel.toml --only bench -j 4``), failed:

::

    FAIL  bench        13 of 14 items passed, 50 s
            fail run/test=host_stall,case=stall: BENCH FAIL (10 errors) ...
    ERROR at 1044126.5 ns: host word 544: got c001160000000000 (trailer frame 4 count 5 overflow 1
    drops 0), expected 800114361e001e20 (object frame 4 index 5 track 13 new 1 long 0 length 480 ...)

The held frame's trailer counts 5 objects with the overflow flag set, and its last 6 records are
missing. With the mend all nine runs pass, with and without the queue probe. Two details of the run
changed with the case: frame 2 now waits 1,200 cycles for frame 1's trailer and the held frame
starts 1,024 cycles after the frame before, so that the held frames take mask buffers 0 and 1 as
before (seen in a copy of the bench that printed the tracer's claims); and after the first drain the
next frame waits 768 cycles plus one a move of the held frame's walks, because the tracer still has
the held frame's objects to walk when the host stops again (it needed 1,863 cycles there, against
5,912 allowed).

The input on which the defect was found, combs in frames of 256 x 64 with a stall of 20,000 cycles,
was not run as such in the bench; the stall case reaches the same wait in ``STATE_START`` with more
objects left, in frames of 256 x 22.

The bench grew by 18,247 core cycles (1.4%) to 1,309,835: ``test=host_stall`` from 118,674 to
133,208 and ``test=bist``, whose fill before the BIST uses the same case, from 95,067 to 98,774.

Sign-off after the host-stall mend
==================================

``make gds NUM_CORES=8`` laid the chip out anew from the RTL of e456e90 in 10 min 42 s, with the
same flow, floorplan, islands and decaps: 170,966 components, no router violation. Its digest
replaced the committed one at 5ff34f1.

On a clean clone of 5ff34f1 with an empty build folder, ``make signoff SIGNOFF_FLAGS=--record
NUM_CORES=8`` rebuilt the layout to exactly that digest, ran the whole sign-off and then every own
check, in 100 min 56 s:

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  bench        14 of 14 items passed, 338 s
    PASS  slack        78 of 78 items passed, 1304 s
    PASS  gatesim      18 of 18 items passed, 2870 s
    PASS  mutants      2 of 2 items passed, 3147 s
    PASS  drc          3 of 3 items passed, 4749 s
    PASS  faults       10 of 10 items passed, 198 s
    figures: bench_trace_cycles=19354 bench_dropped_frames=0 ... bench_bist_cycles=36917
    synth_cells=34922 ... cell_area_um2=9.525e+05 ... power_mw=102.01 period_ns=8.333
    setup_slack_ns=0.20026 hold_slack_ns=0.094864 ...
    SIGNOFF PASS kirkconnel: 30 passed; not applicable: lock, frozen, levels, record

``lock`` found no locked limits beside the clone; ``signoff lock`` in the working folder reads LOCK
PASS on the same files. The bench's runs took 39.3 s (``rtl_simulation_s``), with no note on their
time. Coverage read 99.33% of lines and 99.25% of branches, the mutants 29 of 30 and 17 of 20 with
the default draw's survivors as before (13; 94, 101 and 104), and the RTL-to-netlist check rests 30
of 30,846 points on random cycles. Every own check passed: the floorplan checks after placement
and routing (farthest logic cell 236.0 um from a spare island), the shift simulation through all
eight chains, the four-state reset simulation, the routing layers (1,668,855 signal segments and
vias), the clock report (memory lead 1.137 to 1.246 ns) and the timing with the fill as grounded
metal (setup +0.194 ns, hold +0.095 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - clean checkout, 008de4d
     - clean checkout, 5ff34f1
   * - setup / hold slack
     - +0.213 / +0.085 ns
     - +0.200 / +0.095 ns
   * - with the fill as grounded metal
     - +0.208 / +0.084 ns
     - +0.194 / +0.095 ns
   * - worst ``FRAME_CYCLES``, dropped frames
     - 19,354, 0
     - 19,354, 0
   * - BIST length through the TAP
     - 36,933 cycles
     - 36,917 cycles
   * - logic cells (sign-off ``size``)
     - 33,084
     - 33,355
   * - standard-cell area
     - 948,871 um2
     - 952,500 um2
   * - power over the BIST, static drop
     - 101.42 mW, 0.475%
     - 102.01 mW, 0.485%
   * - bench runs, all together
     - 39.6 s
     - 39.3 s

The BIST reads 16 cycles fewer: the figure is the first TAP poll that sees the BIST done, and after
the longer fill before it the polls fall at other times. ``scan_en`` in ``capture``, read from this sign-off's layout and
parasitics in an OpenROAD session of our own with the capture constraints and propagated clocks,
has its worst setup slack of +11.77 ns at the slow corner, into the ``SCE`` pin of a hull register
(+12.90 ns into the pixel FIFO, the path that the sign-off's own setup report lists), and its worst
hold slack of +0.26 ns at the fast corner (+0.75 ns at the slow corner), into a spare flop. It
reaches 9,755 ``SCE`` pins.

``make views views-check NUM_CORES=8`` on the same clone then built the hand-off views from this
sign-off's layout and parasitics and passed 16 of 16 in 26 min 20 s. Its power run over the dense
frames of the workload read 43.35 mW and 0.235% of static drop on VDD.

``signoff run signoff/kirkconnel.toml -j 8 --release --out build/signoff/release`` then ran on the
same clone and layout, with the run records of 23d41f6 (the renewed ``runs/signoff.csv``), in 84 min
28 s, and read:

::

    PASS  bench        14 of 14 items passed, 411 s
            note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
    PASS  drc          3 of 3 items passed, 4849 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kirkconnel: 31 passed; not applicable: lock, frozen, levels

Its bench ran beside the DRC with the kit's extra rules below, and took 45 s. A first start of the
release run without its own ``--out`` was stopped at once, after it had emptied the sign-off's
report folder; the figures above had been read from it before, and the views built from it.

CI (``.ci/run`` with an empty ``HOME``) passed 9 of 9 on a clean clone of 23d41f6 in 10 min 11 s,
beside the same DRC; its bench's runs took 41.3 s.

Beside the release run, on the same clone and GDS, ``signoff run
signoff/kirkconnel_extra_rules.toml --only drc -j 4 --out build/signoff/extra_rules_drc`` ran the
sign-off's DRC with the kit's extra rules (863 rules and density) in 8,973 s:

::

    PASS  drc          3 of 3 items passed, 8973 s
            note: not counted: 886 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

As before, the only markers are the 886 ``Pad.fR`` markers inside the kit's black boxes. The whole
sign-off with that configuration was not run, only its ``drc`` check.

TopMetal2 space beside the core ring's bands
============================================

The kit's recommended rule TM2.bR wants 5.0 um of TopMetal2 space beside a line wider than 5.0 um
where the parallel run exceeds 50.0 um. The core ring's two TopMetal2 bands are 8 um wide and run
along the whole south and north edges of the core. The power grid (commit ac05b85) sets the ring's
spacing to 5 um on both top metals; the outer band stands 2 um further towards the pads, and the
inner band, the straps and the placement stay where they were. The rule is held by the project's own
check ``make top-metal-space-check``, one of the own checks of ``make signoff``, because the
sign-off's DRC does not report it on this chip (run record: own checks on bad inputs, TopMetal2
space beside wide lines). On the GDS of 5ff34f1 the check found the bands 3.00 um apart at
(2259.84, 348.88) and (2259.84, 1371.02); on the GDS of ac05b85 it passes.

``make gds NUM_CORES=8`` in the working folder laid the chip out again with the new ring in 8 min
52 s, from the floorplan on: the base-layer digest came out identical to
``signoff/base_layers_2_1.digest`` (170,966 components), and the pictures in ``runs/`` are
unchanged at their size. The GDS differs from the one that the clean clone below built only in the
time stamps of its library and cell records (15,429,872 records compared).

On a clean clone of ac05b85 with an empty build folder, ``make signoff SIGNOFF_FLAGS=--record
NUM_CORES=8`` rebuilt the layout to the same digest, ran the whole sign-off and then every own
check, in 67 min 41 s:

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  bench        14 of 14 items passed, 419 s
    PASS  lvs          26 of 26 items passed, 1556 s
    PASS  drc          3 of 3 items passed, 3018 s
    PASS  faults       11 of 11 items passed, 150 s
    figures: ... bench_trace_cycles=19354 bench_dropped_frames=0 ... bench_bist_cycles=36917
    synth_cells=34922 ... cell_area_um2=9.525e+05 ... power_mw=102.01 period_ns=8.333
    setup_slack_ns=0.20027 hold_slack_ns=0.094863 ...
    SIGNOFF PASS kirkconnel: 30 passed; not applicable: lock, frozen, levels, record

``lock`` found no locked limits beside the clone; ``signoff lock`` in the working folder reads LOCK
PASS on the same files. ``faults`` now holds the planted fault ``top_metal_close_band`` too. The
figures match the sign-off of 5ff34f1 but for the last digits of the slacks (setup +0.200268 ns
against +0.200261 ns, hold +0.094863 ns against +0.094864 ns): worst setup at the ``tap_tdo``
output, worst hold into a background memory's mask pin, power 102.01 mW over the BIST, static drop
0.485%, coverage 99.33% of lines and 99.25% of branches, mutants 29 of 30 and 17 of 20, port skew
0.022, 0.056 and 0.072 ns, and the RTL-to-netlist check resting 30 of 30,846 points on random
cycles. The bench's runs took 30.1 s (``rtl_simulation_s``). Every own check passed: the floorplan
checks (farthest logic cell 236.0 um from a spare island), the shift simulation, the four-state
reset simulation, the routing layers (1,668,855 signal segments and vias), the TopMetal2 space
(202 shapes, 157 with wide parts), the clock report (memory lead 1.137 to 1.246 ns) and the timing
with the fill as grounded metal (setup +0.193 ns, hold +0.095 ns). ``scan_en`` in ``capture`` was
not read again from this layout; its figures stay those of 5ff34f1.

``make views views-check NUM_CORES=3`` on the same clone then built the hand-off views from this
sign-off's layout and parasitics and passed 16 of 16 in 22 min 10 s. Its power run over the dense
frames of the workload read 43.35 mW and 0.236% of static drop on VDD.

Beside it, in the working folder, ``signoff run signoff/kirkconnel_extra_rules.toml --only drc -j 4
--out build/signoff/extra_drc_34`` ran the sign-off's DRC with the kit's extra rules on the working
folder's GDS of ac05b85 (the same records as the clone's, time stamps aside) in 5,883 s:

::

    PASS  drc          3 of 3 items passed, 5883 s
            note: not counted: 886 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

As before, the only markers are the 886 ``Pad.fR`` markers inside the kit's black boxes. The whole
sign-off with that configuration was not run, only its ``drc`` check.

``signoff run signoff/kirkconnel.toml -j 8 --release --out build/signoff/release`` then ran on the
same clone and layout, with the clone's renewed ``runs/signoff.csv``, in 44 min 9 s, beside the
views and the DRC above, and read:

::

    PASS  bench        14 of 14 items passed, 261 s
    PASS  drc          3 of 3 items passed, 2515 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  faults       11 of 11 items passed, 125 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kirkconnel: 31 passed; not applicable: lock, frozen, levels

Its bench's runs took 26.6 s. The renewed ``runs/signoff.csv`` differs from the one of 5ff34f1 only in
the last digits of the two slacks.

CI (``.ci/run`` with an empty ``HOME``) passed 9 of 9 on a clean clone of 78a4d7d (the files of
ac05b85 with these records) in 7 min 3 s, alone on the machine; its bench's runs took 26.9 s.
