.. ==========================================================================
.. r08-clean-signoff.rst
.. Base revision signed off from a clean checkout
.. ==========================================================================

===============================================
R08 Base revision signed off from a clean build
===============================================

1. Run
======

``make signoff`` ran in a fresh clone of commit 1ac42b3 with an empty home
folder. The commits after it split the sign-off configuration by revision
without changing any setting, and changed documents. It synthesized the RTL, laid out the
base revision to GDS and views, ran the whole sign-off in both modes at
every corner, and then the project's own checks. Synthesis, placement and
the final DEF were byte-identical to those of the working build, and the
make run ended with exit code 0.

2. Sign-off report
==================

The verdict and the binding items, as the command printed them::

    PASS  slack        39 of 39 items passed, 188 s
    PASS  lvs          12 of 12 items passed, 948 s
    PASS  drc          3 of 3 items passed, 2416 s
    PASS  ir           2 of 2 items passed, 784 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bonito-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The worst path of each kind, from the report:

+-----------------------------------+-----------+--------------------------------------------------+
| Item                              | Slack     | Path                                             |
+===================================+===========+==================================================+
| setup, func, slow corner          | +0.802 ns | corner-turn bank 2 read data to its capture flop |
+-----------------------------------+-----------+--------------------------------------------------+
| setup, shift, slow corner         | +1.306 ns |                                                  |
+-----------------------------------+-----------+--------------------------------------------------+
| hold, func, fast corner           | +0.059 ns |                                                  |
+-----------------------------------+-----------+--------------------------------------------------+
| hold, func, slow corner           | +0.243 ns | bank 0 address register to the SRAM address pin  |
+-----------------------------------+-----------+--------------------------------------------------+
| output setup, func, slow corner   | +2.003 ns | chain tail to ``scan_out[14]``                   |
+-----------------------------------+-----------+--------------------------------------------------+
| recovery, func, slow corner       | +1.326 ns | core reset synchronizer to a capture flop        |
+-----------------------------------+-----------+--------------------------------------------------+

Other figures: clock insertion 2.10 ns and skew 0.313 ns at the slow
corner, port registers within 75 ps of the mean arrival, clock slew
103 ps, static drop 0.050% on VDD and 0.047% on VSS, 35.5 mW at the
workload (typical corner), 53,105 placed cells, DRC and router markers 0.

3. Own checks
=============

The own checks that ran after the sign-off all passed: the four-state
reset check, the scan-shift simulation of all 16 chains (3,253 bits each),
the port-clock report, the floorplan check of the final DEF (53.6%
utilization) and the equivalence proof of the routed netlist against the
RTL, with the 60,259 fill cells dropped and the design's eight SRAMs
compared at their pins.

4. Not checked
==============

The DRC ran without the kit's density rules, as the sign-off's default
for this block prints. The extraction corners are the kit's nominal rules
scaled by 11%, since the rules carry one model, as the corners check
notes.
