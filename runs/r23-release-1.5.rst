.. ==========================================================================
.. r23-release-1.5.rst
.. Release 1.5 built and signed off from a clean checkout
.. ==========================================================================

====================================================
R23 Release 1.5 from a clean checkout
====================================================

1. Run
======

A fresh clone of commit 3777612, with an empty home folder and an empty
build folder on the build machine, ran one ``make signoff
SIGNOFF_FLAGS=--release``. It rebuilt release 1.2's 40-gate layouts,
applied ECO 1 and ECO 2 and checked both against the sha256 of R19 and
R21, applied ECO 3 to both revisions, laid out the derivative from its
repaired RTL, ran the four sign-offs with the release bars two at a time
at 7 threads each, every own check of the four layouts, the function
checks of ECO 1 and ECO 2 and the deadline sweep, and checked that no
committed file had changed. It exited 0 in 6,189 s (1 h 43 min) and
printed::

    SIGNOFF PASS bonito-eco3-base: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bonito-eco3-reduced: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bonito48-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bonito48-reduced: 31 passed; not applicable: rebuilt, levels, faults
    checkout-unchanged: no committed file changed

The record check of each sign-off passed against the rows that R22 wrote
into ``runs/signoff.csv``. The four final DEFs are byte-identical to those
of the working build's run R22, and their sha256 are in
``tests/cases/bonito_release_1.5.sha256``.

2. Parts
========

Wall times from ``build/signoff_times.txt``::

    bonito release-1.2-layouts 137 s exit 0
    bonito eco1-layouts 325 s exit 0
    bonito eco2-layouts 245 s exit 0
    bonito eco3-layouts 419 s exit 0
    bonito48 base-layout 129 s exit 0
    bonito48 reduced-layout 145 s exit 0
    bonito eco3-base-signoff 968 s exit 0
    bonito eco3-reduced-signoff 994 s exit 0
    bonito48 base-signoff 970 s exit 0
    bonito48 reduced-signoff 1023 s exit 0
    bonito eco3-xcheck 0 s exit 0
    bonito eco3-scan-shift 7 s exit 0
    bonito eco3-floorplan 26 s exit 0
    bonito eco3-spares 5 s exit 0
    bonito eco3-equiv 75 s exit 0
    bonito eco3-equiv-revisions 33 s exit 0
    bonito eco3-mutant-proof 88 s exit 0
    bonito eco3-check-pins 1 s exit 0
    bonito eco3-views-check 93 s exit 0
    bonito eco3-clock-report 114 s exit 0
    bonito eco3-liberty-copies 323 s exit 0
    bonito eco3-paths 174 s exit 0
    bonito eco1-function 172 s exit 0
    bonito eco2-function 189 s exit 0
    bonito deadline-sweep 212 s exit 0
    bonito48 base-xcheck 0 s exit 0
    bonito48 base-scan-shift 4 s exit 0
    bonito48 base-final-floorplan 11 s exit 0
    bonito48 base-equiv-final 35 s exit 0
    bonito48 base-mutant-proof 486 s exit 0
    bonito48 base-views-check 63 s exit 0
    bonito48 base-clock-report 77 s exit 0
    bonito48 base-liberty-copies 220 s exit 0
    bonito48 reduced-scan-shift 3 s exit 0
    bonito48 reduced-floorplan 18 s exit 0
    bonito48 reduced-check-pins 1 s exit 0
    bonito48 reduced-equiv 23 s exit 0
    bonito48 equiv-revisions 39 s exit 0
    bonito48 reduced-views-check 54 s exit 0
    bonito48 reduced-clock-report 53 s exit 0
    bonito48 reduced-liberty-copies 169 s exit 0

3. Figures
==========

+--------------------------------+---------------+---------------+---------------+---------------+
| Figure (sign-off, release      | ECO 3 base    | ECO 3 reduced | 48 base       | 48 reduced    |
| bars)                          |               |               |               |               |
+================================+===============+===============+===============+===============+
| setup, func, slow (ns)         | +0.435        | +0.320        | +0.764        | +0.755        |
+--------------------------------+---------------+---------------+---------------+---------------+
| setup, shift, slow (ns)        | +1.150        | +0.844        | +2.117        | +2.579        |
+--------------------------------+---------------+---------------+---------------+---------------+
| hold, fast (ns)                | +0.086        | +0.079        | +0.077        | +0.075        |
+--------------------------------+---------------+---------------+---------------+---------------+
| worst clock slew, typical (ps) | 86.6          | 69.4          | 74.6          | 87.7          |
+--------------------------------+---------------+---------------+---------------+---------------+
| synthesized cells              | 45,914        | 45,914        | 49,253        | 49,253        |
+--------------------------------+---------------+---------------+---------------+---------------+
| ``nets_rerouted``, goal        | 30, at most   | 15, at most   |               |               |
|                                | 30            | 15            |               |               |
+--------------------------------+---------------+---------------+---------------+---------------+
| power at the workload (mW)     | 35.4          | 36.1          | 42.0          | 41.9          |
+--------------------------------+---------------+---------------+---------------+---------------+

The deadline sweep printed the four verdicts of R22: the sweep fails on
ECO 2's sources (releases 1,482 to 1,485) and on ``rtl/`` at 48 gates
(1,003 to 1,007), each error in bins 24 to 31 of the last gate, and passes
on both repaired blocks, first drop at 1,482 and 1,003.

4. CI
=====

``.ci/run`` in a fresh clone of commit a8566a6 (3777612 with documents
and the spare report only), with an empty home folder, passed in 707 s
while this run's sign-offs ran beside it.

5. Not run here
===============

- The kit's extra DRC rules, which the release bars leave out. They
  passed with 0 markers on all four layouts in R22, whose final DEFs this
  run rebuilt byte for byte.
