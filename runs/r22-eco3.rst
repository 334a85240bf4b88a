.. ==========================================================================
.. r22-eco3.rst
.. Overrun repair: ECO 3 and the derivative, working build
.. ==========================================================================

=================================================================
R22 Overrun repair, ECO 3 and the derivative on the working build
=================================================================

1. Cause
========

With the map stalled from before the first beat of frame f and frame f+1
sent straight after it, a release of ``map_ready`` 1,482 to 1,485 cycles
after frame f's last pair (40 gates) or 1,003 to 1,007 cycles (48 gates)
kept frame f+1 without ``FLAGS.OVERRUN`` and with the eight beats of bins
24 to 31 of the last gate wrong by one complex offset. The pass of pulse 0
ended when its last slot entered the derotator's six-stage pipeline, and
pulse 1 found it ended, started its own pass and moved the pass's pulse to
1 before that slot's profile was written. The corner turn took bit 0 of
the running pass's pulse for the write, so pulse 0's last profile went
into pulse 1's half of the word, where pulse 1 later overwrote it.

The repair keeps the pass busy while its slots are in the pipeline: the
drop, the start of the next pass and the commit take the OR of the pass
flag and the derotator's clock-gate enable (specification, section 11.1).

2. Runs
=======

On a replaced build machine with an empty build folder, ``make BLOCK=bonito
eco2-layout`` rebuilt release 1.2's 40-gate layouts (137 s), ECO 1 (325 s,
equal to R19's sha256) and ECO 2 (234 s, equal to R21's sha256), and the
derivative's two revisions were laid out from the repaired copy of
``rtl/`` (131 s and 105 s at 7 threads). ECO 3 then took these trials
before the patch of commit a65dedd, whose layouts the sign-off judged
(setup as the layout stage's own timing gives it, slow corner):

+-------+--------------------------------------------+--------+-------+-----------------------+
| Trial | Patch                                      | Spares | Nets  | Setup                 |
+=======+============================================+========+=======+=======================+
| 1     | forms for each changed register input,     | 58     | 167   | -11.043 ns            |
|       | revision 0x04                              |        |       |                       |
+-------+--------------------------------------------+--------+-------+-----------------------+
| 2     | OR-in at three loads, forms for bits 9 and | 6      | 21    | -0.315 ns, the        |
|       | 10 of revision 0x04 on far mux2s           |        |       | crossing into         |
|       |                                            |        |       | ``read_data_q[10]``   |
+-------+--------------------------------------------+--------+-------+-----------------------+
| 3     | OR-in, revision 0x06 with ECO 2's bit-8    | 4      | 15    | +0.284 ns (base)      |
|       | gates reused                               |        |       |                       |
+-------+--------------------------------------------+--------+-------+-----------------------+
| 4     | the same on the reduced revision, loads    | 4      | 15    | -1.114 ns, then       |
|       | through buffers only, then through         |        |       | +0.148 ns             |
|       | inverters with their polarity              |        |       |                       |
+-------+--------------------------------------------+--------+-------+-----------------------+

The first OR-in trial stopped at the splice, because the names of the
held nets that the route released came from the database with their
escapes and were escaped again; ``scripts/splice_nets.py`` now keeps them.

The first form of the repair, with the pipeline's valid flags, gave the
derivative 49,512 cells after synthesis, 12 over the bound; the form with
the clock-gate enable gives 49,262 (49,253 as the sign-off counts).

With the patch script changed for ECO 3, ``make eco2`` rebuilt both ECO 2
layouts and their final DEFs still equalled R21's sha256.

3. Sign-off
===========

``make -j 2 signoff-pair-bonito48 SIGNOFF_FLAGS=--record`` and then ``make
-j 2 signoff-pair-eco3 SIGNOFF_FLAGS=--record`` ran at 7 threads each,
without the release bars, so the kit's extra DRC rules (862) ran too::

    SIGNOFF PASS bonito-eco3-base: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS bonito-eco3-reduced: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS bonito48-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bonito48-reduced: 30 passed; not applicable: rebuilt, levels, faults, record

The record check does not apply to a run that records; these runs wrote
the rows of ``runs/signoff.csv`` that the release run checks.

+--------------------------------+---------------+---------------+---------------+---------------+
| Figure (sign-off)              | ECO 3 base    | ECO 3 reduced | 48 base       | 48 reduced    |
+================================+===============+===============+===============+===============+
| setup, func, slow (ns)         | +0.435        | +0.320        | +0.764        | +0.755        |
+--------------------------------+---------------+---------------+---------------+---------------+
| setup, shift, slow (ns)        | +1.150        | +0.844        | +2.117        | +2.579        |
+--------------------------------+---------------+---------------+---------------+---------------+
| hold, fast (ns)                | +0.086        | +0.079        | +0.077        | +0.075        |
+--------------------------------+---------------+---------------+---------------+---------------+
| ``nets_rerouted``, goal        | 30, at most   | 15, at most   |               |               |
|                                | 30            | 15            |               |               |
+--------------------------------+---------------+---------------+---------------+---------------+
| cells added, removed, moved,   | 0, 0, 0, 0    | 0, 0, 0, 0    |               |               |
| resized                        |               |               |               |               |
+--------------------------------+---------------+---------------+---------------+---------------+
| DRC with the extra rules       | 0             | 0             | 0             | 0             |
+--------------------------------+---------------+---------------+---------------+---------------+
| mutants caught, all / control  | 100% / 100%   | 100% / 100%   | 100% / 100%   | 100% / 100%   |
+--------------------------------+---------------+---------------+---------------+---------------+
| power at the workload (mW)     | 35.4          | 36.1          | 42.0          | 41.9          |
+--------------------------------+---------------+---------------+---------------+---------------+

The worst setup of both ECO 3 revisions in func is the path from
``slot_valid_q`` through the clock-gate enable and the OR of cluster 16 to
``hyp_q[1]``. Release 1.4 had +0.815 and +0.624 ns.

``make deadline-sweep`` gave::

    deadline_before: PASS, the sweep fails without the repair at releases 1482 1483 1484 1485, 32 errors, all in bins 24 to 31 of gate 39; releases 1474 to 1493: 12 kept, 8 dropped, first drop at 1486
    deadline_before: PASS, the sweep fails without the repair at releases 1003 1004 1005 1006 1007, 40 errors, all in bins 24 to 31 of gate 47; releases 995 to 1014: 13 kept, 7 dropped, first drop at 1008
    deadline_before: PASS, the sweep passes on these sources: releases 1474 to 1493: 8 kept, 12 dropped, first drop at 1482
    deadline_before: PASS, the sweep passes on these sources: releases 995 to 1014: 8 kept, 12 dropped, first drop at 1003

4. Own checks
=============

The derivative's own checks ran on this build (``make BLOCK=bonito48
own-checks reduced-own-checks``); their figures are in the README and
the integration notes, section 10. ECO 3's own checks, CI and the
release bars are left to the release run R23 from a clean checkout.

5. Not checked here
===================

- ECO 3's own checks on this build.
- The derivative's earlier views (releases 1.2 to 1.4) against the new
  outline: the SoC must place release 1.5's derivative again.
