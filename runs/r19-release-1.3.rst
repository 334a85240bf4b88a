.. ==========================================================================
.. r19-release-1.3.rst
.. Release 1.3: ECO 1 on both 40-gate revisions, and the derivative
.. ==========================================================================

======================================================
R19 Release 1.3, ECO 1 and the derivative signed off
======================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
cc9da0a with an empty home folder, on the build machine, where the
sign-off's lock check has the locked limits to compare with. It rebuilt
release 1.2's 40-gate layouts, checked their final DEFs against R17's sha256 (``tests/cases/bonito_release_1.2.sha256``),
synthesized the patched RTL, applied ECO 1 to both revisions, laid out
the derivative's two revisions from RTL to GDS and views, ran the whole
sign-off of the four layouts with the release bars, then every own check
of each, and ended with the check that no committed file had changed.
The make run ended with exit code 0 after 12,205 s (3 h 23 min), and
printed ``checkout-unchanged: no committed file changed``. It ran at
8 threads; from the end of the ECO stage until about 08:20Z the DRC check
of section 5 ran beside it at 4 cores, so the times of the parts in
between include that load.

The parts' wall times, from ``build/signoff_times.txt``::

    make signoff 2026-12-21T06:10:21Z cc9da0a
    bonito release-1.2-layouts 432 s exit 0
    bonito eco1-layouts 1128 s exit 0
    bonito48 base-layout 303 s exit 0
    bonito48 reduced-layout 334 s exit 0
    bonito eco1-base-signoff 1451 s exit 0
    bonito eco1-reduced-signoff 1573 s exit 0
    bonito48 base-signoff 1603 s exit 0
    bonito48 reduced-signoff 1506 s exit 0
    bonito eco1-xcheck 2 s exit 0
    bonito eco1-scan-shift 10 s exit 0
    bonito eco1-floorplan 43 s exit 0
    bonito eco1-spares 8 s exit 0
    bonito eco1-equiv 97 s exit 0
    bonito eco1-equiv-revisions 50 s exit 0
    bonito eco1-mutant-proof 146 s exit 0
    bonito eco1-check-pins 2 s exit 0
    bonito eco1-views-check 221 s exit 0
    bonito eco1-clock-report 236 s exit 0
    bonito eco1-liberty-copies 679 s exit 0
    bonito eco1-paths 301 s exit 0
    bonito48 base-xcheck 0 s exit 0
    bonito48 base-scan-shift 6 s exit 0
    bonito48 base-final-floorplan 25 s exit 0
    bonito48 base-equiv-final 56 s exit 0
    bonito48 base-mutant-proof 488 s exit 0
    bonito48 base-views-check 127 s exit 0
    bonito48 base-clock-report 129 s exit 0
    bonito48 base-liberty-copies 391 s exit 0
    bonito48 reduced-scan-shift 7 s exit 0
    bonito48 reduced-floorplan 37 s exit 0
    bonito48 reduced-check-pins 1 s exit 0
    bonito48 reduced-equiv 36 s exit 0
    bonito48 equiv-revisions 62 s exit 0
    bonito48 reduced-views-check 121 s exit 0
    bonito48 reduced-clock-report 135 s exit 0
    bonito48 reduced-liberty-copies 455 s exit 0

The sign-off printed::

    SIGNOFF PASS bonito-eco1-base: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bonito-eco1-reduced: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bonito48-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bonito48-reduced: 31 passed; not applicable: rebuilt, levels, faults

2. ECO 1
========

The figures are this run's sign-off's, read from its reports; the
frozen figures are those of its frozen check. The derivative's rebuilt
layouts gave the sign-off figures of R17 (``runs/signoff.csv``), and their
global route ended with 15 (base) and 11 (reduced) tracks over the
adjusted capacity, every such edge with free tracks, as in R17.

+----------------------------------+----------------------+----------------------+
| Figure (sign-off)                | Base                 | Reduced              |
+==================================+======================+======================+
| setup, func, slow corner         | +0.815 ns            | +0.624 ns            |
+----------------------------------+----------------------+----------------------+
| setup, shift, slow corner        | +1.206 ns            | +1.631 ns            |
+----------------------------------+----------------------+----------------------+
| hold, fast corner                | +0.085 ns            | +0.079 ns            |
+----------------------------------+----------------------+----------------------+
| worst clock slew, typical corner | 86.6 ps              | 69.4 ps              |
+----------------------------------+----------------------+----------------------+
| static IR drop, VDD / VSS        | 0.042% / 0.039%      | 0.041% / 0.062%      |
+----------------------------------+----------------------+----------------------+
| power at the workload            | 35.4 mW              | 36.1 mW              |
+----------------------------------+----------------------+----------------------+
| placed cells, without fill       | 53,283               | 53,638               |
+----------------------------------+----------------------+----------------------+
| ``cells_added`` / goal           | 528 / 528            | 529 / 529            |
+----------------------------------+----------------------+----------------------+
| ``cells_removed`` / goal         | 96 / 96              | 98 / 98              |
+----------------------------------+----------------------+----------------------+
| ``cells_moved``, ``resized``     | 0, 0                 | 0, 0                 |
+----------------------------------+----------------------+----------------------+
| ``nets_rerouted`` / goal         | 464 / at most 464    | 479 / at most 480    |
+----------------------------------+----------------------+----------------------+

The worst setup in shift mode of both revisions is the write of
``INPUT``: the register crossing from ``u_reg_front.address_q`` to
``INPUT``'s data input under its 8.333 ns maximum delay, through the
patch's address decode. The worst clock slew of each revision is that of
release 1.2 at the same pin; ``INPUT``'s own clock pin lies below it.

3. Fixes since R18
==================

**Clock slew at INPUT (design review E-6).** In R18 the reduced revision
missed the clock slew limit at ``INPUT``'s clock pin (190.35 ps at the
typical corner, limit 150 ps). The patch had chosen ``INPUT``'s clock
net before the register had a site, and the configuration clock gate's
own net, with one load, won on its pin count; in the reduced layout the
register found room only about 180 um from the gate. The patch now
chooses the branch once the register has its site: among the nets of
that clock's buffer tree with room for a load under the fanout limit,
the one whose driver lies nearest. That is ``clknet_leaf_2__00781_``,
33 um away, in the reduced revision, and ``clknet_leaf_0__00781_``,
42 um away, in the base. A sign-off of the reduced revision so made,
with the release bars, in the working build and with R18's pending row
still in place, passed every check but one::

    FAIL  clocks       16 of 17 items passed, 432 s
            fail pending/slew*: nothing fails under the pending row bonito-eco1-reduced:clocks:slew*: remove the row

and the row was removed. The targets of both revisions did not change.

**dont_touch of the spares (E-7).** The spares and their tie nets get
``dont_touch`` when the patch is applied, but the routed layout comes
back through DEF, which does not carry it, and no final database of R18
had it. The join stage now sets it again from the patch's own list, and
``scripts/check_dont_touch.tcl`` in ``make eco1-spares`` reads it from
the final database. On R18's base database it failed with 480 faults
(384 spares and 96 tie nets); on this run's it passed.

**Stopped attempts.** A first release run at commit b295448 was stopped
during the 40-gate layouts to take the dont_touch fix. A second, at
41bd110, ran in a clone placed where the sign-off's lock check had
nothing to compare with, so its sign-offs printed ``not applicable:
lock``; it was stopped after its first sign-off
(``SIGNOFF PASS bonito-eco1-base: 30 passed; not applicable: lock,
rebuilt, levels, faults``). A third, at 41bd110 in a clone placed as
this run's, had printed ``SIGNOFF PASS`` for both ECO revisions (31 passed
each; not applicable: rebuilt, levels, faults) when the machine it ran
on was shut down during the derivative's sign-off, and its build folder
was lost with the machine. This run, at cc9da0a, whose only change from
41bd110 is text in ``doc/design_review.rst``, was started anew on the
next machine.

4. Own checks
=============

Each own check printed its pass line in the run's log; the wall times
are in the list of section 1.

- Four-state reset (``eco1-xcheck``, ``base-xcheck``): ``XCHECK PASS``
  on the patched RTL and on the derivative.
- Scan-shift simulation of every chain on the routed netlists:
  ``SCAN SHIFT PASS`` for both ECO revisions (16 chains, lengths 75, then
  450 or 451, ``INPUT`` on a 450-flop chain of release 1.2, 3,253 bits
  each) and both derivative revisions (lengths 75, then 492 or 493).
- Floorplan check of each final layout: ``all targets met`` for the four,
  the ECO revisions with ``384 spare cells, inputs on spare tie nets,
  outputs open`` and ``every flop on one but 24 tied-off spares``.
- Spare check (``eco1-spares``): ``SPARE CELLS PASS: 384 spares in 24
  clusters, tied and open`` in both ECO revisions, 0.72% of the placed
  cells, 4,223.9 um2, 52.15 nW at the typical corner, largest gap 486.4 um
  (base) and 573.4 um (reduced) against the check's 600 um; and
  ``DONT_TOUCH PASS: 384 spare cells and 96 tie nets kept by dont_touch``
  in both final databases.
- Equivalence: each ECO revision's routed netlist against the patched
  RTL, the ECO reduced revision against the ECO base, the derivative's
  final netlists against its RTL and its reduced against its base:
  ``Verdict: EQUIVALENT (exit 0)`` six times.
- Mutant proof (the surviving control mutant, ``~run_q`` of ``idle``
  stuck at 0; verification plan, section 8): the equivalence tool gave no
  answer (exit 2), which is not taken as a pass, and the model check that
  the target then runs passed (``DONE (PASS, rc=0)``), on the patched RTL
  and on the derivative.
- Pin comparison: 185 pins keep layer, position and order, none in the
  northern 5%, for the ECO reduced revision against the ECO base, each
  ECO revision against its release 1.2 start, and the derivative's
  reduced against its base.
- Views check: abstract, netlist, constraints, hand-off timing and
  timing models pass for the four layouts.
- Clock report: written for the four layouts (``CLOCK REPORT DONE``);
  ECO base ``clk_core`` insertion 1.763 to 2.048 ns at the slow corner,
  reduced 1.858 to 2.100 ns.
- Timing under both copies of the cell Liberty: the kit's copy reads
  +0.726 / +0.056 ns (ECO base) and +0.548 / +0.067 ns (ECO reduced)
  slow-corner setup / fast-corner hold in func, against the sign-off copy's
  +0.815 / +0.085 and +0.624 / +0.079 ns; no path fails under either.
- The paths that the ECO adds (``eco1-paths``), worst of both modes and
  both corners, setup / hold in ns:

  +------------------------------------+-------------------+-------------------+
  | Path                               | Base              | Reduced           |
  +====================================+===================+===================+
  | samples to the pin registers       | +2.598 / +0.137   | +2.852 / +0.152   |
  | through the exchange (3.3 ns input |                   |                   |
  | budget)                            |                   |                   |
  +------------------------------------+-------------------+-------------------+
  | ``INPUT`` to the exchange's select | +4.381 / +0.717   | +3.493 / +0.929   |
  +------------------------------------+-------------------+-------------------+
  | ``INPUT`` to its read-back         | +4.473 / +0.882   | +3.998 / +1.067   |
  +------------------------------------+-------------------+-------------------+
  | write of ``INPUT``                 | +1.206 / +0.186   | +1.631 / +0.266   |
  +------------------------------------+-------------------+-------------------+

- Checkout: ``checkout-unchanged: no committed file changed``.

The cell lists ``runs/eco1_base_cells.tsv`` and
``runs/eco1_reduced_cells.tsv`` equal this run's patch reports but for
their first line, and ``scripts/eco_picture.py`` on this run's reduced
layout drew a PNG byte-identical to ``runs/eco1_reduced.png``.

5. The kit's extra DRC rules
============================

A release run leaves out the kit's extra DRC rules on a block of this
size. ``signoff run signoff/bonito_eco1.toml -D variant=REVISION --only
drc -j 4 --out FOLDER``, without the release bars, ran them, 862 rules in
all, on the GDS files of this run's two ECO layouts, in a second clone of
cc9da0a whose build folder was this run's, while the run went on: 0 violations in both revisions, with every shape of the
database in the GDS and no cell differing, in 3,105 s (base) and 3,057 s
(reduced). Density was not checked.

6. CI
=====

After the release run, ``.ci/run`` ran in a third fresh clone of
cc9da0a with an empty home folder, on the otherwise idle machine, and
ended with exit code 0 after 1,071 s (17 min 51 s). It printed, among
the rest, ``SIGNOFF PARTIAL bonito-eco1-base`` with lock, design, bench,
coverage and mutants passed, ``Verdict: EQUIVALENT (exit 0)`` for the
patched RTL's synthesized netlist, and ``OK`` for both sha256 figures of
release 1.1. R18 measured 1,315 s at 8754ed9 beside a whole sign-off.

7. Not checked
==============

The derivative's layouts and sign-off are release 1.2's, rebuilt in this
run; its base was judged with the kit's extra DRC rules only before its
hold repair (R16). DRC runs without density rules and no fill is added.
The 40-gate stepping-1 layouts were rebuilt as the ECO's starts and
compared with R17's sha256, not signed off again.
