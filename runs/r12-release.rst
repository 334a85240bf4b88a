.. ==========================================================================
.. r12-release.rst
.. Release 1.0: both revisions signed off from one clean build
.. ==========================================================================

=========================================================
R12 Release 1.0, both revisions from one clean build
=========================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
0d461d9 with an empty home folder. It synthesized the RTL, laid out the
base and then the reduced revision to GDS and views, ran the whole
sign-off of each with the release bars, and then the own checks of each.
The record of figures that the release compares against was written by
``--record`` on the same layouts in a working build, which the clean
build reproduced: the final DEFs of both revisions were byte-identical. The make
run ended with exit code 0, and the clone held no changed file after it.

The wall time of each part, from ``build/signoff_times.txt``, is given
below. A release run fits in about 70 minutes on this machine.

+------------------------------------------+-----------+
| Part                                     | Wall time |
+==========================================+===========+
| base layout, synthesis to views          | 186 s     |
+------------------------------------------+-----------+
| reduced layout, placement to views       | 213 s     |
+------------------------------------------+-----------+
| sign-off of the base, release bars       | 1,487 s   |
+------------------------------------------+-----------+
| sign-off of the reduced revision         | 1,389 s   |
+------------------------------------------+-----------+
| own checks of the base                   | 348 s     |
+------------------------------------------+-----------+
| own checks of the reduced revision       | 280 s     |
+------------------------------------------+-----------+
| whole run                                | 65 min    |
+------------------------------------------+-----------+

2. Sign-off reports
===================

The verdicts, as the command printed them::

    PASS  drc          3 of 3 items passed, 1477 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bonito-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       3 of 3 items passed, 637 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bonito-reduced: 31 passed; not applicable: rebuilt, levels, faults

The worst path of each kind, from the reports:

+----------------------------+-----------+------------------------------------+-----------+------------------------------------+
| Item                       | Base      | Base path                          | Reduced   | Reduced path                       |
+============================+===========+====================================+===========+====================================+
| setup, func, slow          | +0.814 ns | bank 4 read data to its capture    | +0.674 ns | bank 0 read data to its capture    |
|                            |           | flop                               |           | flop                               |
+----------------------------+-----------+------------------------------------+-----------+------------------------------------+
| hold, func, fast           | +0.083 ns | ``scan_in[2]`` to the scan input   | +0.079 ns | corner-turn write data to bank 3's |
|                            |           | of a correlator hold flop          |           | data input                         |
+----------------------------+-----------+------------------------------------+-----------+------------------------------------+
| setup, shift, slow         | +2.040 ns | register address to the read data  | +2.049 ns | register address to a phasor flop  |
|                            |           | flop, a crossing bound of 8.333 ns |           | of the derotator, the same bound   |
+----------------------------+-----------+------------------------------------+-----------+------------------------------------+
| recovery, func, slow       | +1.812 ns | core reset synchronizer to a       | +2.539 ns | the same                           |
|                            |           | correlator flop                    |           |                                    |
+----------------------------+-----------+------------------------------------+-----------+------------------------------------+
| removal, func, fast        | +0.278 ns | register reset synchronizer to the | +0.295 ns | the same, to the request flop      |
|                            |           | acknowledge synchronizer           |           |                                    |
+----------------------------+-----------+------------------------------------+-----------+------------------------------------+
| output setup, func, slow   | +2.378 ns | chain tail to ``scan_out[14]``     | +2.361 ns | chain tail to ``scan_out[13]``     |
+----------------------------+-----------+------------------------------------+-----------+------------------------------------+

Other figures: static drop 0.038% on VDD and 0.039% on VSS (base) and
0.041% and 0.062% (reduced), 0 DRC markers and 0 router violations, LVS
12 of 12, the reduced revision's frozen logic, pins and pin order with 0
changes, and its die area of 2,480,537 um2 within both area goals. The
README gives the interface slacks and clock figures of this run.

3. Own checks
=============

Every own check of both revisions passed.

+--------------------------------+---------+-------------------------------------------------+
| Check                          | Time    | Result                                          |
+================================+=========+=================================================+
| four-state reset check         | under   | ``XCHECK PASS``                                 |
|                                | 1 s     |                                                 |
+--------------------------------+---------+-------------------------------------------------+
| scan-shift simulation, base    | 5 s     | 16 chains shifted 3,253 bits each               |
| and reduced                    | and 6 s |                                                 |
+--------------------------------+---------+-------------------------------------------------+
| floorplan check, base          | 22 s    | all targets met, utilization 53.5%              |
+--------------------------------+---------+-------------------------------------------------+
| floorplan check, reduced       | 28 s    | all targets met: outline the base's less 64.26  |
|                                |         | um, 8 macros and 185 pins at the base's places, |
|                                |         | utilization 58.5% (858,612 um2 of cells over    |
|                                |         | 2,406,738 um2 of core less 938,079 um2 of       |
|                                |         | macros)                                         |
+--------------------------------+---------+-------------------------------------------------+
| pin comparison                 | 2 s     | 185 pins keep layer, position and order         |
+--------------------------------+---------+-------------------------------------------------+
| routed netlist to RTL, base    | 51 s    | equivalent                                      |
| and reduced                    | and 34 s|                                                 |
+--------------------------------+---------+-------------------------------------------------+
| reduced routed netlist to the  | 52 s    | equivalent, register by register, scan          |
| base's routed netlist          |         | included                                        |
+--------------------------------+---------+-------------------------------------------------+
| surviving control mutant       | 133 s   | equivalence tool: no answer (exit 2); model     |
|                                |         | check: proved                                   |
+--------------------------------+---------+-------------------------------------------------+
| views check, base and reduced  | 51 s    | abstract, netlist, constraints and timing       |
|                                | and 54 s| models agree; largest model difference 34.6 ps  |
|                                |         | (base) and 31.3 ps (reduced), ``smp_valid``     |
|                                |         | hold at the slow corner, against 50 ps          |
+--------------------------------+---------+-------------------------------------------------+
| clock report, base and reduced | 86 s    | insertion delay and skew of both clocks at the  |
|                                | and 104 | slow and fast corners                           |
|                                | s       |                                                 |
+--------------------------------+---------+-------------------------------------------------+

The floorplan check of the reduced revision was seen to fail once on a
copy of its final DEF (R10 layout) with ``smp_data[0]`` moved by one
Metal3 track: the pin comparison reported the move and the check failed.
The views check failed on each of these copies of a passing set: a LEF
with ``smp_data[0]`` moved by one Metal3 track, a gap cut into the
Metal3 obstruction, an obstruction on TopMetal2, a supply pin marked as a
signal, a moved row of the pin table, a netlist with one buffer resized or
one net swapped, the fast model in place of the slow one, a model with the
arcs of ``smp_frame`` deleted, a reduced SPEF with the base's DEF, and a
shift SDC with one changed period. It also failed on the views built
before the derates were taken out of their constraints (75 to 410 ps at
the slow corner). The proof of the two revisions failed on a copy of the
reduced netlist with one NAND gate changed into a NOR.

4. Figures against R08 and R09
==============================

+-------------------------------+-----------+-----------+-----------+-----------+
| Figure                        | R08, base | R12, base | R09,      | R12,      |
|                               |           |           | reduced   | reduced   |
+===============================+===========+===========+===========+===========+
| setup, func, slow (ns)        | +0.802    | +0.814    | +0.734    | +0.674    |
+-------------------------------+-----------+-----------+-----------+-----------+
| hold, fast (ns)               | +0.059    | +0.083    | +0.068    | +0.079    |
+-------------------------------+-----------+-----------+-----------+-----------+
| setup, shift, slow (ns)       | +1.306    | +2.040    | +1.656    | +2.049    |
+-------------------------------+-----------+-----------+-----------+-----------+
| placed cells                  | 53,105    | 52,851    | 53,262    | 53,207    |
+-------------------------------+-----------+-----------+-----------+-----------+
| cell area (um2)               | 856,999   | 854,711   | 861,062   | 858,612   |
+-------------------------------+-----------+-----------+-----------+-----------+
| power at the workload (mW)    | 35.5      | 35.3      | 36.1      | 36.0      |
+-------------------------------+-----------+-----------+-----------+-----------+
| static drop, VDD              | 0.050%    | 0.038%    | 0.044%    | 0.041%    |
+-------------------------------+-----------+-----------+-----------+-----------+

Every margin of the base grew. The reduced revision's setup fell by
60 ps: its worst path is the read of corner-turn bank 0 into its capture
flop, whose SRAM clock pin is reached 0.20 ns after the capture flop's
(1.905 against 1.702 ns at the slow corner). The clock-tree stage puts
each SRAM ahead of its capture flops at the placement estimate, but the
reduced revision's tree is built on the base's new placement and its
routing moved that order. Its hold grew.

5. Not checked
==============

The DRC ran without the kit's density rules and, in a release of over
10,000 cells, without its extra rules, as the sign-off printed; no fill is
added. The sign-off's comparison of the final netlist with the RTL rests
on 20,000 random cycles for 250 of its 22,389 compare points (derotator
products); the equivalence proof of the own checks covers the whole
routed netlist with ``scan_en`` at 0. The extraction corners are the
kit's nominal rules scaled by 11%. The scan-shift simulation runs without
delays. The global routes end 1 (base) and 5 (reduced) tracks over the
adjusted capacity; detailed routing and DRC are clean.
