.. ==========================================================================
.. r17-release-1.2.rst
.. Release 1.2: both blocks and all four layouts from one clean build
.. ==========================================================================

===============================================================
R17 Release 1.2, both blocks and both revisions of each
===============================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
90d33bd with an empty home folder. It laid out the 40-gate block's base
and reduced revisions and then the derivative's, each from RTL to GDS and
views, ran the whole sign-off of each layout with the release bars and
then the own checks of each revision, and ended with the check that no
committed file had changed. The sign-off compared each run's figures with
``runs/signoff.csv``: the 40-gate rows of R12 and the derivative's rows
written in R16. The make run ended with exit code 0 after 9,553 s, and
printed ``checkout-unchanged: no committed file changed``.

+------------------------------------------+---------------+---------------+
| Part (wall time)                         | ``bonito``    | ``bonito48``  |
+==========================================+===============+===============+
| base layout, synthesis to views          | 207 s         | 313 s         |
+------------------------------------------+---------------+---------------+
| reduced layout, placement to views       | 210 s         | 242 s         |
+------------------------------------------+---------------+---------------+
| sign-off of the base, release bars       | 1,301 s       | 1,473 s       |
+------------------------------------------+---------------+---------------+
| sign-off of the reduced revision         | 1,246 s       | 1,458 s       |
+------------------------------------------+---------------+---------------+
| own checks of the base                   | 626 s         | 1,129 s       |
+------------------------------------------+---------------+---------------+
| own checks of the reduced revision       | 592 s         | 754 s         |
+------------------------------------------+---------------+---------------+
| whole run                                | 2 h 39 min                    |
+------------------------------------------+-------------------------------+

The sign-off printed::

    SIGNOFF PASS bonito-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bonito-reduced: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bonito48-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bonito48-reduced: 31 passed; not applicable: rebuilt, levels, faults

2. The 40-gate block
====================

``make compare-layouts REFERENCE=`` the release build of 1.1 (R14) then
gave::

    6_final.def: byte-identical (63966669 and 63966669 bytes)
    6_final.gds: byte-identical but for the dates (493 date records differ)
    6_final.def: byte-identical (64235417 and 64235417 bytes)
    6_final.gds: byte-identical but for the dates (495 date records differ)

The synthesized netlist, both placed DEFs and every view of both
revisions were compared byte for byte with R14's as well, and all were
equal. Every figure of the 40-gate sign-offs equals R14's.

3. The derivative
=================

Both final DEFs of the derivative are byte-identical to those of the
working build of R16, on which the record was written. The table gives
the main figures of its sign-offs.

+----------------------------------+----------------------+----------------------+
| Figure                           | Base                 | Reduced              |
+==================================+======================+======================+
| setup, func, slow corner         | +0.840 ns            | +0.825 ns            |
+----------------------------------+----------------------+----------------------+
| setup, shift, slow corner        | +2.293 ns            | +2.260 ns            |
+----------------------------------+----------------------+----------------------+
| hold, fast corner                | +0.078 ns            | +0.084 ns            |
+----------------------------------+----------------------+----------------------+
| static IR drop, worst rail       | 0.048% VDD           | 0.044% VDD           |
+----------------------------------+----------------------+----------------------+
| die area                         | 2,913,538 um2        | 2,766,637 um2        |
+----------------------------------+----------------------+----------------------+
| placed cells, without fill       | 56,892               | 57,559               |
+----------------------------------+----------------------+----------------------+
| power at the workload            | 41.9 mW              | 43.1 mW              |
+----------------------------------+----------------------+----------------------+

Every own check of both revisions passed: the four-state reset check at
48 gates, the scan-shift simulation of all 16 chains, the floorplan checks
(base start 49.3%, 53.1% after repair; reduced 58.3%), the proofs of both
routed netlists against the 48-gate RTL and of the reduced against the
base's, the proof of the surviving control mutant, the pin comparison, the
clock reports, the views checks (hand-off SDCs within 52 ps of the
sign-off's interface slacks in the base and 60 ps in the reduced
revision, models within 35 and 6 ps of flat timing) and the timing under
both copies of the cell Liberty.

4. Both copies of the cell Liberty
==================================

Worst slack of each final layout in both modes, under the sign-off's copy
of the cell Liberty (the platform's) and under the kit's own, from the
own checks of this run, in ns.

+----------------------+-----------+-----------+-----------+-----------+
| Layout               | Setup,    | Setup,    | Hold,     | Hold,     |
|                      | platform  | kit       | platform  | kit       |
+======================+===========+===========+===========+===========+
| ``bonito`` base      | +0.814    | +0.782    | +0.083    | +0.055    |
+----------------------+-----------+-----------+-----------+-----------+
| ``bonito`` reduced   | +0.674    | +0.639    | +0.079    | +0.067    |
+----------------------+-----------+-----------+-----------+-----------+
| ``bonito48`` base    | +0.840    | +0.815    | +0.078    | +0.061    |
+----------------------+-----------+-----------+-----------+-----------+
| ``bonito48`` reduced | +0.825    | +0.785    | +0.084    | +0.058    |
+----------------------+-----------+-----------+-----------+-----------+

5. CI
=====

``.ci/run`` ran in a fresh clone of commit 79376c9 (the release's code
with documents added) with an empty home folder and passed in 763 s. For
each block in turn it ran the lock, design, testbench, coverage and
mutant checks of the sign-off (about four minutes a block, mutants the
most), then the flow through placement of both blocks side by side at 8
and 7 threads with the gates and floorplan checks, the sha256 comparison
of the 40-gate synthesized netlist and placed DEF with release 1.1's, and
for each block the scan-chain check, the proof of the placed netlist
against its RTL and the early sign-off. The model's tests ran first.

6. Not checked
==============

A release run leaves out the kit's extra DRC rules on a block of this
size; the derivative's base passed them only before its hold repair
(R16). DRC runs without density rules and no fill is added.
