.. ==========================================================================
.. r21-release-1.4.rst
.. Release 1.4: ECO 2 on both 40-gate revisions, and the derivative
.. ==========================================================================

======================================================
R21 Release 1.4, ECO 2 and the derivative signed off
======================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
d2c2e06 with an empty home folder, on the build machine, where the
sign-off's lock check has the locked limits to compare with. It rebuilt
release 1.2's 40-gate layouts and checked their final DEFs against R17's
sha256, applied ECO 1 to both revisions and checked the result against
R19's sha256 (``tests/cases/bonito_release_1.3.sha256``), synthesized
ECO 2's patched RTL and applied ECO 2 to both revisions, laid out the
derivative's two revisions from RTL to GDS and views, ran the whole
sign-off of the four layouts with the release bars, two at a time at 7
threads each, then every own check of each and ECO 1's function checks,
and ended with the check that no committed file had changed. The make
run ended with exit code 0 after 10,382 s (2 h 53 min), at 17:28:00Z, and printed
``checkout-unchanged: no committed file changed``. From its start until
15:27Z the extra DRC of R20 ran beside it at 8 cores, so the times of the
layout parts and the first minutes of the ECO 2 sign-offs include that
load; from 16:47Z to 17:06Z CI ran beside the own checks (section 3).

The parts' wall times, from ``build/signoff_times.txt``::

    make signoff 2026-12-21T14:34:58Z d2c2e06
    bonito release-1.2-layouts 345 s exit 0
    bonito eco1-layouts 903 s exit 0
    bonito eco2-layouts 697 s exit 0
    bonito48 base-layout 334 s exit 0
    bonito48 reduced-layout 275 s exit 0
    bonito eco2-reduced-signoff 1818 s exit 0
    bonito eco2-base-signoff 1838 s exit 0
    bonito48 base-signoff 1867 s exit 0
    bonito48 reduced-signoff 1998 s exit 0
    bonito eco2-xcheck 2 s exit 0
    bonito eco2-scan-shift 15 s exit 0
    bonito eco2-floorplan 64 s exit 0
    bonito eco2-spares 12 s exit 0
    bonito eco2-equiv 122 s exit 0
    bonito eco2-equiv-revisions 56 s exit 0
    bonito eco2-mutant-proof 168 s exit 0
    bonito eco2-check-pins 2 s exit 0
    bonito eco2-views-check 226 s exit 0
    bonito eco2-clock-report 219 s exit 0
    bonito eco2-liberty-copies 667 s exit 0
    bonito eco2-paths 340 s exit 0
    bonito eco1-function 373 s exit 0
    bonito48 base-xcheck 0 s exit 0
    bonito48 base-scan-shift 8 s exit 0
    bonito48 base-final-floorplan 27 s exit 0
    bonito48 base-equiv-final 54 s exit 0
    bonito48 base-mutant-proof 490 s exit 0
    bonito48 base-views-check 108 s exit 0
    bonito48 base-clock-report 104 s exit 0
    bonito48 base-liberty-copies 312 s exit 0
    bonito48 reduced-scan-shift 5 s exit 0
    bonito48 reduced-floorplan 34 s exit 0
    bonito48 reduced-check-pins 1 s exit 0
    bonito48 reduced-equiv 36 s exit 0
    bonito48 equiv-revisions 59 s exit 0
    bonito48 reduced-views-check 92 s exit 0
    bonito48 reduced-clock-report 94 s exit 0
    bonito48 reduced-liberty-copies 297 s exit 0

The sign-off printed::

    SIGNOFF PASS bonito-eco2-base: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bonito-eco2-reduced: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bonito48-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bonito48-reduced: 31 passed; not applicable: rebuilt, levels, faults

2. ECO 2
========

The run's ECO 2 final DEFs are byte-identical to R20's, so R20's own
figures (patch, spare report, paths and the extra DRC) hold for them.
Their sha256, the start of a next change, are in
``tests/cases/bonito_release_1.4.sha256``::

    6840f5cce390250f6bb0a61e3872d6a6045173c4d3bcf79a346d7498aba393e9  build/bonito/eco2/base/6_final.def
    45ab7282c6aa0a0c5d06424e231955affc92f0b73471d4c368f3ae4a6ccfb325  build/bonito/eco2/reduced/6_final.def

The figures are this run's sign-off's, read from its reports, beside
release 1.3's (R19); the frozen figures are those of its frozen check.

+----------------------------------+----------------------+----------------------+
| Figure (sign-off)                | Base                 | Reduced              |
+==================================+======================+======================+
| setup, func, slow corner         | +0.815 ns (1.3:      | +0.624 ns (1.3:      |
|                                  | +0.815)              | +0.624)              |
+----------------------------------+----------------------+----------------------+
| setup, shift, slow corner        | +0.879 ns (1.3:      | +0.843 ns (1.3:      |
|                                  | +1.206)              | +1.631)              |
+----------------------------------+----------------------+----------------------+
| hold, fast corner                | +0.085 ns (1.3:      | +0.079 ns (1.3:      |
|                                  | +0.085)              | +0.079)              |
+----------------------------------+----------------------+----------------------+
| worst clock slew, typical corner | 86.6 ps              | 69.4 ps              |
+----------------------------------+----------------------+----------------------+
| power at the workload            | 35.4 mW              | 36.1 mW              |
+----------------------------------+----------------------+----------------------+
| ``cells_added``, ``removed``,    | 0, 0, 0, 0           | 0, 0, 0, 0           |
| ``moved``, ``resized``           |                      |                      |
+----------------------------------+----------------------+----------------------+
| ``nets_rerouted`` / goal         | 30 / at most 30      | 30 / at most 30      |
+----------------------------------+----------------------+----------------------+

The new paths of ``make eco2-paths`` and the configuration registers'
figures equal R20's in every digit, and ``scripts/eco2_report.py`` on
this run's layouts and paths wrote the committed
``runs/eco2_base_spares.tsv`` and ``runs/eco2_reduced_spares.tsv`` but
for their first line, and PNG files byte-identical to
``runs/eco2_base.png`` and ``runs/eco2_reduced.png``. The derivative's
rebuilt layouts gave the setup and hold figures of R17 (+0.840 / +0.078 ns base, +0.825 / +0.084 ns reduced).

3. CI
=====

``.ci/run`` ran in a second fresh clone of d2c2e06 with an empty home
folder while the release run's own checks went on (from 16:47Z), and
ended with exit code 0 after 1,164 s (19 min 24 s). It printed, among the
rest, ``eco2-cases-check: tests/cases/eco2 is what its generator
writes``, ``SIGNOFF PARTIAL bonito-eco2-base`` with lock, design, bench,
coverage and mutants passed, the proof of ECO 2's synthesized netlist,
and ``OK`` for both sha256 figures of release 1.1. On an idle machine it
would take less; R19 measured 1,071 s for CI with ECO 1's checks.

4. Not checked
==============

The derivative's layouts and sign-off are release 1.2's, rebuilt in this
run. The 40-gate layouts of steppings 1 and 2 were rebuilt as the ECOs'
starts and compared with R17's and R19's sha256, not signed off again.
The kit's extra DRC rules ran on R20's ECO 2 layouts, not in this run.
DRC runs without density rules and no fill is added.
