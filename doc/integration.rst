=================================
Kirkconnel-RTDC integration notes
=================================

Kirkconnel-RTDC is a die of 4,520 x 1,719.90 um in IHP SG13G2, as wide as its 47 south pads need.
Its core, with ten SRAM macros and about 33,000 logic cells, runs from 1.2 V, and a ring of 72 pads
talks to the board at 3.3 V. The camera and host buses share the south edge in the pin order of the
previous analyzer's board. The core clock, reset and scan control pads are on the north edge, the
SPI slave on the east edge and the TAP on the west edge. How the chip works is in the design
specification, and its pins, registers and records are in the interface specification. These notes
add what package, board and test engineers need from the routed chip.

Four revisions exist, and they share the die, the pads and their order, the macro places, the power
grid, the clock structure and the modes. A tester tells them apart by the version in the TAP's
``IDCODE``, since the SPI ``ID`` register reads 0x4B43 in all four. A host on SPI alone sees 2.1 by
``STATUS[5]``, which reads 1 there and 0 in every earlier revision.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 10 18 50 22

   * - Revision
     - State
     - Layout
     - ``IDCODE``
   * - 1.0
     - release 1.0
     - the first layout
     - 0x14B43001 (version 1)
   * - 1.1
     - release 1.1
     - ECO 1 on the routed 1.0 database. A write clears ``DROP_COUNT`` and ``MAX_FRAME_CYCLES``. It
       adds 154 cells among the logic and keeps every other cell's place, the pins and the clock tree.
     - 0x24B43001 (version 2)
   * - 2.0
     - release 2.0, commit 9d907df
     - a new layout of every layer, with 1.1's function in the RTL, spare-cell islands and decoupling
       cells
     - 0x34B43001 (version 3)
   * - 2.1
     - signed off, not released
     - a new layout of every layer on the 2.0 die, with the same islands and decaps: ``STATUS[4]``
       (``queue_high``), ``STATUS[5]`` (reads 1), the trace-time bound (which leaves out waits for a
       stalled host), a front end that keeps up with lines of two pixels, ``STATUS[0]`` kept through
       pixel-domain resets, and ``scan_en`` timed in capture
     - 0x44B43001 (version 4)

These notes describe revision 2.0, and revision 2.1 where a section says so; the README gives 2.1's
sign-off figures. Revision 1.1 meets the same timing in every mode as 1.0 (ECO 1
run record), and the figures of 1.0 that changed in 2.0 are compared in the revision 2.0 run record,
section 1.0 against 2.0. The hand-off views of 1.1 are built in ``build/handoff_eco1/`` at its
release commit.

Every figure below comes from the clean run of commit 9d907df (the 2.0 sign-off for short) unless
its table names another run. That run rebuilt the 2.0 layout from an empty build folder and signed
it off, SIGNOFF PASS in every mode and corner, with every own check passing. The die, the pads, their order and the supply pads are the same as in 1.0. The pad table
below was regenerated from the 2.0 layout and matches 1.0's row for row. Figures marked 1.0 come
from the clean run of commit 77fc594, which signed off the 1.0 layout.

Die
===

.. list-table:: Die
   :header-rows: 1
   :widths: 24 52 24

   * - Item
     - Value
     - Run
   * - Die outline
     - 4,520 x 1,719.90 um (7.774 mm2), lower-left corner at (0, 0)
     - routed DEF of 2.0
   * - Core area
     - (360, 362.88) to (4,159.68, 1,357.02) um
     - routed DEF of 2.0
   * - Seal ring
     - a band from 25 to 36.4 um inside the die edge, all round
     - seal-ring GDS of the same build
   * - Pad cells
     - 80 x 180 um, from 140 to 320 um inside the die edge (corner cells 180 x 180 um)
     - routed DEF of 2.0
   * - Bond pads
     - 72 of 70 x 70 um with their ports on TopMetal2, centres 105 um inside the die edge
     - routed DEF of 2.0
   * - Bond pad pitch
     - 80 um, and 90 um on either side of a supply pad
     - routed DEF of 2.0

The seal ring comes from the kit's own script, sized to the die, so it lies inside the die outline
and the outline is the edge of the layout. The 140 um between the die edge and the pad cells holds
the seal ring and the bond pads.

All coordinates in these notes are in um from the die's lower-left corner, seen from above as in the
layout (top metal towards the viewer). Seen that way the south edge is at the bottom, its 47 pads
run west to east in the board order, and ``cam_clk`` is the leftmost pad. The layout carries no
orientation mark or logo. The port names are pin labels on TopMetal2 at the bond pad centres, which
do not show on silicon, so the die is told apart by its pad ring. Only the south edge is full of
pads, and the six-pad clock group on the north edge sits just west of the centre.

Pad ring
========

The pad ring script places the pads edge by edge as the design specification's section Floorplan
lays out. It puts a 10 um spacer on both sides of every supply pad, because a supply pad breaks the
kit's spacing rules where it abuts another pad. Each pad gets a bond pad just outside it, centred on
the pad, and the bond pad is the chip's port for that signal or supply. Signal inputs are
sg13g2_IOPadIn cells and outputs sg13g2_IOPadOut16mA cells. There are no bidirectional pads.

The table is generated from the routed DEF by ``make pad-table``, which reads the layout as it
stands (``make gds`` builds it). The script pairs every pad with the bond pad beside it, checks that
the bond pad lies under a port of the same net, and fails on any pad without exactly one bond pad.
Pads are numbered counter-clockwise from the south-west corner, seen from above. The numbers belong
to this table and are not a package pin numbering, which has not been made.

.. include:: pads.rst

Supplies
========

.. list-table:: Supplies (pads from the routed DEF of 2.0, voltage ranges from the corners of
   the 2.0 sign-off)
   :header-rows: 1
   :widths: 12 12 18 28 30

   * - Net
     - Nominal
     - Timed over
     - Pads
     - Feeds
   * - ``VDD``
     - 1.2 V
     - 1.08 to 1.32 V
     - 6: south 1, north 3, east 1, west 1
     - core cells, SRAM macros, the core side of the pad cells
   * - ``VSS``
     - 0 V
     - 
     - 6, paired with the ``VDD`` pads
     - core ground
   * - ``IOVDD``
     - 3.3 V
     - 3.0 to 3.6 V
     - 4: south 3, north 1
     - output drivers and input protection of the pad cells
   * - ``IOVSS``
     - 0 V
     - 
     - 4: south 3, north 1
     - I/O ground

The pad cells join four supply rings round the die by abutment, so every supply pad feeds its ring
all the way round. The core ring inside the pads, two bands of 8 um on TopMetal1 and TopMetal2,
5 um apart, is strapped to the six ``VDD`` and six ``VSS`` pads only. Timing is signed off at ``slow_1p08V_125C`` (I/O at 3.0 V), ``typ_1p20V_25C`` (3.3 V) and
``fast_1p32V_m40C`` (3.6 V), which sets the voltage ranges above and a temperature range from -40 C
to 125 C. In revisions 1.0 and 1.1 the core has no decoupling cells, and its on-chip decoupling is
only what the cells, macros and grid hold by themselves. Revision 2.0 fills the free sites of its
rows with decap cells (see Decoupling cells).

No power-up order has been analysed. We bring both supplies up with ``rst_n`` held low and release
it only once both are stable and ``core_clk`` runs.

The input cells have no pull-up or pull-down, so the board must drive or tie every input. In
operation ``scan_en`` and ``test_mode`` are tied low. A board without a JTAG probe should hold
``tap_trst_n`` low, which keeps the TAP in Test-Logic-Reset with ``tap_tdo`` low. The kit's netlist
of sg13g2_IOPadIn supplies the cell's first inverter from ``VDD``, so its switching point follows
the 1.2 V core supply and not ``IOVDD``. Its input thresholds have not been simulated.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 30 22 34

   * - Clock
     - Source
     - Frequency
     - Clocks inside the chip
   * - ``core_clk``
     - board clock (north pad), or the tester in scan and BIST
     - 120 MHz (25 MHz in scan)
     - every register of the core and the memories
   * - ``cam_clk``
     - the camera's Camera Link deserializer (south pad), or the tester in scan
     - at most 60 MHz (25 MHz in scan)
     - the camera interface and the write side of the pixel FIFO
   * - ``tap_tck``
     - JTAG probe or tester (west pad)
     - at most 20 MHz
     - the TAP
   * - ``host_clk``
     - ``core_clk`` / 2, generated inside (south output pad)
     - 60 MHz
     - none, it is forwarded to the host with the data
   * - ``spi_sclk``
     - SPI master (east pad)
     - at most 10 MHz
     - none, ``core_clk`` oversamples it

``core_clk``, ``cam_clk`` and ``tap_tck`` are asynchronous to each other, and the board may run them
from unrelated sources. Each is timed with a 50% duty cycle and 250 ps of setup uncertainty. There
is no separate jitter budget, so board clock jitter must fit inside that uncertainty. The duty cycle
of ``tap_tck`` matters more than the others, because ``tap_tdo`` is launched on the falling edge
(see Board budgets). ``host_clk`` stops low after a reset and when a BIST starts, as the interface
specification's section Host port describes.

Resets
======

The four resets act on different parts of the chip, and each can be used alone. The design
specification's section Resets gives their full effect. In short:

.. list-table:: Resets
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Driven by
     - Effect alone
   * - ``rst_n``
     - board, active low, at least 4 ``core_clk`` cycles
     - Resets everything but the TAP. Settings return to their reset values, BIST results clear, a
       frame in flight is lost, and the next frame only loads the background.
   * - ``tap_trst_n``
     - board or JTAG probe, active low
     - Resets the TAP alone (Test-Logic-Reset, IDCODE selected). A running BIST and the data path go
       on.
   * - ``CTRL.camera_reset``
     - SPI write to ``CTRL`` bit 1
     - Holds the camera interface and the pixel FIFO in reset. The frame in flight is dropped and
       counted, and the background is kept.
   * - BIST hold
     - a BIST start through the TAP
     - Holds the data path from the FIFO's read side to the host interface in reset until the next
       ``rst_n``.

``rst_n`` is asserted asynchronously and released through a synchronizer in each clock domain. The
host interface takes its reset synchronously, so ``core_clk`` must run while ``rst_n`` is low. After
the release the SPI port takes a transfer whose ``spi_cs_n`` falls 3 or more ``core_clk`` cycles
later, and the camera port a frame whose ``cam_fval`` rises 4 ``core_clk`` and 3 ``cam_clk`` cycles
or more later (interface specification, section SPI registers). When ``tap_trst_n`` is released,
``tap_tms`` must be high so that the TAP stays in Test-Logic-Reset. In test mode every internal
reset follows the ``rst_n`` pad directly, so the tester holds ``rst_n`` high through shift and
capture.

Board budgets
=============

Every budget is at the chip's pins. The interface specification's section Pin timing states them,
and the constraints of each mode hold them at every sign-off corner.

.. list-table:: Pin budgets (slack in the 2.0 sign-off, ``func`` mode, the tester rows in the
   ``shift`` and ``capture`` modes)
   :header-rows: 1
   :widths: 22 16 36 26

   * - Pins
     - Reference
     - Budget at the pins
     - Sign-off slack
   * - ``cam_data``, ``cam_fval``, ``cam_lval``, ``cam_dval``
     - ``cam_clk`` rising
     - change no earlier than 1 ns and settle no later than 7 ns after the edge
     - setup +6.884 ns (``cam_data[10]``, slow corner), hold +1.236 ns (``cam_dval``, fast corner)
   * - ``host_data``, ``host_valid``
     - ``host_clk`` rising
     - valid 9.17 ns after the edge at most, leaving 7.5 ns before the next rising edge for the
       host's setup and the board (output delay 7.5 ns), and held until the next rising edge (0 ns
       hold)
     - output setup +2.856 ns (``host_data[4]``, slow corner), output hold +0.658 ns
       (``host_data[15]``, fast corner)
   * - ``tap_tms``, ``tap_tdi``
     - ``tap_tck`` rising
     - settle 20 ns after the edge at most
     - setup +27.105 ns (``tap_tms``, slow corner), hold +0.176 ns (``tap_tdi``, fast corner)
   * - ``tap_tdo``
     - ``tap_tck`` falling
     - valid 5 ns after the falling edge at most (20 ns before the next rising edge)
     - +0.213 ns setup, the chip's worst path
   * - tester inputs in scan (``cam_data``, ``cam_fval``, ``cam_lval``, ``cam_dval``)
     - the 25 MHz tester clock
     - 16 ns
     - at least +0.085 ns hold
   * - ``scan_en``
     - the 25 MHz tester clock
     - change no earlier than the edge and settle no later than 16 ns after it, timed in the
       ``capture`` mode
     - setup +11.77 ns (slow corner), hold +0.26 ns (fast corner), see below
   * - tester outputs in scan (``host_data``, ``host_valid``, ``host_clk``)
     - the 25 MHz tester clock
     - 16 ns
     - output hold +2.124 ns (``host_data[1]``, fast corner)
   * - ``rst_n``, ``host_ready``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - asynchronous
     - none at the pins (see below)
     - 

Only the ``capture`` mode times ``scan_en``, because every other mode holds it by case analysis. It
reaches the ``SCE`` pin of every scan flop and clock gate (9,755 pins in the 2.1 layout).
The 2.1 sign-off from a clean checkout of ac05b85 passes ``capture`` at every corner.
Read from the layout and parasitics of the earlier sign-off of 5ff34f1, whose placement is the same,
in an OpenROAD session of our own, with the capture constraints
and propagated clocks, the worst ``scan_en`` setup slack is +11.77 ns at the slow corner, into the
``SCE`` pin of a hull register (+12.90 ns into the pixel FIFO), and the worst hold slack is +0.26 ns
at the fast corner and +0.75 ns at the slow corner, both into a spare flop. ``test_mode``
is held in every mode, so the tester sets it before the first shift and keeps it steady.

The budgets include no board skew. At the fast corner the host outputs change only 0.658 ns after
``host_clk`` at the pins, and that margin must cover the host's own hold time and any skew between
the ``host_clk`` trace and the data traces, so we route the host bus as a matched group. Skew
between ``cam_clk`` and the camera bus likewise comes out of the camera's 1 ns hold budget.

Every output is timed into 2 pF, the most that the 16 mA output pad's slow-corner Liberty allows
(2.095 pF at a 1.2 ns transition). The worst output transition in the sign-off is 1.175 ns on
``host_data[6]``. A heavier board net needs a buffer on the board. ``tap_tdo`` keeps only 0.213 ns
of its 5 ns, so at 20 MHz a TDO net over 2 pF, or a ``tap_tck`` high phase longer than half the
period, takes more than that margin.

The sign-off models every input as driven by a strong buffer (sg13g2_buf_4), that is with sharp
edges. Board drivers with slow edges, long unterminated traces or series resistors that slow the
edge are not covered, and the camera and TAP budgets assume edges at least as fast.

The SPI pins pass through two-flop synchronizers on ``core_clk``, so their timing is set by the
oversampling and not by a constraint. Reading the RTL and the constraints gives the following.
``spi_mosi`` must be stable from one ``core_clk`` cycle before to two cycles after each rising
``spi_sclk`` edge, which a mode 0 master meets by changing it on the falling edge. ``spi_cs_n``
must fall at least one ``core_clk`` cycle before the first rising ``spi_sclk`` edge and rise at
least two cycles after the last one. ``spi_miso``
changes two to three ``core_clk`` cycles after the falling ``spi_sclk`` edge, plus at most 8.333 ns
of output path and about 2.5 ns of clock insertion delay at the slow corner, so it is valid about 36
ns after the falling edge. At 10 MHz that leaves the master about 14 ns for its own setup and the
board. ``spi_cs_n`` must stay high for at least 4 ``core_clk`` cycles between transfers. These SPI
figures are derived, not measured by a timing run.

``host_ready`` is synchronized too. When the host lowers it, up to 8 more transfers (two queue
words) can follow, so the host must still have room for them. A camera line shorter than the first
line of its frame needs a longer line blanking, as the interface specification's section Camera port
explains.

Bring-up
========

The steps below take a new board from power-up to its first records. The settings' meaning and the
record formats are in the interface specification, sections SPI registers and Records.

#. Tie ``scan_en`` and ``test_mode`` low, hold ``rst_n`` and ``tap_trst_n`` low with ``tap_tms``
   high, and apply ``VDD`` and ``IOVDD``.
#. Start ``core_clk`` at 120 MHz, and ``cam_clk`` if the camera is ready. Keep ``rst_n`` low for at
   least 4 ``core_clk`` cycles once the clock runs, then release it. Release ``tap_trst_n``.
#. Check the TAP. An IR scan captures 0001, and a 32-bit DR scan after Test-Logic-Reset reads the
   IDCODE.
#. Check the SPI port (mode 0, at most 10 MHz) by reading ``ID`` and the reset values of the
   settings.
#. Write ``THRESHOLD``, ``MIN_AREA`` and ``LINK_DISTANCE`` if the reset values do not suit the
   optics. A write of ``THRESHOLD`` takes effect at the next frame, and one of ``MIN_AREA`` or
   ``LINK_DISTANCE`` at every frame that the tracer or the linker has not reached yet.
   ``CTRL.enable`` is 1 after reset.
#. Raise ``host_ready`` and start the camera. The first frame after any reset or BIST only loads
   the background, so its only record is a trailer with no objects, and ``STATUS`` bit 3 sets.
#. From the second frame on, objects give records. ``FRAME_COUNT`` counts trailers, and
   ``DROP_COUNT`` should stay at 0 at up to 4,000 frames per second while the host keeps up.
   ``MAX_FRAME_CYCLES`` shows the worst frame's tracing time against the 21,808 cycles that the
   frame budget allows. On revisions 1.1 and 2.0 a write of any value to either register clears it,
   which starts a new measurement without a reset.

.. list-table:: Expected readings at bring-up
   :header-rows: 1
   :widths: 36 24 40

   * - Reading
     - Value
     - Checked by
   * - TAP IR capture
     - 0001
     - bench ``test=bist``
   * - TAP ``IDCODE``
     - 0x14B43001 in revision 1.0, 0x24B43001 in 1.1, 0x34B43001 in 2.0
     - bench ``test=bist`` of each revision
   * - SPI read of ``ID``: command byte 0x80, then 16 bits
     - 0x4B43
     - bench ``test=settings``
   * - ``CTRL``, ``THRESHOLD``, ``MIN_AREA``, ``LINK_DISTANCE`` after reset
     - 0x0001, 0x0014, 0x0010, 0x0010
     - bench ``test=settings``
   * - ``STATUS`` after reset
     - 0x0000
     - bench ``test=settings``
   * - first queue word (trailer of frame 0, no objects)
     - 0xC000000000000000, sent as 0xC000, 0x0000, 0x0000, 0x0000
     - frame 0 of every bench case
   * - trailer of frame 1 with no objects
     - 0xC000400000000000
     - from the trailer format

An SPI write is the command byte with bit 7 clear followed by the 16-bit value, most significant bit
first. For example, a threshold of 30 is written as the bytes 0x02, 0x00, 0x1E.

Production test
===============

Production test has two parts. Scan covers the logic, and the memory BIST covers the ten SRAM macros
with their wrappers. The TAP has no boundary-scan register, so the board's connections to the chip
cannot be tested through it.

Scan
----

Full scan has eight chains of every flip-flop in the core and pixel domains except the TAP's. Each
chain starts on pixel-clock flops, passes one lockup latch, and ends on core-clock flops. The scan
description in the hand-off views gives every element in order, the scan pins and the lockup
latches. The 90 spare flops of 2.0 are in the chains too (see Spare cells), so each chain holds
1,193 or 1,194 flops, against 1,182 or 1,183 in 1.0 and 1.1.

.. list-table:: Scan chains (scan description of the 2.0 layout)
   :header-rows: 1
   :widths: 12 20 20 16 16 16

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - of which on ``cam_clk``
     - Lockup latches
   * - 0
     - ``cam_data[0]``
     - ``host_data[0]``
     - 1,193
     - 15
     - 1
   * - 1
     - ``cam_data[1]``
     - ``host_data[1]``
     - 1,194
     - 40
     - 1
   * - 2
     - ``cam_data[2]``
     - ``host_data[2]``
     - 1,193
     - 95
     - 1
   * - 3
     - ``cam_data[3]``
     - ``host_data[3]``
     - 1,194
     - 95
     - 1
   * - 4
     - ``cam_data[4]``
     - ``host_data[4]``
     - 1,193
     - 91
     - 1
   * - 5
     - ``cam_data[5]``
     - ``host_data[5]``
     - 1,194
     - 16
     - 1
   * - 6
     - ``cam_data[6]``
     - ``host_data[6]``
     - 1,193
     - 1
     - 1
   * - 7
     - ``cam_data[7]``
     - ``host_data[7]``
     - 1,194
     - 1
     - 1
   * - all
     -
     -
     - 9,548
     - 354
     - 8

The tester sets ``test_mode`` to 1 and drives ``core_clk`` and ``cam_clk`` from one 25 MHz clock
with the same waveform, because the chains cross from one clock tree to the other. ``scan_en`` is 1
for shift and 0 for the capture cycle, ``rst_n`` stays high, and ``tap_trst_n`` stays low (the TAP
is not in the chains). A lockup latch adds no shift cycle, so a load or unload takes as many cycles
as the longest chain has flops, 1,194 cycles (47.8 us at 25 MHz), against 1,183 cycles (47.3 us) in
1.0 and 1.1. Shift and capture through every chain, spare flops included, pass in the shift
simulation of the 2.0 final netlist (``make scan-sim-final``). No test patterns have been generated,
so the pattern count, the test time and the fault coverage are open.

Memory BIST
-----------

The BIST runs at speed, so the tester supplies ``core_clk`` at 120 MHz, holds ``test_mode`` and
``scan_en`` low, and releases ``rst_n`` before it starts. It is started and read through the TAP
with ``tap_tck`` at up to 20 MHz. The start reaches the core only while ``core_clk`` runs faster than
``tap_tck``, six times faster at these clocks. Data shift least significant bit first, and the 4-bit
instruction codes are those of the interface specification's section TAP.

.. list-table:: BIST through the TAP
   :header-rows: 1
   :widths: 8 52 40

   * - Step
     - TAP action
     - Expected
   * - 1
     - ``tap_trst_n`` low then high with ``tap_tms`` high, then to Run-Test/Idle
     - 
   * - 2
     - IR scan of ``BIST_START`` (0x8), then a 1-bit DR scan with ``tap_tdi`` = 1
     - the DR captures 0, and the BIST starts at Update-DR
   * - 3
     - IR scan of ``BIST_STATUS`` (0x9), 12-bit DR scan
     - 0x002 (running) while the BIST runs
   * - 4
     - repeat the DR scan until bit 0 (done, the first bit out) reads 1
     - done within 40,000 ``core_clk`` cycles (333 us)
   * - 5
     - 12-bit DR scan of ``BIST_STATUS``
     - 0xFFD: done, not running, ten pass bits
   * - 6
     - pulse ``rst_n`` low
     - ``BIST_STATUS`` reads 0x000 again

A tester may also wait 40,000 ``core_clk`` cycles and read once. A failing macro shows as a 0 in its
pass bit, ``BIST_STATUS`` bit 2 for ``bg0`` up to bit 11 for ``event``, in the order of the
interface specification's ``BIST_RESULT`` register. Over SPI, ``BIST_RESULT`` reads 0x83FF and
``STATUS`` 0x0026 after a passing BIST, and ``STATUS`` reads 0x0020 while it runs (0x0006 and 0x0000
before revision 2.1, which has ``STATUS[5]``). A second
``BIST_START`` during a BIST is ignored, and ``tap_trst_n`` does not stop it. The data path stays
held until ``rst_n``, after which the first frame only loads the background.

.. list-table:: BIST results
   :header-rows: 1
   :widths: 44 22 34

   * - Figure
     - Value
     - Run
   * - BIST length, start to done seen through the TAP
     - 36,925 cycles (307.7 us), limit 40,000
     - 2.0 sign-off
   * - Readout of the steps above, on the RTL and on the final netlist
     - as expected, every macro passes
     - bench ``test=bist`` and sign-off ``gatesim``, 2.0 sign-off
   * - Planted fault: ``A_WEN`` of ``bg0`` stuck at 0
     - caught by the BIST
     - sign-off ``faults``, 2.0 sign-off

Power and IR drop
=================

Power is measured at ``typ_1p20V_25C`` with activity from the bench on the final netlist, for both
workloads that the design review names. Full-parallel BIST, with all ten macros accessed every
cycle, sets the grid's load. Dense frames are the normal worst case in operation. The IR drop is the
static drop from the ``VDD`` and ``VSS`` bond pads to the worst cell, against the specification's
1.6%.

.. list-table:: Power and IR drop
   :header-rows: 1
   :widths: 20 22 16 18 24

   * - Workload
     - Window
     - Core power
     - Static IR drop
     - Run
   * - BIST, ``bist`` mode
     - 121,369 to 429,060 ns of bench ``test=bist``
     - 101.4 mW (macros 56.0, registers 29.0, clock 11.3)
     - 0.467% (5.60 mV) on ``VDD``, 0.479% (5.75 mV) on ``VSS``
     - sign-off ``power`` and ``ir``, 2.0 sign-off
   * - dense frames, ``func`` mode
     - 160,752 to 1,727,180 ns of bench ``test=workload``
     - 42.4 mW (registers 24.0, clock 11.3, macros 3.5)
     - 0.234% (2.81 mV) on ``VDD``, 0.222% (2.67 mV) on ``VSS``
     - sign-off ``power`` and ``ir`` alone on the 2.0 layout, made by ``make views`` after the clean
       run of commit 9d907df

For the board these give an average ``VDD`` current of 84.5 mA during a BIST and 35.4 mA in dense
operation, or 14.1 mA and 5.9 mA for each of the six ``VDD`` pads if they
share it evenly. The ``IOVDD`` current was not analysed. The host bus sets an upper estimate: 17
data and valid outputs that change at most once per ``host_clk`` cycle and ``host_clk`` itself,
each into 2 pF at 3.3 V, draw at most 17 x 2 pF x (3.3 V)^2 x 30 MHz + 2 pF x (3.3 V)^2 x
60 MHz = 12.4 mW, or 3.8 mA. This is an estimate and not a run, and it leaves out the pad cells' own
current.

Decoupling cells
================

In revision 2.0 the free sites of the core rows hold decap cells, sg13g2_decap_8 and sg13g2_decap_4,
each a pair of thin-oxide gate capacitors between ``VDD`` and ``VSS``. They lie wherever placement
left sites free, in the logic band and in the row areas outside it. The filler placement puts them
in before detailed routing and takes the widest cell first, so the router sees their Metal1 and
keeps its wires clear of it. Plain filler cells (sg13g2_fill_2 and sg13g2_fill_1) take only the gaps
narrower than 4 sites.

.. list-table:: Decap and filler cells (routed DEF of 2.0)
   :header-rows: 1
   :widths: 40 30 30

   * - Cell
     - Cells
     - Area
   * - sg13g2_decap_8
     - 96,494
     - 1.225 mm2
   * - sg13g2_decap_4
     - 8,492
     - 0.062 mm2
   * - sg13g2_fill_2 and sg13g2_fill_1
     - 19,736
     - 

Together the decap cells hold about 3.58 nF between ``VDD`` and ``VSS``. This is an estimate from
each cell's simulated capacitance in the design specification's section Decoupling, which also
compares it with the charge that one core cycle draws, and it has not been measured on the layout.
The router finished the 2.0 layout with no violation, and the DRC of its GDS in the 2.0 sign-off
found no marker with the main and density rules (sign-off ``drc``, 3 of 3 items), beside a decap
or elsewhere. The kit's extra rules found none either, in a whole sign-off of their own on the
release GDS (release 2.0 run record).

Spare cells
===========

Revision 2.0 holds 45 islands of spare cells, so that a later ECO can change the logic in metal
alone. Revisions 1.0 and 1.1 hold none, which is why ECO 1 added its cells to the base layers.

Forty-two islands stand in three tiers along the logic band, the core between the macro rows
(y = 521.66 to 1,125.68 um). The tiers are at about y = 620, 820 and 1,021 um, and each holds 14
islands about 271 um apart, from x = 478 to 4,006 um. The other three stand in the row areas outside
the band: the south-west gap below the band and west of ``mask0`` (near 498, 438 um), the clock
channel between ``bg1`` and ``bg2`` on the north side (at the channel's centre), and the host corner
in the south-east (near 3,904, 503 um). The flow computes these places after the first global
placement from the macros' extent and the row areas, and fixes them. In the 2.0 layout the
farthest logic cell lies 235.1 um from the centre of its nearest island (Manhattan distance),
against the floorplan check's limit of 250 um. ``make final-picture`` also draws a map of the
islands over the core, ``kirkconnel_spares.png`` beside the routed DEF.

Each island is two rows about 36 um wide, with the flops in the lower row and the gates and tie
cells above them. Its cells are named ``spare_<N>_<role>`` (for example ``spare_12_nand2_0``,
``spare_12_dff_1``, ``spare_12_tielo_0``), and its tie nets ``spare_<N>_low_<k>`` and
``spare_<N>_high_<k>``.

.. list-table:: Contents of one island
   :header-rows: 1
   :widths: 30 16 54

   * - Cell
     - Count
     - Roles
   * - sg13g2_inv_2
     - 2
     - ``inv_0``, ``inv_1``
   * - sg13g2_nand2_1
     - 2
     - ``nand2_0``, ``nand2_1``
   * - sg13g2_nor2_1
     - 2
     - ``nor2_0``, ``nor2_1``
   * - sg13g2_a21oi_1
     - 1
     - ``a21oi_0``
   * - sg13g2_o21ai_1
     - 1
     - ``o21ai_0``
   * - sg13g2_mux2_1
     - 1
     - ``mux2_0``
   * - sg13g2_xor2_1
     - 1
     - ``xor2_0``
   * - sg13g2_buf_4
     - 1
     - ``buf_0``
   * - sg13g2_sdfrbpq_1
     - 2
     - ``dff_0``, ``dff_1``
   * - sg13g2_tielo
     - 2
     - ``tielo_0``, ``tielo_1``
   * - sg13g2_tiehi
     - 2
     - ``tiehi_0``, ``tiehi_1``
   * - all
     - 17
     - 

The 45 islands hold 765 cells of 11,921 um2, which take the core utilization of the routed 2.0
layout from 52.9% to 53.3%.

Every input of a spare gate is tied to a tie cell of its own island, alternately low and high, and
no gate output is connected. The gates and tie cells are FIXED and dont_touch. An island has 26 tied
inputs, and Liberty's fanout limit of 8 holds on tie nets too, so each island has two tie cells of
each kind and each drives 6 or 7 inputs.

The spare flops are the chains' own scan flop. Each has ``CLK`` on the core clock, ``D`` low,
``RESET_B`` high (inactive) and ``SCE`` on ``scan_en``, and the scan stitching puts it into the eight
chains by its place, like any other core flop. The clock tree builder put each spare flop on its
nearest ``core_clk`` leaf. The flops are FIXED but not dont_touch, because dont_touch would keep the
clock tree builder from connecting them. With the spare flops on the tree and in the chains, the
sign-off's ``constrained``, ``clocks`` and ``electrical`` checks pass in all four modes, and the
shift simulation passes through every chain.

A metal-only ECO on 2.0 keeps every base layer and connects spare cells by metal and vias alone. A
spare gate's inputs leave the tie nets for the nets they need, and its output is wired to the logic
it drives. For example, an AND of two nets near island 12 is made from ``spare_12_nand2_0`` and
``spare_12_inv_0``. Both NAND inputs leave their tie nets for the two nets, the NAND output drives
the inverter's input, which leaves its tie net too, and the inverter's output drives the load. A
spare flop used as a register keeps its clock and scan connections. Its ``D`` comes off the tie net,
and ``RESET_B`` moves to the reset net that the register needs.

Such an ECO must neither remove nor insert filler cells. The decap cells share the filler cells'
class, so a filler removal like the one in the ECO 1 stage would delete them along with the plain
fillers. Like ECO 1, the ECO gets its own sign-off configuration, and that configuration holds the
base layers frozen.

At release 2.0 a digest of the base layers is committed as ``signoff/base_layers_2_0.digest``. It
lists every instance's name, master, place, orientation and status, the fill and decap cells
included, and the versions of the tools by role. The sign-off's ``rebuilt`` check compares the
digest of a rebuild with it, and the configuration's fault ``base_layers_cell_moved``, which moves
one cell, must fail that check. A rebuild of 2.0 for a later ECO therefore has to come out with
exactly the released base layers.

Revision 2.1
------------

The 2.1 layout has the same 45 islands as 2.0, and every spare cell in them is unused: 765 cells,
90 flops among them. Its base-layer digest is committed as ``signoff/base_layers_2_1.digest``, which
the ``rebuilt`` check now holds, so a metal-only ECO on 2.1 starts from the layout that make rebuilds
from the committed files and must leave that digest as it is.

Hand-off views
==============

``make views`` builds the hand-off views of the routed chip in ``build/handoff/``, the scan
description among them. Their list is kept with that target and is not repeated here.

Known limits
============

.. list-table:: Known limits and what was not run
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Signal routing layers
     - The sign-off has no top-layer bar, because it would count the bond pads' ports on TopMetal2.
       The project's routing-layer check holds every signal wire to Metal1 to Metal5 and passes on
       the 2.0 layout, where the 2.0 sign-off runs it as the clean case of the planted fault
       ``routing_wire_on_top_metal``.
   * - Density fill in timing
     - The fill goes into the GDS after extraction, so the sign-off's timing does not see it. Timing
       with the fill as grounded metal gives +0.208 ns setup and +0.085 ns hold on 2.0
       (``make fill-timing-check``, clean run, commit 9d907df).
   * - DRC
     - The macros, bond pads, corner and filler cells are black boxes, not checked inside. 2.0 is
       clean with the main and density rules (2.0 sign-off). The chip's sign-off configuration
       leaves the kit's extra rules out, as a release of this size does, so on 2.0 they ran in a
       whole sign-off of their own (``signoff/kirkconnel_extra_rules.toml``) on the release GDS and
       found no marker outside the black boxes. On 1.0 they ran once, outside the whole sign-off (sign-off ``drc``
       alone on the same GDS), and gave only 886 markers inside the black boxes where a bond pad
       meets its pad cell.
   * - TopMetal2 space beside wide lines
     - The sign-off's DRC runs the kit's recommended rule TM2.bR (5 um of space beside a TopMetal2
       line wider than 5 um over a parallel run of more than 50 um) but reports no pair on this
       chip, since its form of the rule lets each wide line shield itself. The project's own check
       ``make top-metal-space-check`` measures the rule without shielding on the final GDS and is
       one of the own checks of every whole sign-off. The core ring's bands stand 5 um apart for it.
   * - Antenna
     - Not checked at the inputs of bondpad_70x70 and sg13g2_IOPadOut16mA, whose LEF has no gate
       area.
   * - IR drop
     - Static only, with ideal supplies at the bond pads, so bond wires and package are left out.
       The static analysis gives the decap cells of 2.0 no credit, and no dynamic drop has been
       analysed. ``IOVDD`` and ``IOVSS`` are not analysed, nor the pads' own current, nor the drop
       during scan shift.
   * - Power
     - At the typical corner only, from activity without cell delays, so glitch power is left out.
       Scan shift power has not been measured.
   * - Output switching
     - Simultaneous switching of the 18 host outputs (16 mA pads) has not been analysed.
   * - Inputs
     - Modelled as driven by a strong buffer. Slow board edges and the input cell's thresholds are
       not covered.
   * - Supplies
     - No power-up order has been analysed.
   * - Decoupling
     - 1.0 and 1.1 have no decap cells. The 3.58 nF of 2.0 is an estimate from the design
       specification's section Decoupling, not a measurement or an extraction of the layout.
   * - ESD and latch-up
     - Rest on the kit's pad cells. No check of our own has been run.
   * - Scan
     - No test patterns, pattern count or fault coverage yet. Only the shift and capture simulation
       has been run.
   * - Mutants
     - The sign-off's default draw passes with four survivors, each argued to change no port but
       none proved. Review draws with other seeds found gaps that new bench checks closed: on the
       bench of e456e90 draws 6 and 7 still miss the bar at 25 of 30 and draw 2 at 24 of 30. Every
       survivor of them is argued equivalent, changes only scan data or needs a failing memory, but
       for draw 2's mutant of the host-stall rule, which is argued to move the trace-time bound by a
       cycle or two at most (run record: mutants in review draws).
   * - Spare cells in 1.0 and 1.1
     - The 1.0 layout holds no spare cells. Every ECO on it, revision 1.1's among them, therefore
       adds cells to the base layers, and no change can be made in metal alone.
   * - ECO 1 stage
     - The stage removes the filler cells and places them again before it routes. On 2.0 that step
       would delete the decap cells too, so a metal-only ECO on 2.0 cannot use the stage as it
       stands.
   * - Spare cells in 2.0
     - The islands' contents, ties, outputs, placement status and reach are checked by the project's
       own floorplan check, which also reports their count. The sign-off does not check them, and
       its placement figures count the spare cells as logic. A metal-only ECO can use only what the
       islands within reach of its logic hold.
   * - Revision 2.1
     - The layout of ac05b85 passed the whole sign-off from a clean checkout with every own check,
       the fill-as-ground timing among them, but no release has been declared. The exact 32-word
       point and the set winning over a clear in the same cycle are checked only in the queue probe
       runs, not at the pins. The bench never reaches the state that needs the trailer part of the
       trace-time bound's rule for a stalled host (the queue full exactly at a trailer, an empty
       frame next, an object waiting in the tracer), so that part is untested.
   * - Package and silicon
     - No package, bonding diagram or package model has been chosen, and there is no silicon.
