.. ==========================================================================
.. r16-bonito48-layouts.rst
.. Layouts and first sign-offs of the 48-gate derivative
.. ==========================================================================

=========================================================
R16 Layouts and first sign-offs of the 48-gate derivative
=========================================================

1. Runs
=======

The base revision was laid out from the placement of R15 to GDS and
views with ``make finish views BLOCK=bonito48``, and the reduced revision
from the base's placed netlist with ``make reduced-views BLOCK=bonito48``,
each in about three minutes. The table gives the flow's own figures,
slow-corner setup and fast-corner hold, on the placement estimate before
routing and on the flow's extraction after it.

+----------------------------+-------------------+-------------------+
| Stage                      | Base              | Reduced           |
+============================+===================+===================+
| placement (ideal clocks)   | +0.541 / -0.215   | -0.096 / -0.213   |
+----------------------------+-------------------+-------------------+
| clock tree and repair      | +0.828 / +0.100   | +0.600 / +0.100   |
+----------------------------+-------------------+-------------------+
| routing                    | +0.798 / +0.004   | +0.746 / -0.004   |
+----------------------------+-------------------+-------------------+
| routed-database repair,    | +0.798 / +0.056   | +0.746 / +0.060   |
| hold floor 50 ps           |                   |                   |
+----------------------------+-------------------+-------------------+
| cells, utilization         | 56,892, 53.1%     | 57,559, 58.3%     |
+----------------------------+-------------------+-------------------+

Detailed routing ended with no violation in both revisions. The global
routes ended 24 (base) and 18 (reduced) tracks over the adjusted capacity
before the router's own repair and 15 and 11 after it.

2. Finding: hold into an SRAM address
=====================================

The first route of the base met hold by +0.004 ns in the flow, so the
routed-database repair, which ran only on a negative slack, left it alone.
A whole sign-off of that layout, extra DRC rules included (53 minutes of
DRC), passed every check but the record, which had no row for the
derivative yet:

::

    PASS  drc          3 of 3 items passed, 3155 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... setup_slack_ns=0.84076 hold_slack_ns=0.010464 ...

Its worst hold was bank 4's ``address_q[3]`` into the SRAM's ``A_ADDR[3]``
at the fast corner, +0.0105 ns in the sign-off and +0.0002 ns under the
kit's own copy of the cell Liberty (``make liberty-copies``). The
derivative's build now sets a hold floor of 50 ps for the repair, which
then runs below it and aims at it. It added 28 cells to the base and
left setup unchanged. The 40-gate block sets no floor, and its layouts
stayed byte-identical.

+----------------------------------+------------------+------------------+
| Base, fast-corner hold           | Before           | After            |
+==================================+==================+==================+
| flow                             | +0.004 ns        | +0.056 ns        |
+----------------------------------+------------------+------------------+
| sign-off                         | +0.010 ns        | +0.078 ns        |
+----------------------------------+------------------+------------------+

3. Sign-off and own checks
==========================

``--record`` runs on the final layouts of both revisions wrote the
derivative's rows of ``runs/signoff.csv`` (setup +0.840 and +0.825 ns,
hold +0.078 and +0.084 ns). A sign-off of the reduced revision at the
release bars then passed:

::

    SIGNOFF PASS bonito48-reduced: 31 passed; not applicable: rebuilt, levels, faults

Every own check of both revisions passed on these layouts: the four-state
reset check at 48 gates, the scan-shift simulation of all 16 chains
(chain 0 with 75 flops, chains 1 to 15 with 492 or 493), the floorplan
checks, the proofs of both routed netlists against the 48-gate RTL and of
the reduced against the base's, the proof of the surviving control
mutant, the pin comparison, the clock reports and all five parts of the
views check against the record runs' timing.

4. Not checked
==============

The base's released layout was not signed off with the extra DRC rules,
since a release run leaves them out; the layout that passed them differs
by the 28 repair cells. Release run R17 signs off both revisions.
