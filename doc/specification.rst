=====================================
Kirkconnel-RTDC design specification
=====================================

Kirkconnel-RTDC is the image analyzer of a real-time deformability cytometer. Cells flow through a
narrow channel past a camera, and the chip finds each cell in every frame, traces its outline and
reports its size, position, convex hull and deformation to a host, together with the cell's track
across frames. It is built in IHP SG13G2 with a 120 MHz core clock, about 33,000 standard cells, ten
single-port SRAM macros and a ring of 72 pads.

The signals, registers and record formats that a user sees are in the interface specification. This
document describes how the chip works inside, how it is clocked, reset and tested, and how it is laid
out. The project's review table lists the faults found in the first plan and what covers each one.

Overview
========

A frame of up to 256 x 64 eight-bit pixels arrives from a Camera Link deserializer, two pixels per
pixel clock, at up to 4,000 frames per second. Every frame passes through these units, in this order:

.. list-table::
   :header-rows: 1
   :widths: 14 10 56 20

   * - Unit
     - Clock
     - Job
     - Memories
   * - ``cam_if``
     - ``cam_clk``
     - registers the camera bus at the pads, packs pixel pairs with line and frame markers
     -
   * - ``pixel_fifo``
     - both
     - 16-word asynchronous FIFO of flip-flops with Gray-coded pointers
     -
   * - ``frontend``
     - core
     - subtracts the background, thresholds the difference into mask tiles, updates the background
       by an approximate median
     - ``bg0`` to ``bg3``
   * - ``mask_buf``
     - core
     - ping-pong ownership of the two mask buffers
     - ``mask0``, ``mask1``
   * - ``tracer``
     - core
     - finds start pixels, walks each outer boundary one pixel a cycle, clears the traced object
     - ``contour0``, ``contour1``
   * - ``moments``
     - core
     - row extremes, area, centroid and bounding box of the traced object
     -
   * - ``hull``
     - core
     - chain codes, row-extreme polygon, Melkman's algorithm, hull area, perimeter and deformation
     - ``deque``
   * - ``linker``
     - core
     - matches objects to the previous frame's tracks by centroid distance
     -
   * - ``event_queue``
     - core
     - assembles records and queues them for the host
     - ``event``
   * - ``host_if``
     - core
     - sends 64-bit queue words as four 16-bit transfers with a forwarded 60 MHz clock
     -
   * - ``spi_regs``
     - core
     - SPI slave with the settings and status registers
     -
   * - ``mbist``
     - core
     - March C- with word backgrounds on all ten macros, a compare collar at each macro
     -
   * - ``tap``
     - ``tap_tck``
     - IEEE 1149.1 TAP: IDCODE, BYPASS, BIST start and status
     -

Every unit has registered outputs at its boundary, because units sit up to 3 mm apart along the core.
Units pass objects in order over valid/ready channels. A channel transfers a token when both valid and
ready are high at a rising clock edge.

``MAX_OBJECTS`` sets the number of objects traced per frame and the size of the track table. It is a
package parameter (``kirkconnel_pkg``), planned at 8 and allowed from 4 to 12. The runs record says
which value the first synthesis led to.

Front end
=========

The camera interface registers ``cam_data``, ``cam_fval``, ``cam_lval`` and ``cam_dval`` at every
``cam_clk`` edge. A pixel pair is a cycle with all three valid signals high, and ``cam_data[7:0]`` is
the left pixel. Each pair goes into the FIFO with a two-bit kind: a plain pair, the first pair of a
line, the first pair of a frame, or an end-of-frame word written when ``cam_fval`` falls.

Each group of eight pixels of a line shares one background word, eight pixels wide. Image row ``y``
lives in ``bg[y/16]`` at address ``(y mod 16) * 32 + x/8``. The front end reads the word when the group
starts and writes it back once all four pairs are in or the line has ended, so each macro sees at most
two accesses in four cycles.

The front end reads at most one FIFO word a core cycle and starts a group at most every four core
cycles, in the cycle in which the group before is computed. A line that ends inside a group closes that
group where it stands, and the next line's first pair is taken as soon as the group is computed. A line
of ``P`` pairs therefore takes the front end ``4 * ceil(P/4)`` core cycles. The camera needs at least
``P + 1`` cycles of ``cam_clk`` for the same line, its pairs and one cycle of ``cam_lval`` low, which is
``2 * (P + 1)`` core cycles at 60 MHz. That is never less than the front end's time, so the FIFO does
not fill for any line length. The two are equal only for lines of one pair (``W`` = 2), at four core cycles a line, and the
margin grows with the line, for example 2 cycles a line at ``W`` = 4 and 6 at ``W`` = 8.

For a pixel ``p`` and its background ``b``, the mask bit is ``|p - b| > threshold`` and the new
background is ``b + 1`` if ``p > b``, ``b - 1`` if ``p < b``, and ``b`` otherwise. This is the usual
approximate running median. In the first frame after any reset of the pipeline (which includes every
BIST run) the background macros hold power-up or test data, so the front end loads each pixel into the
background unchanged and writes an empty mask. The threshold is sampled at the start of each frame.

The region width ``W`` is the length of the first line, at most 256 pixels, and ``H`` is the number of
lines, at most 64. Pixels past column 255 and lines past the 64th are ignored. A line shorter than
``W`` is padded with background. The background outside ``W`` x ``H`` is left as it is.
The mask is stored as 8 x 8 pixel tiles, one tile per 64-bit word at
address ``(y/8) * 32 + x/8``, with pixel ``(x, y)`` in bit ``(y mod 8) * 8 + (x mod 8)``. The front end
writes one tile row of eight pixels per write with a bit mask, one write every four cycles.

At the start of a frame the front end claims a free mask buffer. If both are still owned by the
tracer, the frame is dropped: nothing is written, the background is not updated, and the drop is
counted in the next frame trailer and in the ``DROP_COUNT`` register. At the end of the frame the
buffer passes to the tracer with ``W``, ``H``, the frame number and the drop count.

Tracer
======

The tracer works on one mask buffer at a time. It scans the mask for a start pixel, traces the outer
boundary of the object there, measures it, clears it from the mask, and resumes the scan. Clearing
each object after its trace means that every foreground pixel the scan finds belongs to an object not
yet traced, so no bounding-box exclusion is needed.

Scan
----

The scan reads each tile once, in tile order: tile rows 0 to 7, tile columns 0 to 31 in each, and the
pixels of a tile row-major. The first set pixel is the start pixel ``s``. Pixels at ``x >= W`` or
``y >= H`` read as background, and the tracer never fetches a tile outside columns 0 to 31 and rows
0 to 7. Because the pixels west, north-west and north of ``s`` come earlier in tile order, they are
background. The one north-east of it need not be.

When ``MAX_OBJECTS`` objects have been accepted in the frame, finding another start pixel sets the
trailer's overflow flag and ends the scan. The scan ends in the same way when the frame reaches the
trace-time bound (see Frame budget).

Boundary walk
-------------

The walk uses Moore-neighbour tracing with Freeman direction codes in image coordinates (``y`` grows
downwards):

.. list-table::
   :header-rows: 1

   * - Code
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Step (dx, dy)
     - (+1, 0)
     - (+1, -1)
     - (0, -1)
     - (-1, -1)
     - (-1, 0)
     - (-1, +1)
     - (0, +1)
     - (+1, +1)

At a pixel entered by a move in direction ``d``, the search starts at ``k0 = d + 2`` for even ``d`` and
``k0 = d + 3`` for odd ``d`` (modulo 8), and tries ``k0 - 1``, ``k0 - 2`` and so on to ``k0 - 7``. The
first foreground neighbour is the next pixel. At ``s`` the walk starts as if ``d = 2``, so the first
neighbour tried is the north-west one. The walk ends when it stands on ``s`` again, has made at least
one move, and the direction it has just found equals its first move; that move is not taken. A single
pixel has no foreground neighbour and gives a walk of ``L = 0`` moves. For example, a 2 x 2 square
starting at its top-left pixel gives the moves 0, 6, 4, 2 and ``L = 4``.

The tracer keeps the 3 x 3 tiles around the current pixel (24 x 24 pixels) in registers and makes one
move per cycle from them. When the pixel enters a new tile, the window is re-centred and the missing
tile column or row is requested at once. The mask wrappers' pin registers are the tracer's request
registers, so a word is in the window three cycles after its request is registered. The pixel needs
at least seven moves to reach a tile that was just requested, so the walk stalls only on a tile
change that reverses at once, or at the start of an object while the window fills.

Points and moments
------------------

The walk visits the points ``p0 = s`` to ``p(L-1)``. Point ``k`` is written to the contour buffer at
address ``k`` while ``k < 512``. An object with ``L > 512`` is long: its contour is not kept, and its
record carries no chain codes and no hull figures.

The moment unit records, for every row that the walk touches, the leftmost and rightmost visited
pixel ``xmin[y]`` and ``xmax[y]``. The object is taken to fill each row between these extremes:

* area = sum over rows of ``xmax[y] - xmin[y] + 1``
* ``cx = floor(16 * sum_x / area)`` and ``cy = floor(16 * sum_y / area)``, in 1/16 pixel, where the
  sums run over the same filled row spans

For a convex cell this is its pixel count, and it includes the cell's holes, which is what the
cytometer wants.

Clearing and acceptance
-----------------------

After the walk, the tracer writes zeros over every row span ``xmin[y]`` to ``xmax[y]`` with masked
tile writes, so the object and its holes leave the mask. A second object lying inside the row span of
the first, in a concavity on the same rows, is cleared with it. We accept this because cells in the
channel do not nest, and the reference model does exactly the same.

An object whose area is below ``MIN_AREA`` is then discarded: it takes no slot and gets no record, but
it has been cleared, so it is not found again. This keeps specks and debris from filling the object
table or the frame. Other objects are accepted in the order they are found and numbered from 0. When
the scan ends, the tracer sends a trailer token and releases the mask buffer.

Hull engine
===========

For each accepted object the hull engine opens a record in the event queue and reads the contour
once. During that pass it sends the chain code of every move, ``p(k)`` to ``p(k+1)`` and finally
``p(L-1)`` back to ``p0``, and gathers ``xmin[y]`` and ``xmax[y]`` again. A raw trace is not a simple
polyline (it starts on a straight run and doubles back over one-pixel spurs), so Melkman's algorithm
runs on the row extremes instead, taken row by row from the top: ``(xmin[y], y)`` and then
``(xmax[y], y)`` when it differs, at most 128 points. Consecutive rows occupy separate bands of ``y``,
so this zigzag is a simple polyline, and it has the same convex hull as the object. The polygon that
goes down the left extremes and back up the right ones is not simple wherever a row is one pixel wide,
because its two sides touch there, and Melkman's algorithm then loses hull vertices.

The deque lives in the ``deque`` macro. It starts from the two extreme points of the polygon's
leading collinear run, so a flat top row or a one-pixel tail does not lose hull vertices, and repeated
points are dropped. The result is the strictly convex hull, with no three vertices collinear. From its
vertices:

* ``A2`` is twice the hull area, ``|sum(x(i) * y(i+1) - x(i+1) * y(i))|``
* each edge length is ``isqrt(256 * (dx^2 + dy^2))`` in 1/16 pixel, where ``isqrt`` is the integer
  square root rounded down, and the perimeter ``P`` is their sum
* ``S = isqrt(A2 * 102944)``, with ``102944 = round(pi/2 * 2^16)``, is ``256 * sqrt(pi * area)``
* the deformation is ``D = 65536 - floor(S * 8192 / P)``, clamped to 0 to 65535, in 1/65536

``D`` is ``1 - c`` for the circularity ``c = 2 * sqrt(pi * area) / perimeter``, so a disc gives 0.
A hull of one point gives ``A2 = P = D = 0``. A hull of two points (every point collinear, a streak)
gives ``A2 = 0``, ``P`` twice the segment length and ``D = 65535``, and the record is finished
normally.

Linker and records
==================

The linker keeps the centroids and track numbers of the previous frame's objects. Each new object,
in index order, takes the nearest previous entry not yet claimed in this frame, if its squared
distance in 1/16 pixel is at most ``(16 * LINK_DISTANCE)^2``. Ties go to the lowest entry. An object
with no such entry starts a new track, numbered from a counter that starts at 0 after a reset or a
BIST and wraps at 256. At the trailer the
current objects become the previous frame's table. ``LINK_DISTANCE`` is sampled at the first token of
each frame.

The event queue keeps records in the ``event`` macro as a circular FIFO of 64-bit words. When the hull
engine opens a record, the queue reserves its three header words and the chain-code words, fills the
chain codes as they arrive, writes the header once the linker has finished the object, and only then
makes the record visible to the host interface. A record is therefore never sent half-written, and
the hull does not wait for the linker before streaming codes.

After the few cycles it needs to size a record, the queue grants an open as soon as the whole record
fits, no other record is open, the linker holds no token and three cycles have passed since the last
linked token. The last two conditions keep a trailer that is still in the linker ahead of the next
frame's first record. Nothing else holds a grant back, in particular not the host interface or the
time since the previous frame. The trace interval of a frame (``FRAME_CYCLES``, see Frame budget) is
therefore fixed by its mask and settings, as long as its mask buffer reaches an idle tracer and the
queue has room for its records. The testbench sends one mask four times, each time one core cycle
later against the frame before, and requires the same ``FRAME_CYCLES`` from all four.

If the host stalls until the queue is full, the queue grants no new record, the hull and tracer stop,
and the front end drops frames until space returns. Dropped frames are counted, never lost silently.
The tracer's trace-time bound does not count this wait (see Trace-time bound), so the frame that waits
keeps every object.

Frame budget
============

At 4,000 frames per second a frame lasts 30,000 core cycles. Subtraction takes 8,192 of them (16,384
pixels, two a cycle), which leaves 21,808 cycles for tracing, hull, linking and queuing, measured from
the frame's last mask write to its trailer being queued. The ``FRAME_CYCLES`` and
``MAX_FRAME_CYCLES`` registers measure exactly this interval in hardware, and the testbench reads them.

The tracer and the hull engine form a pipeline, so each object costs the slower of the two. For the
contours of real cells that is the hull engine. For an object with ``L`` moves, ``P`` polygon points
and ``V`` hull vertices the steps take:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - scan of 256 tiles, empty mask
     - about 300
   * - walk of one object
     - ``L`` plus about 12 to fill the window
   * - moments and centroid division
     - rows of the object plus about 20
   * - clearing
     - one write per tile the object covers
   * - record open and contour pass, overlapped with the next walk
     - ``L + 13``
   * - Melkman's loop and hull edges
     - at most ``7 P + 7 V``
   * - area root, deformation division and hand-over to the linker
     - at most 40

The loop makes one test a cycle, alternating between the deque's ends. Each point costs 3 cycles plus
2 for every pop on the busier end, and a frame's pops number at most ``2 P - V``. Each hull edge then
waits about 9 cycles for its square root, which gives ``3 P + 2 (2 P - V) + 9 V = 7 P + 7 V``.

Trace-time bound
----------------

Discarded objects cost tracer time but no hull time, and nothing else bounds their number. A speck
of one pixel takes about 45 cycles from its start pixel to the resumed scan, so the 4,096 specks that
a 256 x 64 region holds at every even position would take about 180,000 cycles. The tracer therefore
stops work on a frame once it has worked on it for ``TRACE_BOUND`` = 17,000 cycles, counted from its
claim of the mask buffer. It then ends the frame as one with more than ``MAX_OBJECTS`` objects, with
the overflow flag in the trailer and the records of the objects accepted before the bound. A walk in
progress is dropped and no object is started, while a measurement already under way finishes and its
object is taken as usual.

The count leaves out the cycles in which the host holds the pipeline back: those in which the tracer
waits to start an object for the hull engine and the contour buffer, while the event queue waits for
room for the record or trailer in front of it (a sized open that does not fit, or a trailer with no
free word). Only the host's reads free that room, and this is the only wait in the tracer's work on
a frame that the host can lengthen. Waits for the hull engine with the queue not short of room count
as work. A host that holds the
queue full therefore never cuts a frame, however long it stalls: the frame waits, later frames are
dropped and counted, and no record is lost. The worst frame below has a queue with room, so every
cycle from its claim counts.

After the bound, at most two accepted objects still need the hull engine, because the tracer walks
an object only once the hull has taken the one before it: object B in the hull and object C in the
tracer's output register. Each has at most 512 moves, 128 polygon points (two in each of 64 rows)
and 87 hull vertices. The vertex count follows because the edges of a strictly convex lattice polygon
point in distinct directions, and in a 256 x 64 region their ``|dy|`` add up to at most 126 and their
``|dx|`` to at most 510, which no 88 such edges can meet. One object then takes at most
525 + 1,505 + 40 = 2,070 cycles in the hull engine. C was walked while B was in the hull, so B has at
most 2,070 - ``L(C)`` - 12 cycles left, and C's record opens about 25 cycles after B's header:

.. list-table::
   :header-rows: 1

   * - Part of the worst frame
     - Cycles
   * - last mask write to the claim, with the tracer idle
     - at most 10
   * - trace work up to the bound
     - 17,000
   * - bound to the trailer token
     - 1
   * - rest of B in the hull
     - 2,058 - ``L(C)``
   * - C in the hull, with its wait for B's record
     - ``L(C)`` + 1,583
   * - trailer through hull, linker and event queue
     - 24
   * - worst ``FRAME_CYCLES``
     - 20,676

This leaves 1,132 cycles (5%) of the 21,808. If the bound falls during a measurement, the measurement
runs for at most about 360 more cycles (64 rows, the clearing writes and the division), in parallel
with B, and only C is left to follow it, so that case is shorter.

Measured frames
---------------

The budget's worst case without the bound is ``MAX_OBJECTS`` (11) objects whose walks fill the
512-word contour buffer, with debris below ``MIN_AREA`` beside them. A 256 x 64 region only has room
for such walks in thin shapes, so the workload run of the testbench (``+test=workload``) uses combs
of 31 lines, each a spine two pixels wide with 16 teeth of 15 pixels (``L`` = 512, 62 polygon points),
alone and then below 60 specks of 10 x 10 pixels, which ``MIN_AREA`` = 120 discards. The same run
then takes the debris case from reset, on flat frames of pixels 100 with foreground pixels of 200.
Its first five frames come at 4,000 frames per second. After them each frame ends 21,808 cycles after
the one before, so the tracer takes it only after the frame before has sent its trailer, and the run
stays short. The worst of them has 382 one-pixel specks in the top tile row and two ellipses of 56 rows below them
(``L`` = 270 and 226, 112 polygon points, 36 and 32 hull vertices), so that the second ellipse is
measured as the bound falls and both hull passes follow it. The run prints ``FRAME_CYCLES`` for
every frame, and its largest value is the sign-off's figure ``bench_trace_cycles``. These are the
figures of the sign-off's bench at commit b4c0a66. The 2.1 sign-offs on the files of cb39b74 and
from clean checkouts of 008de4d, 5ff34f1 and ac05b85, with the debris frames as listed here, read the same
largest value, 19,354:

.. list-table::
   :header-rows: 1

   * - Frame of the workload run
     - ``MIN_AREA``
     - ``FRAME_CYCLES``
   * - first frame, background load only
     - 120
     - 269
   * - 11 elliptical cells of 50 to 64 moves, the worst of four
     - 120
     - 5,491
   * - 11 combs of 512 moves
     - 120
     - 11,848
   * - the same combs with 60 specks of 10 x 10
     - 120
     - 17,808
   * - 1,024 one-pixel specks in rows 0 to 14, cut by the bound
     - 2
     - 17,022
   * - four squares of 4 x 4, 250 us after the frame before
     - 2
     - 705 to 709
   * - 4,096 one-pixel specks, cut by the bound
     - 2
     - 17,022
   * - two ellipses below 382 specks, cut by the bound
     - 2
     - 19,354
   * - a comb of 3,414 moves below 330 specks, cut in its walk
     - 2
     - 17,008
   * - the two ellipses below 370 specks, cut while the tracer waits for the hull
     - 2
     - 18,843
   * - a line of 8 pixels before 3,840 specks, cut in a window fill
     - 2
     - 17,008
   * - 1,785 squares of 2 x 2 on a 3-pixel grid, cut by the bound
     - 16
     - 17,036

After the scan and the first walk each comb takes about 1,000 cycles, which is the hull pass of 512
moves and 62 polygon points. Discarded specks cost their own walk, moments and clearing once and never
reach the hull, so the 60 specks add 5,960 cycles, about 100 each. That frame ends its scan 16,492
cycles after the claim, 508 before the bound, so the bound leaves it as it was (this and the hull
passes below were read from the same run with the tracer's and the hull's events printed). Its 11 records of 28
words and its trailer make 309 queue words, which the host bus drains at eight core cycles a word, in
2,472 cycles. The worst frame measured, 19,354 cycles, stays below the derived 20,676 because the
ellipses' hull passes (1,318 and 1,270 cycles) do not reach the largest vertex and pop counts at once.
No frame of the run is dropped.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Clocks
   * - ``core_clk``
     - pad, north edge centre
     - 8.333 ns
     - every register not listed below
   * - ``cam_clk``
     - pad, with the camera bus
     - 16.666 ns (at most 60 MHz)
     - ``cam_if`` and the write side of ``pixel_fifo``
   * - ``tap_tck``
     - pad, west edge
     - 50 ns
     - the TAP
   * - ``host_clk``
     - toggle register on ``core_clk``
     - 16.666 ns
     - nothing inside the chip

``core_clk``, ``cam_clk`` and ``tap_tck`` are mutually asynchronous. ``host_clk`` is generated on its
output port. The host output registers run on ``core_clk`` and load only in the cycle in which
``host_clk`` rises, so their paths to the host pins have two core cycles; the constraints give them a
two-cycle multicycle against ``host_clk``, and the testbench asserts that the host outputs change at no
other edge: it samples them at every falling ``core_clk`` edge, where a change needs a ``host_clk`` rise,
and just before every rising edge, where they must still hold their value from the falling edge before.
A change that returned within half a period would pass unseen; in the zero-delay simulation it would
need two events between two ``core_clk`` edges, which the bench never makes. In a reset they may also
change at an edge at which ``host_clk`` falls or stays low, and ``host_clk`` then stays low for at
least one more cycle.

Every crossing between the clocks goes through a two-flop synchronizer, a Gray-coded FIFO pointer or a
toggle handshake:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - ``cam_clk``
     - ``core_clk``
     - FIFO write pointer, overflow toggle
     - Gray pointer, toggle through a synchronizer
   * - ``core_clk``
     - ``cam_clk``
     - FIFO read pointer
     - Gray pointer
   * - ``tap_tck``
     - ``core_clk``
     - BIST start
     - pulse of one ``tap_tck`` cycle through a synchronizer, seen only while ``core_clk`` runs faster
       than ``tap_tck`` (six times at the rated clocks)
   * - ``core_clk``
     - ``tap_tck``
     - BIST done and running, pass bits
     - synchronizer; the pass bits are stable while done is high
   * - pins
     - ``core_clk``
     - ``host_ready``, SPI pins, ``rst_n``
     - synchronizer, reset synchronizer

Resets
======

``rst_n`` resets the core and pixel domains. It is asserted asynchronously and released through a
synchronizer in each domain. ``tap_trst_n`` resets the TAP alone. The ``camera_reset`` bit of the
``CTRL`` register resets the camera path alone. What each does:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n``
     - Every register except the TAP's. Settings return to their reset values, BIST results are
       cleared, the pixel FIFO is emptied, any frame in flight is lost without a trailer, and the next
       frame only loads the background. ``host_clk`` stops low after a complete high phase, and
       ``host_valid`` stays low for at least four ``host_clk`` cycles after the release.
   * - ``tap_trst_n``
     - The TAP goes to Test-Logic-Reset with IDCODE selected. A running BIST and the data path go on.
   * - ``camera_reset``
     - ``cam_if`` and both sides of the FIFO are held in reset. The frame in flight is dropped and
       counted, its mask buffer is freed, and the background keeps the updates from the pixels that
       the front end took before the reset; a load frame that it cuts leaves the background
       unloaded, so the next frame loads it. Frames sent during the reset are ignored. The first
       frame after the release is processed normally.
   * - BIST start
     - Holds ``cam_if``, both sides of the FIFO and every unit up to ``host_if`` in reset until the
       next ``rst_n``.
       ``host_valid`` falls between transfers at a ``host_clk`` low phase, so the host sees no runt
       pulse and drops the partial word.

Neither ``camera_reset`` nor a BIST sets ``STATUS[0]``. Both return the FIFO's overflow toggle to 0,
so the toggle's synchronizer in ``spi_regs`` and the register that detects its changes are reset with
the FIFO's read side. A change that reaches ``spi_regs`` is then always a word dropped at a full FIFO.

The host interface is reset synchronously from a reset synchronizer without asynchronous clear, so
that an asynchronous ``rst_n`` edge can neither cut a ``host_clk`` pulse short nor change
``host_data`` at the host's sampling edge.

In ``test_mode`` every internal reset comes straight from the ``rst_n`` pad, bypassing the
synchronizers and the ``camera_reset`` bit, so that shifting data through those registers resets
nothing.

Memories
========

.. list-table::
   :header-rows: 1

   * - Names
     - Macro
     - Use
     - Word
   * - ``bg0`` to ``bg3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - background, 16 image rows a macro
     - 8 pixels of 8 bits
   * - ``mask0``, ``mask1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - binary mask, ping-pong
     - one 8 x 8 tile
   * - ``contour0``, ``contour1``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - contour points, ping-pong
     - x (8), y (6), first and last flags
   * - ``deque``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - Melkman deque, circular
     - hull point
   * - ``event``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - record queue
     - header or 21 chain codes

Each macro sits in a ``sram_wrap`` that registers address, data, mask and controls at the macro's
pins and captures ``A_DOUT`` in a register beside the macro. A request presented in cycle ``n`` is in
the pin registers after edge ``n + 1``, the macro reads at edge ``n + 2``, and the word is in the
capture register after edge ``n + 3``. The slow-corner clock-to-output of the macros is 6.5 ns (512
words) and 5.2 ns (256 words), so nothing else fits in the read cycle. ``A_DLY`` is tied to 1.

The macro inputs need up to 1.1 ns of hold at the slow corner, against about 0.4 ns from a register on
the same clock leaf. The memories therefore get a clock tree of their own that reaches their clock
pins about 1.2 ns ahead of their wrapper registers, which fixes hold without delay cells and gives the
read cycle the same margin. The plan's 0.8 ns left about 400 memory inputs short of hold at the fast
corner once the 5% derates on the 2.2 ns of clock path that the two trees do not share were counted.

Test
====

Scan
----

Full scan stitches every flip-flop of the core and pixel domains, except the TAP's, into eight chains
ordered by placement and balanced within 2%. A lockup latch (sg13g2_dllrq_1) sits wherever a chain
passes between the ``core_clk`` and ``cam_clk`` trees. Clock gates are sg13g2_slgcp_1 cells with
``SCE`` driven by ``scan_en``, so they are open in shift. The scan inputs share ``cam_data[7:0]`` and
the scan outputs share ``host_data[7:0]``, selected by ``test_mode``. In shift and capture both
scanned clocks run at 25 MHz from the tester and are timed together.

The flow swaps every flip-flop for its scan twin right after the floorplan, so that every timing
run from placement on sees the scan flops, and stitches the chains after the first global
placement. The core is cut into eight bands of equal flop count from south to north, one chain a
band, and each chain snakes through its band in narrow columns. In each band the ``cam_clk`` flops
come first and the ``core_clk`` flops follow, with one lockup latch at the change. Every chain starts
on a pixel-clock flop, because the scan-data setup check of the flop library is not conditioned on
the scan enable, so in functional mode the path from ``cam_data`` into the first element is timed
against the pixel clock. No chain ends on a synchronizer stage.

Synthesis removes the tied-low ``scan_out`` nets of the RTL, so the stitching script places the
scan-out multiplexer in front of each ``host_data[7:0]`` pad, with ``test_mode`` as its select. The
script writes the scan description for hand-off: a JSON file with each chain's elements in order,
their clocks, the lockup latches and the scan pins, and the same chains as a DEF SCANCHAINS section.

Memory BIST
-----------

The TAP starts the BIST and reads back done and one pass bit for each macro. The controller drives
the ``A_BIST_*`` pins of all ten macros at once, one operation a cycle, and a collar beside each macro
compares its read data and keeps a fail flag. The test is March C- (w0; up r0 w1; up r1 w0; down r0
w1; down r1 w0; r0) over addresses 0 to 511, run once for each of the seven word data backgrounds of
a 64-bit word (the memory-testing lecture, section "Converting March Tests"): all zeros, then
0101..., 0011..., 00001111..., and so on to 32 zeros followed by 32 ones, each with its complement.
The 16-bit macros take the low 16 bits of each background. The collars of ``mask0`` and ``mask1``
hold ``A_BIST_MEN`` low and compare nothing above address 255, because those macros alias there.

The BIST ports leave the functional pins and their wrapper registers untested, and scan cannot see
through the macros. The BIST therefore ends with one pass through every macro's functional port:
each word is written with address-derived data under alternating bit masks and read back.

.. list-table::
   :header-rows: 1

   * - Phase
     - Core cycles
   * - hold and ``A_BIST_EN`` rise
     - 2
   * - March C- for seven backgrounds, 10 operations on 512 words each
     - 35,840
   * - ``A_BIST_EN`` fall and functional-port pass
     - about 1,030
   * - total, against a limit of 40,000
     - about 36,900

A BIST start first holds the data path in reset and forces ``A_MEN`` low in every wrapper.
``A_BIST_EN`` rises two cycles later and falls two cycles after the last BIST access, so no access is
ever made in the cycle before or after it changes, as the macro datasheet requires. The data path stays
in reset until ``rst_n``, so the first frame afterwards only reloads the background.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - all four at speed
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``bist``
     - all four at speed, BIST controller and collars active
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - ``core_clk`` and ``cam_clk`` at 25 MHz, timed together
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - ``capture``
     - as ``shift``
     - ``test_mode`` = 1 (``scan_en`` free)

The ``capture`` mode leaves ``scan_en`` free, so that its 16 ns tester budget is timed into the
``SCE`` pin of every scan flop and clock gate, setup and hold. That covers the change from shift to
capture and back, which no other mode can time. Nothing else in ``capture`` gains or loses a check,
because the flops' scan-data check does not depend on the enable, so the chain paths are timed there
as in ``shift``. The flow repairs ``capture`` after the clock tree along with the other modes. Its
hold repair puts delay cells near the root of the ``scan_en`` buffer tree, because the ``core_clk``
tree reaches its registers later than the short branches of that tree reach their enables.

Each mode has its own constraint file. Timing is signed off at ``slow_1p08V_125C`` with setup and hold,
and at ``fast_1p32V_m40C`` with hold, with 250 ps of setup and 50 ps of hold uncertainty and 5% OCV
derates in every mode. The chip is implemented flat as one level, so its flat timing is the sign-off
timing itself.

Floorplan
=========

The board of the previous analyzer is reused, so the camera and host buses keep its pin order on the
south edge, with their I/O supply pads. Those 47 pads set the die width:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - 47 south pads of 80 um and 12 spacers of 10 um beside supply pads
     - 3,880 um
   * - two corner cells of 180 um
     - 360 um
   * - bond pad and seal ring margin, 140 um a side
     - 280 um
   * - die width
     - 4,520 um
   * - core width (40 um inside the pad ring, room for the core ring)
     - 3,799.68 um (7,916 sites)

The core height follows from 52% utilization by cells and macros, measured at RTL freeze. The macros
cover 1.073 mm2 (five 784.48 x 191.34 um, two 784.48 x 118.78 um and three 236.8 x 191.34 um). After
scan flops and the placer's repair the cells cover 0.893 mm2, so the core needs
(0.893 + 1.073) / 0.52 = 3.780 mm2, which is 263 rows of 3.78 um, 994.14 um. The die is then
1,719.90 um high. Clock-tree and timing repair add to the cells later, so the utilization of the
routed layout is higher than 52%.

The macros stand in two rows with their pins, which are all on one edge, facing a logic band between
them:

* north row, pins down: ``bg0``, ``bg1``, a channel for the ``core_clk`` trunk and the north pads,
  ``bg2``, ``bg3``, ``deque``;
* south row, pins up: ``mask0``, ``mask1``, ``contour0``, ``contour1``, ``event``, between a gap of about
  350 um in the south-west corner beside the camera pads and a gap of 300 um in the south-east corner
  that holds ``host_if`` beside the host pads.

The camera capture registers and the FIFO are left free to the placer. Held in the south-west corner
by a region, the FIFO's read multiplexer overflowed global routing at the corner's top edge, and the
``cam_clk`` tree came out no smaller; free, they sit at the west end of the logic band. The TAP's
registers are kept in a region beside the west pads.

The north row has 3,375 um of macros, three 80 um channels and a 185 um channel for the clock trunk
between ``bg1`` and ``bg2``. The host output registers are kept in a placement region in the
south-east corner: left free, the placer pulled them over ``event`` towards the logic that feeds them,
and their unbuffered wires to the pads missed the host output budget by 3.2 ns.

The logic band holds the units in data-flow order from west to east: front end under the background
row, tracer above the join of ``mask0`` and ``mask1``, hull beside ``deque``, linker and event queue
beside ``event``, host interface towards the host pads. Every macro has a halo, and each BIST collar is
placed against its macro's pins.

.. list-table:: Pads
   :header-rows: 1

   * - Interface
     - Edge
     - Pads
   * - camera (``cam_clk``, ``cam_data``, ``cam_fval``, ``cam_lval``, ``cam_dval``)
     - south, west half, board order
     - 20
   * - host (``host_clk``, ``host_data``, ``host_valid``, ``host_ready``)
     - south, east half, board order
     - 19
   * - ``core_clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - north
     - 4
   * - SPI
     - east
     - 4
   * - TAP, ``tap_tck`` beside ``tap_tdo``
     - west
     - 5
   * - core supply, 6 VDD and 6 VSS
     - south 1 + 1, north 3 + 3, east 1 + 1, west 1 + 1
     - 12
   * - I/O supply, 4 IOVDD and 4 IOVSS
     - south 3 + 3, north 1 + 1
     - 8

Clock tree and power grid
=========================

The ``core_clk`` pad feeds a trunk down the north channel to the centre of the logic band, and a spine
along the band drives the leaf clusters. The memories hang on a tree of their own that leads the
register tree by about 1.2 ns, partly through delay buffers on the register trunk, which puts the
register tree's insertion delay near 2.5 ns at the slow corner. The ``cam_clk`` tree stays small (about
1.1 ns of insertion delay at the slow corner) for the 1 ns camera hold budget. The clock report of the
routed chip fails unless, at the slow corner, every memory leads the mean insertion delay of its
wrapper registers by 1.0 to 1.4 ns and no ``cam_clk`` flip-flop has more than 1.3 ns of insertion
delay. ``tap_tck`` has a small tree near the west pads,
and the ``tap_tdo`` register is clocked through one inverter taken straight from the ``tap_tck`` pad,
placed beside the ``tap_tdo`` pad, because TDO changes on the falling edge and has only 5 ns of its
20 ns budget left.

Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5 straps that also cross the
macros' Metal4 supply pins, and TopMetal1 and TopMetal2 straps and a core ring joined to the six VDD
and six VSS pads. Static IR drop must stay under 2% at 1.25 times the higher of dense-frame and
full-parallel BIST power, which is 1.6% at the workload's own power. Full-parallel BIST (ten macros
accessed every cycle) draws about 80 mW against about 30 mW for a dense frame, going by the macros'
Liberty, so the sign-off power and IR run uses the BIST run in the ``bist`` mode. Both workloads are
taken through the power analysis so that the choice rests on measured figures.

The core ring's two bands are 8 um wide, 4.5 um outside the core, and 5 um apart on both
TopMetal1 and TopMetal2, because the kit's recommended rule TM2.bR wants 5 um of space beside a
TopMetal2 line wider than 5 um over a parallel run of more than 50 um. The north and south supply
pads join the core ring through straps drawn as strips of at most 26 um,
because the kit wants a slit in any top-metal shape wider than 30 um. The GDS gets the seal ring and
a density fill as its last steps: Activ and GatPoly fill outside every cell outline, and Metal1 to
Metal4 fill at the kit's spacings, since the flow's own fill leaves the die under the kit's global
Activ, GatPoly, Metal1 and Metal2 densities.

Decoupling
----------

From revision 2.0 the free sites of the logic rows hold decoupling cells. They go in before detailed
routing, sg13g2_decap_8 first and then sg13g2_decap_4, and plain fillers take only the gaps narrower
than a decap_4. A decap cell is a thin-oxide NMOS and PMOS of 1 um gate length used as gate
capacitors between ``VDD`` and ``VSS``. The NMOS gate is on ``VDD`` over a channel at ``VSS`` and the
PMOS gate is on ``VSS`` over a channel at ``VDD``, so at 1.2 V both transistors are in inversion.

.. list-table:: Decap cells (estimates)
   :header-rows: 1

   * - Cell
     - NMOS W / L
     - PMOS W / L
     - Oxide bound
     - Simulated at 1.2 V
     - Area
   * - sg13g2_decap_4
     - 0.42 / 1 um
     - 1.0 / 1 um
     - 24.0 fF
     - 17.9 fF
     - 7.26 um2
   * - sg13g2_decap_8
     - 0.84 / 1 um, two fingers
     - 2.0 / 1 um, two fingers
     - 48.0 fF
     - 35.5 fF
     - 12.70 um2

Both capacitances are estimates. The oxide bound is Cox x W x L summed over the two transistors, with
the oxide thickness of the kit's thin-oxide models (2.24 nm NMOS, 1.97 nm PMOS, relative permittivity
3.9, which gives 15.4 and 17.5 fF/um2), and it leaves out overlap, fringe and junction capacitance.
The simulated figure is an AC small-signal analysis in ngspice of the kit's transistor netlist of the
cell, with the typical models at 25 C and 1.2 V across the cell. It includes overlap and fringe, and
it still comes out a quarter below the bound, because poly depletion and the depth of the inversion
layer add to the effective oxide thickness. It stays within 5% over the slow and fast models from
-40 C to 125 C and is the same at 1.14 V, so it holds over a 5% supply dip. The transistors' own
junctions are shorted, since source, drain and bulk sit on one rail, and the n-well's junction to the
substrate is not in the cell netlist. We use the simulated figures, so the routed 2.0 layout's
96,494 decap_8 and 8,492 decap_4 cells (1.287 mm2, floorplan check of the routed chip) hold

C_total = 96,494 x 35.5 fF + 8,492 x 17.9 fF = 3.58 nF.

One core cycle of 8.333 ns at 1.2 V draws a charge Q = P x T / V. For the core power P we take the
two workloads measured on the 2.0 layout at ``typ_1p20V_25C`` (integration notes, Power and IR drop). A 5% dip is
0.06 V, and over it the decap cells give up C_total x 0.06 V.

.. list-table:: Charge in one core cycle
   :header-rows: 1

   * - Workload
     - Core power
     - Run
     - Charge per cycle
     - Decap charge at a 5% dip, share of the cycle
   * - BIST, ``bist`` mode
     - 101.4 mW
     - sign-off ``power`` and ``ir``, clean run, commit 9d907df
     - 704 pC
     - 215 pC, 31%
   * - dense frames, ``func`` mode
     - 42.4 mW
     - sign-off ``power`` and ``ir`` alone on the same layout, in ``make views`` after the clean run
       of commit 9d907df
     - 295 pC
     - 215 pC, 73%

So the decap cells alone carry about a third of a BIST cycle's charge, and three quarters of a
dense-frame cycle's, within a 5% dip. Note that the powers are averages over many cycles. Within a cycle the current peaks just after the clock
edge.

RTL freeze
==========

The RTL is frozen at commit 6f04132. From here on an RTL change needs a reason from a report, a
review or a failing test. The outline above was measured at the freeze:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - logic cells (buffers and ties aside)
     - 32,964
   * - standard-cell area after scan and placement repair
     - 0.893 mm2
   * - macro area
     - 1.073 mm2
   * - core for 52% utilization
     - 3,799.68 x 994.14 um (263 rows), 3.777 mm2
   * - die
     - 4,520 x 1,719.90 um, 7.774 mm2

Revision 2.1
============

Revision 2.1 adds the queue-high flag (``STATUS[4]``), a revision bit that reads 1 (``STATUS[5]``) and
IDCODE version 4 (interface specification, Queue-high flag). It also bounds each frame's trace time,
leaving out the waits for a stalled host (Frame budget), closes a line's partial group in the front end without a wait (Front end), keeps
``STATUS[0]`` through the resets of the pixel domain (Resets) and times ``scan_en`` in the capture
mode (Modes). It is a new layout of every layer on the die of 2.0, with the same pads, floorplan,
spare-cell islands and decoupling cells, built by the same flow from the RTL in ``rtl/``.
