.. ==========================================================================
.. r03-layout-40.rst
.. Layout at 40 gates, from floorplan to GDS
.. ==========================================================================

===========================
R03 Layout at 40 gates
===========================

1. Runs
=======

The layout was redone at 40 gates with the fixes listed in R02. The
outline follows from the synthesized netlist at RTL freeze: 45,833 cells,
a standard-cell area of 791,824 um2 with every flop counted as its scan
twin, and 938,079 um2 of macros. A core of macro area plus twice the cell
area, at 1.6:1, gives a core of 2,021.28 x 1,254.96 um and a die of
2,044.32 x 1,277.64 um (2.612 mm2), with 49.5% utilization at the
floorplan.

The table gives the flow's own figures at each stage, slow corner setup
and fast corner hold, on estimated parasitics before routing and on
extracted parasitics after it.

+----------------+-----------+-------------+-------------+----------+-------------+
| Stage          | WNS (ns)  | Hold (ns)   | Overflow    | Router   | Cells       |
|                |           |             |             | markers  |             |
+================+===========+=============+=============+==========+=============+
| placement      | -0.414    | -0.245      | 23 (probe)  |          | 51,569      |
+----------------+-----------+-------------+-------------+----------+-------------+
| clock tree     | +0.128    | +0.100      |             |          | 53,014      |
+----------------+-----------+-------------+-------------+----------+-------------+
| route          | +0.318    | +0.050      | 0           | 0        | 52,914      |
+----------------+-----------+-------------+-------------+----------+-------------+

2. Finding
==========

The first early sign-off of the placed DEF could not read it, because the
flow used the kit's technology LEF, whose TopMetal via rule is named
``viaTop1Array``, while the sign-off reads the layout flow's copy, whose
rule is ``viagen56``. The flow now reads the same technology and cell LEFs
as the sign-off, and every stage was run again.
