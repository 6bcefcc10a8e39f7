=========================
Mutants in review draws
=========================

The sign-off's ``mutants`` check draws its 30 mutants over all modules and 20 more in control logic
from each expression's text, so the default draw of revision 2.0 is the one that every whole run
repeats. It passed at 29 of 30 and 17 of 20, but none of its 50 mutants fell on the clear logic that
2.0 added for ``DROP_COUNT`` and ``MAX_FRAME_CYCLES``. We ran the check alone with other draws
(``signoff run signoff/kirkconnel.toml --only mutants --seed N``) to reach that logic, and found
that the default draw had flattered the bench: five of eight review draws missed the bar of 26 of 30.

Clear logic
===========

Draw 5 puts control mutant 94 on the clear of ``DROP_COUNT`` (``rtl/spi_regs.sv`` line 175, bit 7 of
the value loaded by the clear inverted, so a clear leaves 0x0080). The ``resets`` run catches it
twice, once after the frame that ``camera_reset`` cuts and once after the clear that follows
``camera_reset``:

.. code-block:: text

   ERROR at 304454.6 ns: SPI 0x07 DROP_COUNT with the frame cut by camera_reset: read 0x0081, expected 0x0001
   ERROR at 426947.6 ns: SPI 0x07 after camera_reset DROP_COUNT: read 0x0080, expected 0x0000
   BENCH FAIL (2 errors)

Draw 3 puts mutant 16 on the load of ``MAX_FRAME_CYCLES`` next to its clear (``rtl/frame_timer.sv``
line 98), which the ``settings`` run catches. No draw of the eight put a mutant on the clear branch of
``MAX_FRAME_CYCLES`` itself (line 96). The ``resets`` and ``settings`` runs read that register after
each of its clears, and the planted fault that ignores the clear of ``DROP_COUNT`` fails the bench in
every whole sign-off.

Survivors on the 2.0 bench
==========================

The eight review draws ran first on the bench of commit 401db2b, the bench of release 2.0, and the
default draw is the release's. Draws 2, 3, 4, 6 and 7 missed the bar of 26 of 30 there. Every draw's
figure on each bench is in the table of the section Draws on the final bench.

The survivors fall into three kinds. Some are equivalent in zero-delay RTL, though the check's
one-minute proof did not settle them: a start value shifted out before use, a register reloaded in
every cycle in which it is read, or a term that another term already blocks. Some change only pins
that the bench may not judge: ``host_data[7:0]`` in ``test_mode`` carries scan data on the gate-level
netlists, where the bench must also pass, so a mutant of the RTL's tied-off scan output (draws 2, 4, 6
and 7 each have one) cannot be caught without asserting a value that the chip does not have. The
memory collars' result registers show only with a failing memory, and the memory models are
fault-free. The rest were real gaps in the bench, and got new checks.

Bench changes
=============

- ``resets``: after the reset in ``test_mode``, the frame starts one pixel clock after ``rst_n``
  rises instead of three, which only a camera reset taken straight from the pin accepts, and
  ``host_clk`` must toggle in ``test_mode`` once ``rst_n`` is high (draw 3 numbers 25 and 26, draw 1
  number 7).
- ``shapes``: each case starts with ``LINK_DISTANCE`` 0 and writes its own value while frame 1 comes
  in, since the linker samples it at the first token of every frame (draw 3 number 101).
- ``settings``: a region of 64 pixels whose later lines hold one pair each, with the seven blank
  cycles that the camera port asks for, must give a bare trailer without a FIFO overflow (draw 1
  number 95).
- ``host_stall``: the host drains only part of the queue after the stall and stops again while the
  next frame comes in, so that three frames wait with two of them held. The next frame's records must
  match the model and its ``FRAME_CYCLES`` must not exceed its latency at the pins, and the second
  held frame's ``FRAME_CYCLES`` is read (0xFFFF) once ``FRAME_COUNT`` shows its trailer (draw 2
  numbers 8 and 9, draw 1 number 109).
- ``resets``: ``host_clk`` and ``host_valid`` must stay low while ``rst_n`` is low in ``test_mode``,
  since the host port's reset follows the pin there (draw 6 number 23).
- ``settings``: the first two read-back passes write ``CTRL`` ahead of the other registers, so that
  ``CTRL`` must keep both 0 and 1 through writes elsewhere (draw 6 number 13). The last two passes keep
  the old order. A ``CTRL`` write that changed another register is then seen only in those two.

Each new check was seen to fail on the mutant it was written for, in a bench built with that draw's
mutated design. The eight runs take 1,008,706 core cycles, 206 fewer than before. In CI on a clean
clone of f5bff5f they took 40.0 s of wall time beside a whole sign-off, at the target.

With no mutant on, the function checks of f5bff5f passed: ``signoff run signoff/kirkconnel.toml
--only lock,design,bench,coverage,gatesim`` read 5 passed, with ``gatesim`` running the new bench on
the synthesised and final netlists of the 2.0 layout (16 of 16), and coverage at 99.24% of lines and
99.15% of branches.

The thirteen open survivors
===========================

Thirteen survivors of draws 2, 4, 6 and 7 were left open on the bench of f5bff5f. Each was run alone
(``+signoff_mutant=N``) in a bench built from its draw's mutated design, on the runs that could reach
it. Seven now fail the bench, and six are argued equivalent below.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Draw, number
     - Mutant
     - Answer
   * - 2, 105
     - ``rtl/tracer.sv`` line 352, the south-east tile term of ``option_missing`` stuck at 0
     - check: the streak of the linking part, third shapes run
   * - 2, 109
     - ``rtl/tracer.sv`` line 355, the north tile term of ``option_missing`` stuck at 0
     - check: the bar and square of the linking part, third shapes run
   * - 6, 7
     - ``rtl/linker.sv`` line 153, bit 7 of the stored ``cx`` of bank 0 entry 5 stuck at 0
     - check: the squares of the linking part, third shapes run
   * - 6, 105
     - ``rtl/linker.sv`` line 144, bank 1 entry 7 written whatever bank is current
     - check: the squares of the linking part, third shapes run
   * - 7, 9
     - ``rtl/linker.sv`` line 327, bank 0 of ``table_valid`` never cleared at a trailer
     - check: the squares of the linking part, third shapes run
   * - 4, 22
     - ``rtl/mask_buf.sv`` line 156, bit 9 of buffer 0's frame number read as 0
     - check: ``host_stall`` with 510 frames in the stall
   * - 4, 102
     - ``rtl/reset_control.sv`` line 22, the BIST hold applied in ``test_mode``
     - check: ``resets``, a BIST started in ``test_mode``
   * - 6, 9
     - ``rtl/sram_wrap.sv`` line 114, ``mask1``'s capture register also loaded after a write
     - argued equivalent
   * - 4, 8
     - ``rtl/hull_contour.sv`` line 251, a push into entry 7 of the code FIFO lost
     - argued equivalent
   * - 4, 100
     - ``rtl/tracer.sv`` line 728, ``contour_request`` held at 1
     - argued equivalent
   * - 4, 103
     - ``rtl/hull_melkman.sv`` line 166, ``decide`` taken from ``tested`` alone
     - argued equivalent
   * - 7, 99
     - ``rtl/frontend.sv`` line 426, ``result_group`` loaded in every cycle
     - argued equivalent
   * - 7, 15
     - ``rtl/frame_timer.sv`` line 72, bit 8 of stamp entry 5 forced into entry 4 at a pop
     - argued equivalent

New checks
----------

The linking part of the third shapes run ends with five frames from the model. Four hold 4 x 4
squares in two lanes 18 rows apart, so that no square links across the lanes: six squares in the upper
lane and five in the lower one, then the upper lane's last square 10 pixels to the right (its stored
centroid, 205.5 pixels, has bit 7 of ``cx`` set), then two new squares between the first and second
of the lower lane with the upper lane's last square gone, and last a square where the lower lane's
last square was two frames before. The first of these frames is frame 9 since reset, so it writes the
linker's bank 0. The fourth frame also holds a diagonal streak whose start pixel (7, 7) is the last
pixel of its tile, and the fifth, a region of 64 x 32, holds a bar of 4 x 22 pixels in tile column 1
above a square whose start pixel lies on the top row of tile row 3 in tile column 4. The tracer's window
slot for the square's north tile then still holds the bar's lowest tile, and the streak's first move
needs the south-east tile, which is requested last.

In the frames of squares, draw 6 number 7 stores the moved square 18 pixels away and starts a new
track. Draw 6 number 105 overwrites the entry that the square after the new ones must claim, and draw 7
number 9 leaves the lower lane's last square of two frames before valid, so that the new square takes
its track:

.. code-block:: text

   draw 6 number 7:   ERROR at 808357.6 ns: host word 315: got 800294c600c00200 (object frame 10 index 5 track 49 new 1 ...), expected 800294b400c00200 (object frame 10 index 5 track 45 new 0 ...)
   draw 6 number 105: ERROR at 860295.1 ns: host word 372: got 8002e0d200c00200 (object frame 11 index 8 track 52 new 1 ...), expected 8002e0bc00c00200 (object frame 11 index 8 track 47 new 0 ...)
   draw 7 number 9:   ERROR at 899548.3 ns: host word 386: got 8003049000c00200 (object frame 12 index 1 track 36 new 0 ...), expected 800304d200c00200 (object frame 12 index 1 track 52 new 1 ...)

Draw 6 number 7 fails earlier as well, in frame 2 of the ragged part, where an object links across
the damaged entry. Draw 2 number 105 lets the tracer start the streak before the south-east tile is
in, so that it sees no neighbour and reports a single pixel. Draw 2 number 109 starts the square on the bar's
stale pixels and never finishes the walk:

.. code-block:: text

   draw 2 number 105: ERROR at 896964.7 ns: host word 381: got 800300a000000020 (object frame 12 index 0 ... length 0 area 1), expected 800300b802000220 (object frame 12 index 0 ... length 32 area 17)
   draw 2 number 109: ERROR at 4696922.9 ns: case ragged_blobs: 450 expected host words never came, next 800344d600c00200 (object frame 13 index 1 track 53 new 1 ...)

``host_stall`` now sends 510 frames during the stall instead of 300. Frame numbers count every frame
start, so the frame after the stall is frame 515, whose bit 9 goes through the mask buffer's frame
figures. ``DROP_COUNT`` still counts the whole burst (read while the chip waits), and the trailer
reports 255. Draw 4 number 22 loses the bit for buffer 0:

.. code-block:: text

   ERROR at 951602.4 ns: host word 585: got 8000c04001c00920 (object frame 3 index 0 ...), expected 8080c04001c00920 (object frame 515 index 0 ...)

The design specification (section Resets) says that in ``test_mode`` every internal reset comes from
the ``rst_n`` pad, so a BIST start holds nothing in reset there. At the end of ``resets`` the bench sets
``test_mode``, starts a BIST through the TAP and reads ``STATUS``, whose bit 3 (background loaded) must
stay 1, and ``FRAME_COUNT``. Draw 4 number 102 holds the data path in reset:

.. code-block:: text

   ERROR at 480627.1 ns: STATUS 0x0000 after a BIST start in test_mode: the background must stay loaded

These lines come from benches built with the bench of commit 6347400 and each draw's mutated design,
and every run passes with no mutant on.

Equivalence arguments
---------------------

These are reasoning, not proofs. The check's own proof did not settle any of them within its minute.

*Draw 6 number 9* (``rtl/sram_wrap.sv`` line 114). ``mask1``'s capture register also takes the macro
output after a write. Only two readers sample ``read_data``, and both sample it exactly three cycles
after a read request: the tracer when its tag of that read arrives (``tag_three.valid``) and the BIST
collar in its ``check`` cycle. A write requested in cycle n loads the register at the end of cycle
n + 2. Every read requested before n has been sampled by then, and the next read, requested in a cycle
m after n, loads the register again at the end of cycle m + 2, before it is sampled in cycle m + 3. No
sampled value changes.

*Draw 4 number 8* (``rtl/hull_contour.sv`` line 251). The push that would fill entry 7 of the
eight-entry code FIFO is lost. The hull starts the contour pass only after the event queue has
granted the record, and the queue raises ``code_ready`` with the grant and keeps it high until the
record's last code is taken, since the record holds exactly one code per move. The pass pushes at most
one code a cycle, and the queue takes one in every cycle in which ``code_valid`` is high, so the FIFO
holds one code at most and a push never meets ``count_after_take`` of 7.

*Draw 4 number 100* (``rtl/tracer.sv`` line 728). ``contour_request`` stays 1, so the contour buffer
that the tracer owns is written in every cycle with the last point written, at that point's address.
Between the tracer's own writes this rewrites the same word. Before the next object's first point it
puts the previous object's last point into the buffer that the tracer now owns, at an address that the
next object either writes again during its walk or never reaches, and the hull reads only addresses
below the object's length. The hull never reads the buffer that the tracer owns: the tracer hands a
buffer over when the hull takes the object, which the hull does only when idle, after it has released
its previous buffer. While a BIST or ``rst_n`` holds the tracer in reset, the register is 0.

*Draw 4 number 103* (``rtl/hull_melkman.sv`` line 166). ``decide`` is ``in_loop && tested``, and
``tested`` is set only in the cycle after one in which ``in_loop`` and the tested end's ``active`` are
both 1. ``in_loop`` falls only after a push that finishes the point while the other end is inactive,
and the end tested in that cycle is the other end, so ``tested`` is 0 in the first cycle without
``in_loop``. ``tested`` alone gives the same ``decide``.

*Draw 7 number 99* (``rtl/frontend.sv`` line 426). ``result_group`` follows ``gather_group`` in every
cycle instead of only at ``compute``. It is used only as the background write address, and the write
comes in the cycle after ``compute`` or, when a read takes the bus then, the cycle after that.
``gather_group`` changes only after a read, and reads are at least four cycles apart (the front end's
comment on its background bus gives the rule), so in either write cycle the register holds the group of
the ``compute`` cycle, as it does without the mutant.

*Draw 7 number 15* (``rtl/frame_timer.sv`` line 72). At a pop, entry 4 takes entry 5 with bit 8
forced to 1. This matters only if entry 5 is valid at a pop, that is with six frames between their
handover and their trailer's commit. There are at most five: one waiting in a full mask buffer, one
in the tracer, and one trailer in each of the tracer's output register, the hull and the linker, whose
token the event queue commits. Each stage holds one token and passes it on only when the next stage is
free, so a sixth handover needs a mask buffer that only the chain's advance can free, and that advance
starts with the commit of the oldest frame. Otherwise entry 4 takes an invalid value, which a push
overwrites before entry 4 is valid again.

Bench run time
==============

The checks above added about 33,000 core cycles, and the bench was then cut to 903,742 core cycles
over its eight runs, 10.4% fewer than at 64bb17a, with every check kept (run record: bench run time,
section Second cut, after the review draws). Some of the cuts move checks between runs. The register
access checks of ``settings`` (unused addresses, the read-back passes that begin with ``CTRL``, cut
and long transfers) now run in ``test=bist`` while the BIST holds the data path, its reset values and
read-only registers run in ``test=workload`` while the background frame comes in, and its checks of
the ``DROP_COUNT`` clear by a write run in ``host_stall`` while the chip waits with a full queue. The
TAP instruction checks of ``test=bist`` run in ``test=workload`` between frames. The
third shapes run is now ``+cases=ragged_blobs``, one case of the parts ragged, linking, blobs and
pixel_rule, at ``MIN_AREA`` 1.

Draws on the final bench
========================

Every draw ran again on the bench of commit 6347400 (``signoff run signoff/kirkconnel.toml --only
mutants -j 4``, with ``--seed N`` for draws 1 to 8), on the RTL of revision 2.0, which did not change.
The table gives each draw's figure on the three benches. A dash marks a draw that was not rerun on
that bench.

.. list-table:: Mutants caught on the bench of each commit (bars 26 of 30 and 14 of 20)
   :header-rows: 1

   * - Draw
     - 401db2b, all
     - 401db2b, control
     - f5bff5f, all
     - f5bff5f, control
     - 6347400, all
     - 6347400, control
   * - default
     - 29
     - 17
     - 29
     - 17
     - 29
     - 17
   * - 1
     - 27
     - 17
     - -
     - -
     - 28
     - 19
   * - 2
     - 23, fails
     - 16
     - 25, fails
     - 16
     - 25, fails
     - 18
   * - 3
     - 24, fails
     - 17
     - 26
     - 18
     - 26
     - 18
   * - 4
     - 25, fails
     - 14
     - 25, fails
     - 14
     - 26
     - 15
   * - 5
     - 26
     - 19
     - 26
     - 20
     - 26
     - 20
   * - 6
     - 22, fails
     - 18
     - 24, fails (22 on 1fab7b4)
     - 18
     - 25, fails
     - 19
   * - 7
     - 24, fails
     - 18
     - -
     - -
     - 25, fails
     - 18
   * - 8
     - 27
     - 18
     - -
     - -
     - 27
     - 18

Draws 2, 6 and 7 still miss the bar of all modules, at 25 of 30, and stay in as listed misses. Every
other draw passes both bars, and the default draw keeps 29 of 30 and 17 of 20. Draw 5's mutant 94 on
the clear of ``DROP_COUNT`` now fails ``settings`` first, in the clear during traffic:

.. code-block:: text

   ERROR at 173377.3 ns: SPI 0x07 clear in mid-traffic DROP_COUNT: read 0x0083, expected 0x0003

The survivors in all modules of the draws that miss the bar are argued below. Apart from draw 6 number
22, none of them changes an output that a check of what the specification says could judge.

Draw 2, 25 of 30:

- number 5 (``rtl/moments.sv`` line 269): ``walk_row`` is loaded in every cycle of ``WALK_IDLE``
  instead of only when the last point arrives. It is read only in ``WALK_ROWS``, which is entered from
  ``WALK_IDLE`` in exactly the cycle in which that condition holds, so it holds the same value there.
- number 13 (``rtl/cam_if.sv`` line 95): ``fifo_data`` has no reset. The FIFO takes it only with
  ``fifo_write``, which is set in the cycle in which ``fifo_data`` is loaded, so its start value is
  never written.
- number 21 (``rtl/hull_divide.sv`` line 68): the quotient starts at 0x0010 instead of 0. The division
  shifts the 15-bit register 15 times before it takes the result, which pushes the start value out.
- number 26 (``rtl/clock_gate.sv`` line 9, the gate of row 27 of the hull's row table): the gate takes
  the inverted clock, so the row takes a write at the falling edge in the middle of its write cycle
  instead of at the next rising edge. The only read of a row in the cycle of its write is the contour
  pass's read of the next point's row, and for the same row the pass then takes the extremes being
  written from its forwarding path, whatever the table returned. The melkman pass reads the table only
  after the contour pass.
- number 29 (``rtl/kirkconnel_core.sv`` line 434): a bit of the tied-off scan output on
  ``host_data[7:0]`` in ``test_mode``, which carries scan data on the netlists.

Draw 6, 25 of 30:

- number 9 (``rtl/sram_wrap.sv`` line 114): argued above.
- number 15 (``rtl/hull_contour.sv`` line 95): ``codes_pending`` reads 0, so the hull could finish a
  shape with codes still owed. The queue takes a code in every cycle of the pass, so the last code is
  taken a few cycles after the last point, and the hull figures are done many cycles later, after the
  melkman pass and two divisions.
- number 16 (``rtl/mbist_collar.sv`` line 59): ``bg2``'s collar clears its fail flag in every cycle
  outside a clear, so it shows only with a failing memory.
- number 22 (``rtl/contour_buf.sv`` line 46): bit 1 of ``hull_owned`` is read inverted, and then
  toggles in every cycle, so ``tw_free`` for buffer 1 reads 0 every other cycle. The buffer that the
  tracer moves to is always free already (see draw 4 number 100 above), so this only delays the start
  of an object in buffer 1 by a cycle. Records do not change, and ``FRAME_CYCLES`` can move by a
  cycle, which only the repeats of one mask could show, and they did not. This one is weakly answered.
- number 29 (``rtl/kirkconnel_core.sv`` line 434): the select of the scan output on
  ``host_data[7:0]`` stuck at the function side, which shows only in ``test_mode``, where the bench may
  not judge those pins.

Draw 7, 25 of 30:

- number 1 (``rtl/hull.sv`` line 59): the hull's token register has no reset. It is loaded at the
  hull's first take, and before that nothing uses it, since ``shape_valid`` and ``hr_request`` are 0.
- number 5 (``rtl/sram_wrap.sv`` line 97): ``mask0``'s wrapper ignores ``block``, which holds
  ``A_MEN`` low while the BIST owns the macros. The data path that drives its requests is held in reset
  during the BIST, so this could show only as an access in the two cycles after a BIST start, while
  that reset passes its synchronizer and before ``A_BIST_EN`` rises. The March test writes every word
  before it reads one, and the memory model does not check the datasheet's rule on accesses next to a
  change of ``A_BIST_EN``, so the bench cannot see it.
- number 15 (``rtl/frame_timer.sv`` line 72): argued above.
- number 18 (``rtl/hull_rows.sv`` line 40): row 56's right extreme has no reset. Every contour pass
  clears all rows before it writes or reads them.
- number 30 (``rtl/kirkconnel_core.sv`` line 434): a bit of the tied-off scan output, as in draw 2.

What stays open
===============

Draws 2, 6 and 7 miss the bar of all modules at 25 of 30. Their survivors are argued above as
equivalent, as scan data or as a memory fault, so a better test cannot bring them to 26. The
equivalence arguments are reasoning, not proofs, and draw 6 number 22 is answered only weakly, since
it does move the start of an object by a cycle.

These were not run on the new bench: ``gatesim`` (so the new checks, among them the BIST started in
``test_mode`` with its SPI reads in capture mode and the register checks during the BIST, have not been
seen to pass on the synthesised and final netlists), a CI run on a clean clone, and the power of the
BIST window and of the workload's dense window, which now also hold SPI and TAP traffic.

Draws on the revision 2.1 bench
===============================

Every draw ran again on the bench and RTL of commit 008de4d (``signoff run
signoff/kirkconnel.toml --only mutants --seed N``, at three to five threads, on the clean clone of
the 2.1 sign-off), each in 11 to 13 minutes. The default draw is that sign-off's.

.. list-table:: Mutants caught on the bench of 008de4d (bars 26 of 30 and 14 of 20)
   :header-rows: 1

   * - Draw
     - all
     - control
   * - default
     - 29
     - 17
   * - 1
     - 29
     - 19
   * - 2
     - 25, fails
     - 19
   * - 3
     - 27
     - 19
   * - 4
     - 26
     - 15
   * - 5
     - 26
     - 20
   * - 6
     - 25, fails
     - 19
   * - 7
     - 25, fails
     - 18
   * - 8
     - 27
     - 18

Draws 2, 6 and 7 miss the bar of all modules at 25 of 30, as on the bench of 6347400, and with the
same survivors: 5, 13, 21, 26 and 29 in draw 2, 9, 15, 16, 22 and 29 in draw 6, and 1, 5, 15, 18 and
30 in draw 7. The arguments above still hold for them, since the RTL that they mutate did not change
in revision 2.1, and draw 6 number 22 stays weakly answered. They stay in as listed misses. Every
other draw passes both bars.

Draws after the host-stall mend
===============================

The mend of the trace-time bound (commit e456e90) changed the RTL of the tracer and the event queue
and the bench's stall case, so every draw ran again on the RTL and bench of e456e90 (``signoff run
signoff/kirkconnel.toml --only mutants --seed N -j 4 --out build/signoff/draw31_N``, in the working
folder, each in 8 to 11 minutes). The default draw is the sign-off's on the clean clone of 5ff34f1.

.. list-table:: Mutants caught on the bench of e456e90 (bars 26 of 30 and 14 of 20)
   :header-rows: 1

   * - Draw
     - all
     - control
   * - default
     - 29
     - 17
   * - 1
     - 29
     - 19
   * - 2
     - 24, fails
     - 19
   * - 3
     - 27
     - 19
   * - 4
     - 26
     - 15
   * - 5
     - 26
     - 20
   * - 6
     - 25, fails
     - 19
   * - 7
     - 25, fails
     - 18
   * - 8
     - 27
     - 18

Every draw has the survivors that it had on the bench of 008de4d, and draws 6 and 7 miss the bar at
25 of 30 as before. Draw 2 has one survivor more and reads 24 of 30: its number 7 makes
``free_words == 10'd0`` constant 1 in the new ``room_wait`` of ``rtl/event_queue.sv``, so that a
trailer waiting in the linker stops the tracer's bound counter even when the queue has room for it.

Number 7 differs from the design only in cycles in which the tracer waits in ``STATE_START`` while
the linker holds a trailer that the queue can take. The tracer hands a trailer to the hull before it
starts the next frame, and its next object reaches the output register only after a walk and a
measurement of at least some 30 cycles, while a trailer with room leaves the linker within a few
cycles of the object before it. The overlap is therefore at most a cycle or two at the start of a
frame, and it moves the bound by as much, which no record and no check of the bench can see unless a
frame's last object ends within those cycles of the bound. This is reasoning, not a proof, and no
check was added for it.

The reasoning also shows a gap in the bench: the trailer term of ``room_wait`` is needed only when
the queue is exactly full at a trailer, the next frame is empty, so that its trailer waits in the
hull behind the linker, and the frame after it has an object waiting in the tracer. No run of the
bench reaches that state, so a mutant that removed the whole trailer term would survive as well.
Reaching it needs the queue filled to the word with the host stalled from the start, a check of
its own; it is listed as a weakness and was not written this time.
