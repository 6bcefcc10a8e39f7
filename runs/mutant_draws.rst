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

Draws on the 2.0 bench
======================

The eight review draws ran on the bench of commit 401db2b, the bench of release 2.0, and the default
draw is the release's.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 26 of 30)
     - Control (bar 14 of 20)
   * - default
     - 29
     - 17
   * - 1
     - 27
     - 17
   * - 2
     - 23, fails
     - 16
   * - 3
     - 24, fails
     - 17
   * - 4
     - 25, fails
     - 14
   * - 5
     - 26
     - 19
   * - 6
     - 22, fails
     - 18
   * - 7
     - 24, fails
     - 18
   * - 8
     - 27
     - 18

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

.. list-table:: Draws on the bench of commit f5bff5f (draw 6 also on 1fab7b4)
   :header-rows: 1

   * - Draw
     - All modules (bar 26 of 30)
     - Control (bar 14 of 20)
   * - default
     - 29
     - 17
   * - 2
     - 25, fails
     - 16
   * - 3
     - 26
     - 18
   * - 4
     - 25, fails
     - 14
   * - 5
     - 26
     - 20 (mutant 94 on the clear of ``DROP_COUNT`` caught in ``resets``, as before)
   * - 6
     - 24, fails (22 on 1fab7b4)
     - 18

With no mutant on, the function checks of f5bff5f passed: ``signoff run signoff/kirkconnel.toml
--only lock,design,bench,coverage,gatesim`` read 5 passed, with ``gatesim`` running the new bench on
the synthesised and final netlists of the 2.0 layout (16 of 16), and coverage at 99.24% of lines and
99.15% of branches.

What stays open
===============

Draws 2, 4 and 6 still miss the bar on the new bench, and draw 7 was not rerun on it as a whole (each of its
eight survivors still survived on the bench of 1fab7b4, run one by one). Most of their survivors in
all modules are argued above as equivalent, as scan data or as a memory fault, so a better test
cannot bring draw 2 to 26. These are not answered yet, because each needs new case data or a state
that no case reaches:

- draw 2 numbers 105 and 109 (``rtl/tracer.sv`` lines 352 and 355): with the present cases they move
  ``FRAME_CYCLES`` by a cycle or two and change no record; a walk that needs a tile not yet arrived
  would show them;
- draw 6 numbers 7 and 105 (``rtl/linker.sv`` lines 153 and 144): a stored position 8 pixels off, or
  a frame with nine objects placed to meet the overwritten entry;
- draw 6 number 9 (``rtl/sram_wrap.sv`` line 114), draw 4 numbers 8, 100 and 103 (``rtl/hull_contour.sv``
  line 251, ``rtl/tracer.sv`` line 728, ``rtl/hull_melkman.sv`` line 166) and draw 7 number 99
  (``rtl/frontend.sv`` line 426): not analysed to the end;
- draw 4 number 22 (``rtl/mask_buf.sv`` line 156): bit 9 of the frame number, which needs 512 frames
  after reset;
- draw 4 number 102 (``rtl/reset_control.sv`` line 22): shows only in ``test_mode`` between a BIST
  and the next ``rst_n``, where the specification asserts nothing;
- draw 7 numbers 9 and 15 (``rtl/linker.sv`` line 327, ``rtl/frame_timer.sv`` line 72): a frame with
  fewer objects than the one two frames earlier, or seven frames in flight.

Draws 1, 7 and 8 were not rerun on the final bench. The equivalence arguments are reasoning, not
proofs.
