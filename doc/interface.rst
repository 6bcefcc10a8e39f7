=======================================
Kirkconnel-RTDC interface specification
=======================================

This is what a board designer, a host programmer or a test engineer sees of Kirkconnel-RTDC: its
pins, its SPI registers, its TAP, the records it sends and the rules for each port. Timing figures are
at the pins.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - async
     - chip reset, active low, at least 4 ``core_clk`` cycles
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in operation
   * - ``test_mode``
     - in
     -
     - scan test mode, 0 in operation
   * - ``cam_clk``
     - in
     -
     - camera pixel clock, at most 60 MHz
   * - ``cam_data[15:0]``
     - in
     - ``cam_clk``
     - two pixels: ``[7:0]`` at even ``x``, ``[15:8]`` at ``x + 1``; scan inputs ``[7:0]`` in test mode
   * - ``cam_fval``, ``cam_lval``, ``cam_dval``
     - in
     - ``cam_clk``
     - frame valid, line valid, data valid
   * - ``host_clk``
     - out
     -
     - forwarded host clock, ``core_clk`` / 2 (60 MHz)
   * - ``host_data[15:0]``
     - out
     - ``host_clk``
     - record data, 16 bits a transfer; scan outputs ``[7:0]`` in test mode
   * - ``host_valid``
     - out
     - ``host_clk``
     - the transfer on ``host_data`` is valid
   * - ``host_ready``
     - in
     - async
     - the host can take transfers
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - async
     - SPI slave, mode 0, ``spi_sclk`` at most 10 MHz
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI read data, driven at all times
   * - ``tap_tck``
     - in
     -
     - test clock, at most 20 MHz
   * - ``tap_tms``, ``tap_tdi``
     - in
     - ``tap_tck``
     - sampled on the rising edge
   * - ``tap_tdo``
     - out
     - ``tap_tck``
     - changes on the falling edge; low outside Shift-IR and Shift-DR
   * - ``tap_trst_n``
     - in
     - async
     - TAP reset, active low

The signal pads are sg13g2_IOPadIn and sg13g2_IOPadOut16mA cells. The core takes 1.2 V on six VDD and
six VSS pads, and the pads take 3.3 V on four IOVDD and four IOVSS pads.

Pin timing
----------

.. list-table::
   :header-rows: 1

   * - Pins
     - Reference
     - Budget
   * - camera inputs
     - ``cam_clk`` rising, at the pins
     - input delay 1 ns minimum, 7 ns maximum: data change no earlier than 1 ns and settle no later
       than 7 ns after the edge
   * - ``host_data``, ``host_valid``
     - ``host_clk`` rising, at the pins
     - output delay 7.5 ns: data valid at most 9.17 ns after the edge, and the 7.5 ns before the
       next rising edge are the host's for setup and board
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - ``tap_tck``
     - 20 ns
   * - scan inputs and outputs
     - ``core_clk`` at 25 MHz in test
     - 16 ns

``tap_tdo`` leaves the chip 5 ns after the falling ``tap_tck`` edge at most, which the constraints hold
for a board load of 2 pF. Every output is timed into 2 pF, the most that the output pads' Liberty
allows at the slow corner; a heavier board net needs a buffer on the board.

Camera port
===========

A pixel pair is taken at each rising ``cam_clk`` edge at which ``cam_fval``, ``cam_lval`` and
``cam_dval`` are all high. A frame starts with the first pair after ``cam_fval`` rises and ends when it
falls; a line starts with the first pair after ``cam_lval`` rises. Lines are sent top to bottom, pixels
left to right.

The length of the first line sets the region width ``W`` (at most 256 pixels), and the number of lines
sets ``H`` (at most 64). Pixels past column 255 and lines past the 64th are ignored. Every line should
have ``W`` pixels; a shorter one is padded with background. The padding takes one pixel clock for each
missing group of eight pixels (a partly missing group counts), so ``cam_lval`` must then stay low for
at least that many ``cam_clk`` cycles before the next line starts.

At 60 MHz a full 256 x 64 frame takes 8,192 pixel clocks. Frames may follow each other at up to 4,000
frames per second, that is one frame start every 250 us. The camera port never back-pressures the
camera: a frame that arrives while the chip still owns both mask buffers is dropped and counted.

While ``rst_n`` is low or ``CTRL.camera_reset`` is set, the camera port accepts nothing. A frame that is
in flight when either is asserted is lost; after ``camera_reset`` it is counted in ``DROP_COUNT`` and in
the next trailer.

Host port
=========

Every ``host_clk`` cycle in which ``host_valid`` is high carries one 16-bit transfer. The host samples
``host_data`` and ``host_valid`` on the rising edge of ``host_clk``. Four transfers make one 64-bit
queue word, most significant part first: ``[63:48]``, ``[47:32]``, ``[31:16]``, ``[15:0]``.

The four transfers of a word always come in four consecutive ``host_clk`` cycles. The chip starts a
word only when it sees ``host_ready`` high, through a two-flop synchronizer, so ``host_valid`` falls
only between words. After ``host_ready`` falls at the pin, at most 8 more transfers (the current word
and one more) can follow, so the host must have room for two words when it lowers ``host_ready``.

After any reset of the chip, and when a BIST starts, ``host_clk`` stops low after a complete high phase,
and ``host_valid`` is low at every later rising edge until at least four ``host_clk`` cycles after the
reset ends. ``host_clk`` runs again within five ``core_clk`` cycles after ``rst_n`` rises.
A host that sees ``host_valid`` fall after one, two or three transfers of a word therefore
drops that partial word and waits for a word with bit 63 set, the start of a record.

Records
=======

Each frame that the chip processes produces one record per accepted object, in object order, followed
by one trailer word. Bit 63 of a queue word is set only on the first word of a record or on a trailer.

Object record: three header words, then ``ceil(L / 21)`` chain-code words (none for a long object).

.. list-table:: Word 0
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1, first word of a record
   * - 62
     - 0, object record
   * - 61:46
     - frame number
   * - 45:42
     - object index in the frame, from 0
   * - 41:34
     - track number
   * - 33
     - 1 if the track starts in this frame
   * - 32
     - 1 if the contour is longer than 512 moves (no chain codes, hull figures 0)
   * - 31:20
     - contour length ``L`` in moves, saturating at 4095
   * - 19:5
     - area in pixels
   * - 4:0
     - 0

.. list-table:: Word 1
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 0
   * - 62:51
     - centroid ``x``, in 1/16 pixel
   * - 50:41
     - centroid ``y``, in 1/16 pixel
   * - 40:33
     - leftmost column
   * - 32:25
     - rightmost column
   * - 24:19
     - top row
   * - 18:13
     - bottom row
   * - 12:0
     - 0

.. list-table:: Word 2
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 0
   * - 62:47
     - twice the convex hull area, in pixels
   * - 46:33
     - hull perimeter, in 1/16 pixel
   * - 32:17
     - deformation ``1 - 2 * sqrt(pi * hull area) / hull perimeter``, in 1/65536
   * - 16:0
     - 0

A chain-code word holds 21 codes of 3 bits, the first in bits ``[2:0]``; bit 63 is 0 and unused codes
are 0. Code ``k`` of the record is the move from contour point ``k`` to point ``k + 1``, and the last
code returns to the start point, which is the object's first pixel in tile order. The codes are
Freeman directions with ``y`` growing downwards: 0 east, 1 north-east, 2 north, 3 north-west, 4 west,
5 south-west, 6 south, 7 south-east. The walk goes clockwise on the image.

.. list-table:: Trailer word
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1
   * - 62
     - 1, trailer
   * - 61:46
     - frame number
   * - 45:42
     - number of objects in the frame
   * - 41
     - overflow: the frame ended early, because the object table was full or the frame reached the
       trace-time bound, and objects may be left untraced
   * - 40:33
     - frames dropped between the previous processed frame and this one, saturating at 255
   * - 32:0
     - 0

A frame ends early in two cases: when ``MAX_OBJECTS`` (11) objects have been accepted and the tracer
finds another one, and when the tracer has worked on the frame for its trace-time bound (design
specification, Frame budget). Cycles in which the tracer waits because the host holds the event queue
full do not count towards the bound, so a host stall never ends a frame early. Only a mask crowded
with debris reaches the bound, such as several
hundred specks below ``MIN_AREA``. In both cases the records of the objects accepted so far are sent
as usual, and the trailer counts them and has the overflow flag set. The objects left untraced get no
record, and their cells can start new tracks in the next frame. Such a frame still keeps to the frame
budget, so no later frame is dropped for it.

Frame numbers count every frame start after a reset or a BIST, from 0, including dropped frames and frames
ignored while ``enable`` is 0. Frames sent while ``camera_reset`` is set are not numbered. The first
frame processed after a reset or a BIST only loads the background, so its only record is its trailer
with no objects.

The area, centroid and hull are taken over the object with its holes filled row by row. Objects
smaller than ``MIN_AREA`` pixels are left out and do not count. An object lying between another
object's leftmost and rightmost pixels on the same rows is taken as part of it.

SPI registers
=============

A transfer starts when ``spi_cs_n`` falls and carries a command byte and 16 data bits, most significant
bit first. ``spi_mosi`` is sampled on the rising edge of ``spi_sclk`` and ``spi_miso`` changes after the
falling edge (mode 0). The command byte is ``{read, address[6:0]}``, with read = 1 for a read. In a read,
``spi_miso`` carries the register during the 16 data bits; at other times it is 0. A write takes effect
when the 24th bit is taken; a transfer ended early writes nothing. ``spi_cs_n`` must stay high for at
least 4 ``core_clk`` cycles between transfers. While ``rst_n`` is low, transfers are ignored.

After ``rst_n`` rises, each port needs a few cycles before its logic leaves reset, because every
domain releases its reset through a two-flop synchronizer. A transfer that starts earlier may be
ignored, and is never taken in part:

.. list-table::
   :header-rows: 1

   * - Port
     - First transfer that is taken
   * - SPI
     - ``spi_cs_n`` falling 3 ``core_clk`` cycles or more after ``rst_n`` rises
   * - camera
     - ``cam_fval`` rising 4 ``core_clk`` and 3 ``cam_clk`` cycles or more after ``rst_n`` rises, or
       after the write that clears ``CTRL.camera_reset`` takes effect; both counts run from that point
   * - TAP
     - the first rising ``tap_tck`` edge after ``tap_trst_n`` rises
   * - BIST start
     - the rising ``tap_tck`` edge that ends Update-DR of ``BIST_START``, 3 ``core_clk`` cycles or more
       after ``rst_n`` rises; one while ``rst_n`` is low is ignored

.. list-table::
   :header-rows: 1
   :widths: 7 19 9 9 46 10

   * - Addr
     - Register
     - Access
     - Reset
     - Fields
     - Revision
   * - 0x00
     - ``ID``
     - RO
     - 0x4B43
     -
     - 1.0, 1.1, 2.0, 2.1
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0001
     - [0] ``enable``: frames are processed; [1] ``camera_reset``: holds the camera path in reset
     - 1.0, 1.1, 2.0, 2.1
   * - 0x02
     - ``THRESHOLD``
     - RW
     - 0x0014
     - [7:0] a pixel is foreground when it differs from the background by more than this
     - 1.0, 1.1, 2.0, 2.1
   * - 0x03
     - ``MIN_AREA``
     - RW
     - 0x0010
     - [14:0] smallest object area, in pixels, that gets a record
     - 1.0, 1.1, 2.0, 2.1
   * - 0x04
     - ``LINK_DISTANCE``
     - RW
     - 0x0010
     - [7:0] largest centroid movement, in pixels, that continues a track
     - 1.0, 1.1, 2.0, 2.1
   * - 0x05
     - ``STATUS``
     - RO, W1C
     - 0x0000
     - [0] pixel FIFO overflowed (write 1 to clear); [1] BIST done; [2] BIST passed on all ten macros;
       [3] background loaded since the last reset
     - 1.0, 1.1, 2.0
   * - 0x05
     - ``STATUS``
     - RO, W1C
     - 0x0020
     - [0] to [3] as before; [4] ``queue_high``: the event queue has had fewer than 32 free words
       (write 1 to clear); [5] reads 1
     - 2.1
   * - 0x06
     - ``FRAME_COUNT``
     - RO
     - 0x0000
     - trailers queued since reset, wrapping
     - 1.0, 1.1, 2.0, 2.1
   * - 0x07
     - ``DROP_COUNT``
     - RO
     - 0x0000
     - frames dropped since reset, saturating
     - 1.0
   * - 0x07
     - ``DROP_COUNT``
     - RO, WC
     - 0x0000
     - frames dropped since reset or since the last write, saturating
     - 1.1, 2.0, 2.1
   * - 0x08
     - ``FRAME_CYCLES``
     - RO
     - 0x0000
     - core cycles of the last frame from its last mask write to its trailer being queued, saturating
       at 65535
     - 1.0, 1.1, 2.0, 2.1
   * - 0x09
     - ``MAX_FRAME_CYCLES``
     - RO
     - 0x0000
     - the largest ``FRAME_CYCLES`` since reset
     - 1.0
   * - 0x09
     - ``MAX_FRAME_CYCLES``
     - RO, WC
     - 0x0000
     - the largest ``FRAME_CYCLES`` since reset or since the last write
     - 1.1, 2.0, 2.1
   * - 0x0A
     - ``BIST_RESULT``
     - RO
     - 0x0000
     - [9:0] pass bits of ``bg0``, ``bg1``, ``bg2``, ``bg3``, ``mask0``, ``mask1``, ``contour0``,
       ``contour1``, ``deque``, ``event``; [15] done; reads 0 until the BIST is done
     - 1.0, 1.1, 2.0, 2.1

Other addresses read 0 and ignore writes. Bits outside the fields read 0 and ignore writes. A frame
samples each setting once: ``THRESHOLD`` and ``enable`` at its first pixel, ``MIN_AREA`` when the
tracer takes its mask, and ``LINK_DISTANCE`` at its first object. A write of ``THRESHOLD`` or
``enable`` during a frame takes effect at the next frame; ``MIN_AREA`` and ``LINK_DISTANCE`` apply to
every frame that the tracer or the linker has not reached yet. The order of a write and a frame start
in the same cycle is free. Frames that arrive while ``enable`` is 0 are ignored and not counted as
dropped.

Queue-high flag
---------------

From revision 2.1, ``STATUS[4]`` (``queue_high``) tells the host that its reads fell behind before
any frame was lost. It is set at every ``core_clk`` edge at which the event queue has fewer than 32
of its 512 words free, counting the words reserved for a record being written as used. That is less
room than the largest record (28 words) with a small margin, so ordinary flow control never reaches
it: the densest frame queues 309 words, and a host that takes words only in the first 25 us of each
250 us frame leaves the bit at 0. Words already read from the queue for the host port count as
free: at most two waiting to be sent and the one being sent.
A write to ``STATUS`` with bit 4 set clears it, and a set in the
same cycle wins, as for bit 0. ``rst_n`` clears it, while a BIST and ``CTRL.camera_reset`` leave it as
it is. A BIST resets the queue, so the bit is not set while the data path is held.

``STATUS[5]`` reads 1 in revision 2.1 and 0 before, and ignores writes. A host on SPI alone therefore
knows whether bit 4 exists: on a 2.0 part bit 4 always reads 0, which must not be taken as "keeping
up".

Counters cleared by a write
---------------------------

From revision 1.1 a write of any value to ``DROP_COUNT`` or ``MAX_FRAME_CYCLES`` clears that
register to 0 (WC in the table), so that a host can measure the dropped frames and the worst frame
time over one experiment without a reset, which would also lose the background and the tracks. In
1.0 both registers are read-only and ignore writes. Revisions 2.0 and 2.1 keep the counters of 1.1
as they are. The SPI ``ID`` register reads 0x4B43 in all four revisions, so a tester tells them apart
by the version in the TAP's IDCODE: 1 in 1.0, 2 in 1.1, 3 in 2.0 and 4 in 2.1. A host on SPI alone
sees 2.1 by ``STATUS[5]``.

A read takes the register in the ``core_clk`` cycle in which the falling ``spi_sclk`` edge after the
command byte is seen, and a write takes effect in the cycle in which the rising edge of its 24th bit is
seen. Both edges pass the same two-flop synchronizer, so they are seen equally late. When a clear and
an update of the same register fall in the same cycle, the clear goes first:

.. list-table::
   :header-rows: 1

   * - Update in the clear's cycle
     - Register after the cycle
   * - a frame is dropped
     - ``DROP_COUNT`` = 1
   * - a trailer's time reaches ``MAX_FRAME_CYCLES``
     - ``MAX_FRAME_CYCLES`` = that frame's ``FRAME_CYCLES``

``MAX_FRAME_CYCLES`` takes each new ``FRAME_CYCLES`` one cycle after ``FRAME_CYCLES`` is loaded, which
is the first cycle in which a read returns it. A trailer queued in the clear's cycle, or in the cycle
before it, therefore sets the maximum after the clear, and one queued earlier is cleared with it. The
counters keep their reset behaviour: ``rst_n`` clears both. The data-path reset of a BIST clears
``FRAME_CYCLES``, ``MAX_FRAME_CYCLES`` and ``STATUS[3]`` and keeps ``FRAME_COUNT`` and
``DROP_COUNT``.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0001 and resets to
IDCODE. The chip has no boundary-scan register.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - ``IDCODE``
     - 32 bits: part 0x4B43, manufacturer field 0, and version 1 in revision 1.0 (0x14B43001),
       version 2 in revision 1.1 (0x24B43001), version 3 in revision 2.0 (0x34B43001) or version 4
       in revision 2.1 (0x44B43001)
   * - 0x8
     - ``BIST_START``
     - 1 bit, captures 0; an Update-DR with 1 starts the BIST
   * - 0x9
     - ``BIST_STATUS``
     - 12 bits, captured at Capture-DR: [0] done, [1] running, [11:2] pass bits in the order of
       ``BIST_RESULT``
   * - 0xF and all others
     - ``BYPASS``
     - 1 bit, captures 0

Data shift out least significant bit first. A BIST takes about 36,900 ``core_clk`` cycles, at most
40,000. The chip holds its data path in reset from the start of a BIST until the next ``rst_n``, so a
test sequence is: start the BIST, poll ``BIST_STATUS`` until done, read the pass bits, then pulse
``rst_n``. Until the next ``rst_n`` a further ``BIST_START`` is ignored, during a BIST or after it.
``tap_trst_n`` does not stop a BIST, and
the results stay readable until ``rst_n``.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - SPI write during a frame
     - The register changes at once; the frame in progress keeps the value it sampled, as above.
   * - BIST start in the middle of a frame
     - The data path is held in reset at once, the frame is lost with no trailer, ``host_valid`` falls
       as after a reset, no test data reaches the host, and the next frame after ``rst_n`` only loads
       the background.
   * - Host stalls until the event queue is full
     - No new record is started; the tracer waits, both mask buffers fill, and later frames are
       dropped and counted until the host drains the queue. No record is cut or lost.
   * - Mask buffer swap while the tracer is busy
     - The front end fills the other buffer; the tracer takes buffers in the order they were filled.
       With both full, the next frame is dropped.
   * - ``camera_reset`` and ``rst_n`` together
     - ``rst_n`` wins; ``camera_reset`` returns to 0 with the other settings.
   * - ``tap_trst_n`` during a BIST
     - The BIST runs on; its status is read after the TAP is set up again.
   * - ``host_ready`` falling inside a word
     - The word finishes; at most one further word follows.
   * - ``STATUS`` write clearing bit 0 or bit 4 in a cycle that sets it (2.1 for bit 4)
     - The set wins: the bit reads 1 afterwards, and a later write of 1 clears it.
