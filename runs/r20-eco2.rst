.. ==========================================================================
.. r20-eco2.rst
.. ECO 2 in metal only on both 40-gate revisions, working build
.. ==========================================================================

==========================================================
R20 ECO 2 in metal only, signed off on the working build
==========================================================

1. Runs
=======

On a build machine with an empty build folder, ``make eco2-layout`` at
commit af90fff (with the changes that commit f9962eb then took in)
rebuilt release 1.2's 40-gate layouts, ECO 1 on both revisions, whose
final DEFs equalled R19's sha256 (``make eco2-start-check``), the patched
RTL's synthesis, and ECO 2 on both revisions with their views, power
sources and the targets check. The committed targets and power-source
files came out unchanged. Wall times at 8 threads, from
``build/signoff_times.txt``::

    bonito release-1.2-layouts 351 s exit 0
    bonito eco1-layouts 833 s exit 0
    bonito eco2-layouts 593 s exit 0

The patch and route gave, for both revisions, the figures of the
specification, section 10.2: the same ten spare instances (flop 1, mux2
3, NAND2 2, inverter 2, AOI21 1, OAI21 1), 30 nets changed of which 7 tie
nets, 2 tie nets left without a load, no held net released, 0 router
violations, and one antenna fault cured by a metal jumper in the base.
The base's flop went on the configuration clock tree's root net (63.0 ps
estimated), after the nearest leaf with room was refused at 189.4 ps; the
reduced revision's on a leaf 77 um away (70.1 ps). Chain 8 holds 451
flops in both.

2. Sign-off with the release bars
=================================

``make -j 2 signoff-pair-eco2 SIGNOFF_FLAGS=--release`` ran both
revisions' sign-offs side by side at 7 threads each, with the lock of
the locked limits in reach::

    SIGNOFF PASS bonito-eco2-base: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bonito-eco2-reduced: 31 passed; not applicable: rebuilt, levels, faults

They took 1,754 s (base) and 1,878 s (reduced).

+----------------------------------+----------------------+----------------------+
| Figure (sign-off)                | Base                 | Reduced              |
+==================================+======================+======================+
| setup, func, slow corner         | +0.815 ns            | +0.624 ns            |
+----------------------------------+----------------------+----------------------+
| setup, shift, slow corner        | +0.879 ns            | +0.843 ns            |
+----------------------------------+----------------------+----------------------+
| hold, fast corner                | +0.085 ns            | +0.079 ns            |
+----------------------------------+----------------------+----------------------+
| worst clock slew, typical corner | 86.6 ps              | 69.4 ps              |
+----------------------------------+----------------------+----------------------+
| port register skew, slow corner  | 0.126 ns, earliest   | 0.095 ns             |
| (limit 0.5 ns)                   | ``spare_12_flop_11`` |                      |
+----------------------------------+----------------------+----------------------+
| static IR drop, VDD / VSS        | 0.042% / 0.039%      | 0.041% / 0.062%      |
+----------------------------------+----------------------+----------------------+
| power at the workload            | 35.4 mW              | 36.1 mW              |
+----------------------------------+----------------------+----------------------+
| ``cells_added``, ``removed``,    | 0, 0, 0, 0           | 0, 0, 0, 0           |
| ``moved``, ``resized``           |                      |                      |
+----------------------------------+----------------------+----------------------+
| ``nets_rerouted`` / goal         | 30 / at most 30      | 30 / at most 30      |
+----------------------------------+----------------------+----------------------+
| mutants, all / control           | 30 of 30, 19 of 20   | 30 of 30, 19 of 20   |
+----------------------------------+----------------------+----------------------+
| line / branch coverage           | 99.74% / 95.92%      | 99.74% / 95.92%      |
+----------------------------------+----------------------+----------------------+

The worst shift-mode setup is an ECO 2 path in both: the read of the
``ID`` bit through two spares (base) and the write of ``BIN_SHIFT``
(reduced), register crossings under the 8.333 ns maximum delay. The
shift-mode setup of release 1.3 was +1.206 and +1.631 ns.

3. Own checks
=============

Each passed, on the final layouts of this run:

- ``make eco2-xcheck``: XCHECK PASS with revision 0x03.
- ``make eco2-scan-shift``: SCAN SHIFT PASS in both, 16 chains, chain 8
  of 451 flops.
- ``make eco2-floorplan``: all targets met in both; 374 spares free and
  tied, 10 used on their listed nets, the used flop and mux2 one stage of
  chain 8.
- ``make eco2-spares``: SPARE CELLS PASS and DONT_TOUCH PASS in both; 374
  free, largest distance 486.4 um (base) and 573.4 um (reduced), 94 tie
  nets kept by ``dont_touch``.
- ``make eco2-check-pins``: 185 pins keep layer, position and order
  between the revisions and against each revision's start.
- ``make eco2-equiv`` and ``make eco2-equiv-revisions``: proved equal,
  both routed netlists to the patched RTL and the reduced revision's to
  the base's.
- ``make eco2-mutant-proof``: the equivalence tool gives no answer on the
  surviving control mutant, as for ECO 1, and the model check that stands
  in passes.
- ``make eco2-views-check``: every part passes in both.
- ``make eco2-clock-report``: CLOCK REPORT DONE in both.
- ``make eco2-liberty-copies``: under the kit's copy the base reads
  +0.725 ns setup and +0.056 ns hold, the reduced revision +0.547 and
  +0.067 ns (release 1.3: +0.726 / +0.056 and +0.548 / +0.067).
- ``make eco2-paths``: the new paths of the specification, section 10.5,
  all positive. Its first run stopped at the clock slew of the new flop,
  which the report text did not give; the slew is now read from the
  timer, and two rows were split so that the scan paths stand apart from
  the functional paths that shift mode also times.
- ``make eco2-model-test`` (62 tests) and ``make eco2-cases-check``.

``make eco2-report`` wrote ``runs/eco2_base_spares.tsv``,
``runs/eco2_reduced_spares.tsv`` and their pictures from this run.

4. The kit's extra DRC rules
============================

A release run leaves out the kit's extra DRC rules on a block of this
size. ``signoff run signoff/bonito_eco2.toml -D variant=REVISION --only
drc -j 4 --out FOLDER``, without the release bars, ran them, 862 rules in
all, on the GDS files of this run's two ECO 2 layouts, both at once: 0
violations in both revisions, with every shape of the database in the
GDS and no cell differing, in 3,156 s (base) and 3,157 s (reduced).
Density was not checked. The release run of R21 rebuilt final DEFs
byte-identical to this run's.
