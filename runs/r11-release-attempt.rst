.. ==========================================================================
.. r11-release-attempt.rst
.. First release run of both revisions, failed on two checks
.. ==========================================================================

================================================
R11 First release run, failed on two checks
================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
103e62c with an empty home folder. Both layouts were built (228 s and
220 s), and the whole sign-off of the base took 1,368 s. The reduced
revision's sign-off was stopped after its failure was known, and the own
checks did not run.

2. Sign-off report
==================

::

    FAIL  antenna      0 of 1 items passed, 144 s
            fail nets: 1 nets break an antenna rule: scan_in[4] on Metal5 at
            scan_in_buffer_4/A (ratio 847.25, at most 200.00)
    SIGNOFF FAIL bonito-base (not signed off): 29 passed; failed: antenna

    FAIL  frozen       2 of 3 items passed, 501 s
            fail logic: 2263 changes: u_back.u_derot.block_q[0] (its logic
            differs from remap18328.Y on), ... and 2258 more

Every other check of the base passed, among them DRC (1,357 s), LVS and
the record of the figures, and every check of the reduced revision that
had ended before the stop passed too.

3. Diagnosis and fix
====================

The clock-tree stage of R10 held the nets of the signal ports out of
repair, so that no repair would hang logic on a port without its buffer.
The hold stayed on the nets through routing, where it also kept the
router's antenna repair from adding a diode to the long Metal5 wire of
``scan_in[4]``. The nets are now held during the repair of the clock-tree
stage only.

The reduced revision's setup repair after the clock tree rebuilt 502
cones of logic (cells named ``remap``). They compute the same functions,
but the frozen-logic check compares the reduced revision gate for gate
with the base's scan-stitched netlist. That revision's repair now swaps no
pins and rebuilds no logic, and sizes and buffers only. The rebuilt
reduced layout holds no ``remap`` cell.

Both fixes change the layouts, so the record was written again and the
release was run again as R12.
