=============
Design review
=============

The first plan of the chip was reviewed before any design work by reviewers who had not written it and
who had only the customer's specification and the plan. Each finding came with a concrete case that
fails, and the plan was changed before the RTL was written. A second reading of the plan later added
cases S1 to S5, and writing the reference model found M1. The plan of revision 2.0, a new layout
with spare-cell islands and decoupling cells, added R14 to R21, and the plan of revision 2.1, a
metal-only ECO on those spare cells, added R22 to R26. Revision 2.1 was later laid out anew with
further changes, so the runs named for R23 and R24 are those of that ECO. The table gives the case, the fix
and the test or run that covers it, and says so where that run has not been made yet. Bench runs
are named by their plusargs (for example ``test=shapes``), model cases by their folder under
``tests/cases``; a case made of parts (such as ``geometry``, whose parts are ``small_region``,
``edges``, ``hull_cases`` and ``overlap``) names the part.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Melkman's algorithm needs a simple polyline. A trace that starts on a four-pixel top row gives a
       flat first triangle and a hull area of 0 for a 31 x 24 ellipse, and a one-pixel spur makes the
       trace double back and drop two hull vertices.
     - serious
     - The hull runs on the row-extreme polygon, and the deque starts from the extreme points of the
       leading collinear run.
     - part ``hull_cases`` of case ``geometry`` in bench ``test=shapes``, model tests
   * - R2
     - After reset or BIST the background macros hold random or March data, so most of the first mask
       is set and frames are dropped for dozens of frames.
     - serious
     - The first frame after any pipeline reset loads the background unchanged and gives an empty mask.
     - frame 0 of every case (trailer only), bench ``test=bist``; gate-level runs from random and
       all-ones starts (sign-off ``gatesim``)
   * - R3
     - With tile address ``row * 32 + column`` the tracer window wraps at the image edge and joins a
       cell at ``x = 255`` with one at ``x = 0``; a 200 x 48 region reads stale tiles.
     - serious
     - The buffer carries the received width and line count; pixels outside read as background, no
       tile outside the image is fetched, and edge tiles are masked.
     - parts ``edges`` and ``small_region`` of case ``geometry`` in bench ``test=shapes``
   * - R4
     - Eight noise pixels take every object slot, and the cell below them is never reported.
     - serious
     - Objects under ``MIN_AREA`` are discarded before they take a slot, the scan stops when the table
       is full, and each frame ends with a trailer carrying the overflow flag and the drop count.
     - part ``specks`` of case ``specks_long`` (discarded specks) and part ``small_region`` of case
       ``geometry`` (a full object table) in bench ``test=shapes``
   * - R5
     - An ascending BIST element over 512 addresses reads word 0 again at address 256 and fails the
       256-word macros on a good die.
     - minor
     - The collars of ``mask0`` and ``mask1`` hold ``A_BIST_MEN`` low above address 255.
     - bench ``test=bist`` on RTL; the same run on the final netlist (sign-off ``gatesim``)
   * - R6
     - A shifted 0 reaching a reset synchronizer resets the core in the middle of a shift, and a divided
       clock from a scanned register only gives edges on rising scan data.
     - serious
     - In ``test_mode`` every internal reset comes from the ``rst_n`` pad; ``host_if`` runs on
       ``core_clk`` with a phase enable, and ``host_clk`` is only an output.
     - shift simulation through every chain on the final netlist (``make scan-sim-final``; run record:
       first pass)
   * - R7
     - A BIST start during subtraction meets a background access next to the ``A_BIST_EN`` change,
       and afterwards the host receives March data and the background holds stripes.
     - serious
     - A start holds the data path in reset and forces ``A_MEN`` low first; ``A_BIST_EN`` changes two
       cycles away from any access; the data path stays in reset until ``rst_n``.
     - bench ``test=bist`` (the BIST starts in the middle of a frame); the no-access rule is an
       assertion in the BIST controller
   * - R8
     - ``A_WEN`` stuck at 0 on ``bg0`` passes every scan test and a full BIST through the BIST ports.
     - serious
     - The BIST ends with a pass through every macro's functional port.
     - bench ``test=bist``, and a planted ``A_WEN`` fault on ``bg0`` that must fail it (sign-off
       ``faults``)
   * - R9
     - A reset after two of a word's four transfers shifts every later word by two transfers, with
       nothing on the bus to recover from.
     - serious
     - ``host_valid`` falls inside a word only at a reset, stays low for four ``host_clk`` cycles after
       it, and bit 63 marks the first word of a record.
     - bench ``test=resets`` and ``test=host_stall``
   * - R10
     - Tracer register, buffer mux register, pin register, macro, capture register and return register
       make six edges, not four, for a mask word.
     - serious
     - The wrapper pin registers are the tracer's request registers and the ping-pong select is a
       mux around them, so a word is usable three cycles after its request is registered.
     - assertion on request-to-use latency in the tracer, run by every bench run; placed timing of
       the path
   * - R11
     - The IR-drop limit would be checked at dense-frame power (about 30 mW) while full-parallel BIST
       draws about 80 mW, which would give about 5.3% against a grid sized for 1.6%.
     - serious
     - The sign-off power and IR run uses the BIST workload in the ``bist`` mode, and both workloads'
       power is measured.
     - sign-off ``power`` and ``ir`` on ``test=bist`` in the ``bist`` mode, averaged from the BIST's
       start to its end, and the same checks on ``test=workload`` in the ``func`` mode over its dense
       frames (run record: bench run time)
   * - R12
     - TDO changes on the falling edge, so only 5 ns of the 20 ns budget remain, and a path through a
       clock tree misses it at 3 pF.
     - serious
     - The TDO register is clocked by one inverter from the ``tap_tck`` pad, beside the ``tap_tdo`` pad,
       and the interface specification states the board load.
     - sign-off timing of ``tap_tdo`` in every mode and corner (run record: first pass)
   * - R13
     - The SRAM inputs need about 1 ns of hold at the slow corner against 0.4 ns from a register on the
       same leaf, which takes over 1,000 delay cells.
     - minor
     - Each macro's clock pin is tapped about 0.8 ns ahead of its wrapper registers.
     - sign-off hold at both corners, the clock report's memory lead and the hold-buffer count (run
       record: first pass)
   * - R14
     - Spare flops with a tied clock are unclocked registers in every mode.
     - serious
     - Every spare flop has its clock pin on the core clock, and the clock tree builder puts it on its
       nearest ``core_clk`` leaf. The flops are not dont_touch, so that the builder can connect them.
     - sign-off ``constrained`` and ``electrical`` in every mode, and the clock report (passed at
       release 2.0)
   * - R15
     - A spare flop outside the scan chains is not scanned, so after an ECO uses it as a register the
       chip no longer has full scan.
     - serious
     - The spare flops are the chains' scan flop with ``SCE`` on ``scan_en``, stitched into the eight
       chains by their place, and a used spare flop keeps its clock and scan connections.
     - floorplan check, chains within 2% (passes at release 2.0, 1,193 to 1,194 flops);
       shift simulation through every chain on the final netlist (``make scan-sim-final``, passed at
       release 2.0)
   * - R16
     - Nothing ties a later metal-only ECO to the released base layers, so a rebuild with one cell
       moved would still pass the sign-off.
     - serious
     - The release commits a digest of every instance's name, master, place, orientation and status,
       fill and decap cells included, with the tool versions by role, and the sign-off compares each
       rebuild with it.
     - sign-off ``rebuilt`` on the committed digest, and the fault ``base_layers_cell_moved`` that must
       fail it (passed at release 2.0)
   * - R17
     - The planned M1.b trial looked for decap cells that break the Metal1 spacing rule beside some
       cells, a cause that does not exist.
     - minor
     - No trial. The decap cells are placed as filler cells before detailed routing, widest first, so
       the router sees their Metal1.
     - sign-off ``drc`` on the 2.0 GDS (passed at release 2.0)
   * - R18
     - A release run leaves out the kit's extra DRC rules, so the released GDS is never checked
       against them.
     - minor
     - The release runs the whole sign-off with the extra rules on the release GDS.
     - the whole sign-off with ``signoff/kirkconnel_extra_rules.toml`` on the release GDS (SIGNOFF PASS
       at release 2.0)
   * - R19
     - The sign-off counts the spare cells as logic, so its placement figures hide how much of the
       core the 765 spare cells take.
     - minor
     - The floorplan check counts spare, decap and fill cells apart from the logic and gives the
       utilization with and without the spare cells.
     - the floorplan check's spare and decap figures (passes at release 2.0, 53.3% with the
       spare cells and 52.9% without)
   * - R20
     - A later ECO that removes and places the filler cells again, as the ECO 1 stage did, would
       delete the decap cells, which share the filler cells' class.
     - minor
     - A metal-only ECO neither removes nor inserts filler cells.
     - the ECO rules in the integration notes, section Spare cells, and the base layers frozen in the
       next ECO's own sign-off, which comes with that ECO
   * - R21
     - The south-west gap below the logic band, west of ``mask0``, had no island.
     - minor
     - Every row area outside the band gets an island: the south-west gap, the clock channel and the
       host corner.
     - the floorplan check's farthest-cell figure (passes at release 2.0, 235.1 um against
       250 um)
   * - R22
     - A flag set by ``host_ready`` low with a word waiting is set by ordinary flow control: the
       densest frame queues 309 words, and a host that takes words for 25 us of each 250 us frame
       loses nothing, yet the flag would be set in every frame.
     - serious
     - ``STATUS[4]`` is set only with fewer than 32 free words in the event queue
       (``free_words[9:5]`` all zero), less room than one largest record.
     - 2.1 bench: ``test=workload`` holds the densest frame's 309 words for a 25 us window and reads
       0, ``test=host_stall`` reads 0 before the queue fills and 1 after a long stall; the queue
       probe runs (``make bench-queue-probe``) judge the 32-word point exactly
   * - R23
     - Built from register pins alone, the new logic is about 45 gates over five or more islands,
       and about 24 SPI nets gain loads, some already at the fanout limit of 8.
     - serious
     - Decode nets inside a register's fan-in cone are tapped where a walk of that cone from the
       register's pin finds them, the budget is taken on the 2.0 netlist before any routing, and a
       spare ``buf_4`` drives the one long net.
     - the budget in the ECO 2 run record (19 spare cells in four islands, no loaded net over 8);
       sign-off ``electrical`` and ``equiv`` on the ECO layout
   * - R24
     - Other nets' wiring can run over a spare pin, and holding all other wiring can then leave the
       pin unreachable; in ECO 1 the router moved 32 untouched nets, two clock leaves among them.
     - serious
     - Every other net is held as fixed shapes while the changed nets are routed, and a spare whose
       pin the router cannot reach is listed and chosen again in another island before the next
       trial.
     - the ECO stage's trials (``spare_31_mux2_0`` shut in by a clock net and replaced) and the
       sign-off ``frozen`` goals of ``signoff/kirkconnel_eco2.toml`` (no neighbour rerouted)
   * - R25
     - A host on SPI alone cannot tell 2.1 from 2.0, and on a 2.0 part ``STATUS[4]`` always reads 0,
       which looks like "keeping up".
     - minor
     - ``STATUS[5]`` reads 1 in 2.1 and 0 before, on the same read select as bit 4.
     - every ``STATUS`` read of the 2.1 bench expects bit 5 set; the 2.1 bench fails on the 2.0 RTL
       at each of them
   * - R26
     - The equivalence check would not prove a set term taken from the host-ready synchronizer, which
       the chip's configuration lists as retimed.
     - minor
     - The set term reads ``free_words``, a plain register; the retimed entry stays for the
       synchronizer itself.
     - sign-off ``equiv`` on the ECO layout against the resynthesized patched RTL
   * - S1
     - With bounding-box exclusion, a cell lying inside a thin diagonal object's box gets no record,
       and a ring whose left edge lies in another box is traced from its hole and reported as an
       object.
     - serious
     - There is no bounding-box exclusion. Each traced object is cleared from the mask with its holes,
       and the scan goes on.
     - part ``overlap`` of case ``geometry`` in bench ``test=shapes``
   * - S2
     - A reset during a mid-word stall followed by a new word makes the host take the new word's first
       transfer as the old word's third.
     - serious
     - A word's four transfers always go out in consecutive ``host_clk`` cycles, and the chip pauses
       only between words; after ``host_ready`` falls at most 8 transfers follow.
     - bench ``test=host_stall`` and ``test=resets``
   * - S3
     - Discarded specks are found again from every row they cover; 60 specks of 10 x 10 pixels cost
       about 27,000 cycles against a budget of 21,808.
     - serious
     - Discarded objects are cleared from the mask like accepted ones, so each is traced once.
     - part ``specks`` of case ``specks_long`` (a frame of 60 such specks) in bench ``test=shapes``; the
       frame-cycle register in ``test=workload``
   * - S4
     - An asynchronous reset clears the ``host_clk`` toggle register mid-pulse and sends a runt clock
       pulse with data changing at the host's edge.
     - serious
     - ``host_if`` is reset synchronously from a synchronizer without asynchronous clear, stops
       ``host_clk`` only after a full high phase, and changes data only at rising ``host_clk`` edges
       outside a reset.
     - assertions at the host pins in every bench run; bench ``test=resets``
   * - S5
     - A one-pixel tail or a one-row streak defeats the deque start: the tail's end is lost (hull area
       66.5 instead of 98) and a streak never starts the deque.
     - serious
     - The deque starts from the two extreme points of the leading run, and an all-collinear input
       gives a two-point hull with a finished record.
     - part ``hull_cases`` of case ``geometry`` in bench ``test=shapes``, model tests
   * - M1
     - Found while writing the reference model: the row-extreme polygon that goes down the left side
       and up the right side touches itself wherever a row is one pixel wide, and Melkman's algorithm
       then drops hull vertices (rows 12..13, 13..13, 12..13 give twice the area 3 instead of 4; about
       2% of random thin objects fail).
     - serious
     - Melkman's algorithm takes the same row extremes row by row, leftmost then rightmost, which is
       a simple y-monotone polyline with the same hull.
     - model tests (random objects against a direct hull), part ``hull_cases`` of case ``geometry`` in
       bench ``test=shapes``
