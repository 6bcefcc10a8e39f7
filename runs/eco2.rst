=====
ECO 2
=====

Revision 2.1 gives the host an early warning that its reads fall behind: ``STATUS[4]``
(``queue_high``) is set when the event queue has fewer than 32 free words, and ``STATUS[5]`` reads 1
so that host software on SPI alone can tell 2.1 parts. IDCODE carries version 4 (0x44B43001). The
interface specification, section Queue-high flag, gives the behaviour.

We made it as a metal-only ECO on the routed 2.0 database: 18 spare gates and one spare flop of the
2.0 islands, joined by Metal1 to Metal4 and Via1 to Via3 alone. ``rtl/``, ``tb/``, ``model/``, the
constraints and the flow are those of 2.0, so ``make`` still rebuilds the 2.0 chip, and the ECO stage
stops unless that rebuild's base-layer digest equals ``signoff/base_layers_2_0.digest``.

Patch
=====

``eco/eco2.patch`` is applied by make to a copy of the sources in ``build/eco2/src``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Change
   * - ``rtl/event_queue.sv``
     - ``queue_room_low``, high while ``free_words[9:5]`` is zero
   * - ``rtl/spi_regs.sv``
     - the ``queue_high`` register (set wins over a write of 1 to bit 4, cleared by ``rst_n``) and
       ``STATUS`` bits 4 and 5 in the read-back
   * - ``rtl/kirkconnel_core.sv``
     - ``queue_room_low`` from the queue to the register file
   * - ``rtl/tap.sv``
     - IDCODE 0x44B43001
   * - ``tb/kirkconnel_tb.sv``
     - the 2.1 expectations of every ``STATUS`` and IDCODE read, and the 2.1 checks listed below

The 2.1 checks sit in the existing runs, which cost 29,317 core cycles more (933,059 against the
903,742 of the final 2.0 bench, commit 4ef0dfd), nearly all of it in ``test=bist`` (92,718 against
65,922) and ``test=host_stall`` (118,674 against 116,153):

- ``test=workload`` (R22): the host pauses at random through the cell frames and takes the
  densest frame's 309 words only in the first 25 us of the next 250 us slot. ``queue_high`` must stay
  0 and the whole frame must arrive in the window.
- ``test=host_stall``: ``queue_high`` is 0 while the held frame comes in and 1 after the long stall.
  A clear while the stall keeps the queue below 32 free words must leave it at 1, writes of 0x0000
  and 0x0020 leave it set, and it survives ``CTRL.camera_reset``. At the end ``rst_n`` falls inside a
  host word, and a ``STATUS`` read that starts three cycles after ``rst_n`` rises returns 0x0020.
- ``test=bist``: the stall case's frames fill the queue before the BIST, so ``queue_high`` must be 1
  during and after it (0x0030 and 0x0036). With the data path held, a write of 0xFFEF leaves it set
  and a write of 0x0010 clears it. IDCODE reads 0x44B43001 through the TAP, here and in
  ``test=resets``.

The sign-off's bench must judge the chip at its pins, since it also runs on the netlists, so the
exact 32-word point is checked in the queue probe runs (``make bench-queue-probe``). They build the
same bench and RTL with a probe of the queue's free-word count. Every ``STATUS`` read is judged
against the count (48 reads in ``test=host_stall``), the queue is held at exactly 31 and 32 free
words, and the ``queue_high`` register must be 1 after every ``core_clk`` edge that saw fewer than 32
free words, which two clears in ``test=host_stall`` meet in the cycle of a set.

.. list-table:: Faults of the 2.1 RTL
   :header-rows: 1
   :widths: 36 64

   * - Fault (``tests/faults/``)
     - What fails
   * - ``eco2_queue_high_never_set.patch``
     - the bench, ``test=bist`` ("queue_high not set with frame 3 waiting for room in the queue")
       and ``test=host_stall`` ("after a long stall: STATUS 0x0028, queue_high must be 1")
   * - ``eco2_queue_high_clear_ignored.patch``
     - the bench, ``test=bist`` ("STATUS after writing 1 to queue_high: read 0x0036, expected
       0x0026"); the probe runs in ``test=host_stall`` too
   * - ``eco2_queue_high_below_28.patch``
     - the probe runs only, in ``test=host_stall`` ("queue_high is 0 after an edge with fewer than 32
       free words"); the bench at the pins passes it
   * - ``eco2_queue_high_clear_first.patch``
     - the probe runs only: "queue_high is 0 after an edge with fewer than 32 free words, in the
       cycle of a clear"

The first two are faults of ``signoff/kirkconnel_eco2.toml`` and fail in every whole sign-off of
the ECO. On the 2.0 RTL the 2.1 bench fails all eight runs, at bit 5 of every ``STATUS`` read, at
each IDCODE read and at bit 4 after the stall. A set in the very cycle of a clear cannot be told
from a set one cycle later at the pins, which is why the probe runs check the register itself.

Budget
======

``scripts/eco2_logic.py`` takes the budget on the routed 2.0 netlist before any routing. Each
decode that the change needs is searched for in the fan-in cones of the registers that already use
it, walking from the register's ``D`` pin to register and port outputs. A net matches when its
function of the cone's register outputs equals the decode on 4,096 simulated words, a quarter of
them with the decode true and half with exactly one literal false. A decode that no single net
holds is taken as the product of the fewest cone nets that each hold wherever it holds. Nets are
never looked up by their synthesized names.

.. list-table:: Taps in register fan-in cones
   :header-rows: 1
   :widths: 34 10 28 28

   * - Decode
     - Literals
     - Cones searched
     - Tapped nets
   * - fewer than 32 free words in the event queue
     - 5
     - every ``u_core.u_event_queue`` register
     - ``_03036_`` (``free_words[9:6]`` zero), ``free_words[5]`` low
   * - write strobe of ``STATUS``
     - 17
     - ``u_spi_regs.fifo_overflow``
     - ``_20917_``, ``_20921_``, ``_20918_``
   * - read load of the read shift register
     - 9
     - ``u_spi_regs.read_shift[3:0]``
     - ``_23303_``
   * - read select of ``STATUS``
     - 7
     - ``u_spi_regs.read_shift[3:0]``
     - ``_23274_``
   * - Capture-DR with IDCODE selected
     - 8
     - ``u_tap.data_shift[31:0]``
     - ``_24126_``

The taps bring the 46 literals of the decodes down to 12 gate inputs from existing nets. The
``queue_high`` set term joins the event queue and the SPI registers, which lie about 1.2 mm apart,
so it is made in an island beside the queue and a spare ``buf_4`` drives the long net to the island
beside the SPI registers. The queue's own nets keep short branches that way.

.. list-table:: Spare cells of each function, before routing
   :header-rows: 1
   :widths: 18 14 38 10 20

   * - Function
     - Inputs from existing nets
     - Cells
     - Island
     - Farthest pin (um)
   * - ``queue_room``
     - 2
     - 1 inv, 1 nor2, 1 buf_4
     - 7
     - 18.8
   * - ``queue_high``
     - 4
     - 2 nand2, 1 mux2, 1 a21oi, 1 inv, 1 flop
     - 32
     - 1,230.5 (the buffered set net)
   * - ``status_read``
     - 4
     - 2 nand2, 2 inv, 1 mux2
     - 31
     - 257.6
   * - ``idcode``
     - 4
     - 2 inv, 1 mux2, 1 nor2, 1 o21ai
     - 14
     - 160.2

The flag's reset comes from the branch of the SPI registers' reset tree nearest island 32 that has
room under the fanout limit and no wire above Metal4 (``net12112``, 6 loads). The first choice,
``fifo_overflow``'s own branch, has 8. The nets that gain a load, with their loads against the
limit of 8, as ``scripts/eco2_logic.py`` lists them:

.. list-table:: Nets that gain a load
   :header-rows: 1
   :widths: 44 36 10 10

   * - Net
     - Driver
     - Before
     - After
   * - ``_03036_``
     - ``_27973_/Y``
     - 1
     - 2
   * - ``_20917_``
     - ``_45854_/Y``
     - 7
     - 8
   * - ``_20918_``
     - ``_45855_/Y``
     - 3
     - 4
   * - ``_20921_``
     - ``_45858_/Y``
     - 3
     - 4
   * - ``_23274_``
     - ``_48211_/X``
     - 4
     - 5
   * - ``_23303_``
     - ``_48240_/Y``
     - 3
     - 4
   * - ``_24126_``
     - ``_49063_/Y``
     - 2
     - 5
   * - ``eco2_idcode_bit28``
     - spare cell
     - 0
     - 1
   * - ``eco2_idcode_bit29``
     - spare cell
     - 0
     - 1
   * - ``eco2_idcode_bit29_old_n``
     - spare cell
     - 0
     - 1
   * - ``eco2_idcode_bit30``
     - spare cell
     - 0
     - 1
   * - ``eco2_idcode_bit30_n``
     - spare cell
     - 0
     - 1
   * - ``eco2_queue_high_keep``
     - spare cell
     - 0
     - 1
   * - ``eco2_queue_high_next``
     - spare cell
     - 0
     - 1
   * - ``eco2_queue_high_next_n``
     - spare cell
     - 0
     - 1
   * - ``eco2_queue_high_write_bit4_n``
     - spare cell
     - 0
     - 1
   * - ``eco2_queue_high_write_n``
     - spare cell
     - 0
     - 1
   * - ``eco2_queue_room_high_n``
     - spare cell
     - 0
     - 1
   * - ``eco2_queue_room_set``
     - spare cell
     - 0
     - 1
   * - ``eco2_queue_room_set_buffer``
     - spare cell
     - 0
     - 1
   * - ``eco2_status_read_bit4``
     - spare cell
     - 0
     - 1
   * - ``eco2_status_read_bit5``
     - spare cell
     - 0
     - 1
   * - ``eco2_status_read_bit5_old_n``
     - spare cell
     - 0
     - 1
   * - ``eco2_status_read_status_load``
     - spare cell
     - 0
     - 1
   * - ``eco2_status_read_status_load_n``
     - spare cell
     - 0
     - 2
   * - ``net12112``
     - ``fanout12112/X``
     - 6
     - 7
   * - ``spare_32_dff_0_q``
     - ``spare_32_dff_0/Q``
     - 1
     - 3
   * - ``u_core.u_event_queue.free_words[5]``
     - ``u_core.u_event_queue.free_words[5]$_DFF_PP0_/Q``
     - 5
     - 6
   * - ``u_core.u_spi_regs.shift[3]``
     - ``u_core.u_spi_regs.shift[3]$_DFFE_PP0P_/Q``
     - 2
     - 3

Besides those 29, the five old ``D`` nets of ``read_shift[5:4]`` and ``data_shift[30:28]`` move from
the flop to a spare input (1 load before and after), and 15 tie nets of the four islands lose 1 to 4
inputs (6 or 7 loads before, 2 to 6 after).

That is 49 nets: 18 new and 31 that gain or lose pins. No loaded net passes 8, so no ``buf_4`` is
needed for fanout. The generated tables (``build/eco2/logic/before_routing/budget.rst`` and, after
the trials, ``build/eco2/logic/budget.rst``) list every net.

The script also simulates the six new next-state functions with the tapped netlist against their
definitions (for example ``queue_high`` next = set or (``queue_high`` and not (write strobe and bit
4))), and checks that the old read-back of ``STATUS`` had 0 in bits 4 and 5 and that the old IDCODE
capture had 1, 1 and 0 in bits 28 to 30, which the gates rely on.

Layout
======

The ECO starts from the 2.0 database after its metal fill. The stage:

#. takes the metal fill off Metal1 to Metal4 (165,565 shapes), joins the spare pins as the
   connection list says, and takes the wiring off the 49 changed nets;
#. routes those nets on Metal2 to Metal4, with Metal1 into the pins. For the route every other
   signal net (44,804) becomes a special net whose wiring is copied as fixed shapes (803,207 shapes,
   the router's metal patches included), and its own wiring is taken off the net and put back
   unchanged afterwards. A first trial held the other nets by dont_touch alone, and the router moved
   a Metal2 segment of the clock leaf net ``clknet_leaf_183__01026_`` to Metal4 to make way, so
   dont_touch does not hold wiring;
#. checks the whole layout with the wiring back (``drt::check_drc``), since the router's own report
   counts the held copies shape by shape;
#. fills Metal1 to Metal4 again by the flow's metal fill rules for those layers, keeping the fill
   above them;
#. finishes by the base's own steps (final reports, seal ring, GDS), and our density fill of Metal1
   to Metal4 is made again while the Activ and GatPoly fill is copied from the 2.0 GDS.

A spare pin that the held wiring shuts in stops the router (DRT-0073), and the stage then lists that
spare and places the logic again without it. The first trial took island 31 for ``status_read``, and
the output of ``spare_31_mux2_0`` had no access point under a clock net's Metal2. The second trial
moved ``status_read`` to island 17 (farthest pin 451.6 um) and routed with no violation. The stage
runs in about a minute, and make then finishes the layout in about six.

.. list-table:: Spare cells used
   :header-rows: 1
   :widths: 12 40 48

   * - Island
     - Cells
     - Function
   * - 7
     - ``inv_0``, ``nor2_0``, ``buf_0``
     - set term of ``queue_high`` and its driver
   * - 32
     - ``nand2_0``, ``nand2_1``, ``mux2_0``, ``a21oi_0``, ``inv_0``, ``dff_0``
     - ``queue_high`` register and its write clear
   * - 17
     - ``nand2_0``, ``nand2_1``, ``inv_0``, ``inv_1``, ``mux2_0``
     - ``STATUS`` bits 4 and 5 in the read load
   * - 14
     - ``mux2_0``, ``nor2_0``, ``o21ai_0``, ``inv_0``, ``inv_1``
     - IDCODE bits 28 to 30

The stage writes the list (``build/eco2/final/spares_used.txt``), which the floorplan check reads.

Checks of the layout
====================

- Base layers: the ECO layout's digest equals ``signoff/base_layers_2_0.digest`` (sign-off
  ``rebuilt``, and the stage's own comparison before it starts).
- Held wiring: every net outside the 49 has the same routing in the ECO DEF as in the 2.0 DEF, text
  for text, and none of the 49 has wiring above Metal4.
- Frozen: the sign-off's ``frozen`` check of ``signoff/kirkconnel_eco2.toml`` passes with no cell
  added, removed, resized or moved, base layers, placement, pins, pin order, outline and clock tree
  kept, and Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged. It counts 50 nets
  rerouted: the 49 nets and the redone metal fill of Metal1 to Metal4, which it counts as one item.
  We set the goal at 49 from the budget before the first run, and found the fifty by runs on
  layouts made of the 2.0 DEF with the ECO's nets in groups: the idcode, queue and read groups read
  exactly 13, 22 and 14 nets, alone and in pairs, and all 49 nets over the 2.0 fill read 49. The goal
  is now 50. No neighbour net is rerouted.
- Equivalence: the sign-off's ``equiv`` proves the ECO's final netlist equal to the patched RTL as
  synthesized (6 of 6 items).

Timing
======

Worst slack in ns from the whole sign-off of the ECO layout (run on the files of commit e8ddb2f),
against the whole sign-off of the 2.0 layout at commit 1fab7b4, which rebuilt the released 2.0
layout (5% derates, 250 ps setup uncertainty, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow, 2.0 / 2.1
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - ``func``, ``bist``, ``capture``
     - +0.213 / +0.213
     - +2.029 / +2.029
     - +2.889 / +2.889
     - +0.258 / +0.258
     - +0.151 / +0.151
     - +0.085 / +0.085
   * - ``shift``
     - +0.213 / +0.213
     - +2.029 / +2.029
     - +2.889 / +2.889
     - +0.258 / +0.258
     - +0.150 / +0.150
     - +0.085 / +0.085

The worst paths are 2.0's, which the ECO does not touch. The paths through the 49 nets, timed by
OpenROAD's extraction of the ECO DEF (``make eco2-touched-timing``), have far more room: setup
+2.549 ns at the slow corner in ``func`` (the flag's reset recovery from the core reset synchronizer)
and hold +0.633 ns slow and +0.227 ns fast (``free_words[5]`` into a scan input). No changed net is
over the fanout limit, and the design has no slew or capacitance violation.

Masks
=====

``make eco2-gds-compare`` compares the 2.0 and 2.1 GDS layer by layer and datatype by datatype,
flattened (57 layer and datatype pairs, 206 s with 3 processes):

.. code-block:: text

   differs Metal2 10/0 (drawing): XOR 1005 polygon(s), 64.5643 um2 within 442.935,610.955 to 2413.130,1061.485 [may change]
   differs Metal2 10/22 (filler): XOR 725 polygon(s), 1001.3694 um2 within 441.600,608.765 to 2416.885,1089.450 [may change]
   differs Via1 19/0 (drawing): XOR 145 polygon(s), 1.7579 um2 within 461.185,613.105 to 2413.120,1061.015 [may change]
   differs Via2 29/0 (drawing): XOR 640 polygon(s), 9.4905 um2 within 442.945,611.005 to 2413.120,1061.015 [may change]
   differs Metal3 30/0 (drawing): XOR 822 polygon(s), 626.0244 um2 within 442.895,611.000 to 2413.170,1061.025 [may change]
   differs Metal3 30/22 (filler): XOR 4076 polygon(s), 10557.1278 um2 within 390.520,613.180 to 2417.220,1052.240 [may change]
   differs Via3 49/0 (drawing): XOR 106 polygon(s), 3.8266 um2 within 442.945,611.425 to 2407.775,1061.015 [may change]
   differs Metal4 50/0 (drawing): XOR 177 polygon(s), 548.4620 um2 within 442.940,611.375 to 2407.780,1061.065 [may change]
   differs Metal4 50/22 (filler): XOR 3130 polygon(s), 8632.0644 um2 within 437.420,608.370 to 2432.760,1100.460 [may change]
   base layers changed (outside --may-change): none
   PASS gds_layers: no layer outside Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4 differs; ...

Six masks change: Via1, Metal2, Via2, Metal3, Via3 and Metal4. Metal1 is unchanged as well, since
the router reaches the spare pins from Via1 and the fill of Metal1 comes out as in 2.0. Every base
layer, Metal5, Via4 and the top metals are reused, so the target of Metal1 to Metal4 and Via1 to Via3
alone is met without an attempt at holding Metal5.

Sign-off of the ECO layout
==========================

A whole sign-off of ``signoff/kirkconnel_eco2.toml`` ran on the ECO layout, built in this working
folder from the files of commit e8ddb2f (a trial ahead of the release run, not a clean checkout):

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed
   PASS  bench        13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       12 of 12 items passed
   PASS  slack        78 of 78 items passed
   PASS  lvs          26 of 26 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       2 of 2 items passed
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kirkconnel_eco2: run once with --record, and commit it
   SIGNOFF FAIL kirkconnel_eco2 (not signed off): 32 passed; failed: record; not applicable: levels

Every check but ``record`` passed. The record needs a whole run with ``--record``, which the release
run makes. Its main figures: setup +0.213 ns and hold +0.085 ns (as 2.0), BIST power 101.4 mW with
0.479% static IR drop, 33,216 logic cells by the sign-off's count (2.0: 33,188; the count of the 19
used spare cells against 28 more has not been traced), wire 3,617,686 um (2.0: 3,612,907 um), coverage 99.24% of lines and 99.15% of
branches, mutants 29 of 30 and 17 of 20, the bench's runs 37.4 s beside other work. ``gatesim`` ran
the 2.1 bench on the synthesized and the ECO's final netlists.

A separate run of its ``faults`` check with the two own-check faults added later passed 4 of 4. The
own checks of the ECO layout, run on the same files:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - ``make eco2-floorplan-check``
     - passes; the used-spare branch reads 19 cells, and by kind 6 of 90 inverters, 4 NAND2, 2 NOR2,
       1 A21OI, 1 O21AI, 3 MUX2, 1 BUF_4 and 1 flop used
   * - ``make eco2-gds-compare``
     - passes (above)
   * - ``make eco2-scan-sim``
     - passes through all eight chains of the ECO netlist, the used spare flop included
   * - ``make eco2-reset-x``
     - passes: every control output known from the release of the reset
   * - ``make eco2-routing-layers-check``
     - 1,665,209 signal segments and vias, all on Metal1 to Metal5
   * - ``make eco2-clock-report``
     - passes at both corners
   * - ``make eco2-equivalence``
     - EQUIVALENT in the mission and test jobs
   * - ``make bench-queue-probe``
     - 8 of 8 runs pass on the patched copy

What failed or was not run
==========================

- The release run from a clean checkout and the release configuration run have not been made. The
  2.1 views and their check (16 of 16) were made from the first trial run only.
- ``make eco2-fill-timing-check`` (timing with the density fill as grounded metal) has not been run
  on the ECO layout.
- The 2.1 bench was first written on the 2.0 bench of commit 64bb17a, and the trial sign-off above
  ran with it. The patch was then cut again on the final 2.0 bench (commit 58d25cf), where it passes
  the bench (13 of 13) and the probe runs (8 of 8), and its four faults fail as listed. A second
  whole sign-off with ``--record`` on the files of commit 58d25cf read SIGNOFF PASS (32 passed) and
  wrote the ECO's row in ``runs/signoff.csv``; the 2.0 level, signed off beside it with the new 2.0
  bench, read SIGNOFF PASS (31 passed).
- The set in the very cycle of a clear is judged by the queue probe runs, not by the sign-off's
  bench, whose checks at the pins cannot tell it from a set one cycle later.
