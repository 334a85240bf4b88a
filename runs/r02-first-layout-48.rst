.. ==========================================================================
.. r02-first-layout-48.rst
.. First layout pass at 48 gates
.. ==========================================================================

===============================
R02 First layout pass, 48 gates
===============================

1. Run
======

The first complete layout ran on the 48-gate netlist of R01, before the
gate count was changed: floorplan with six banks, placement, clock trees,
routing and fill. The placed design missed the -0.42 ns placement target
by 0.06 ns on three map-output endpoints fed by the FFT's slot counter.

2. Failure
==========

After the constraints began to time ``scan_en`` and ``test_mode`` in the
layout flow, an extraction of the routed design showed setup at -2.04 ns
and hold at -1.60 ns, all on paths from those two pins to the 7,847 scan
enable pins and the reset bypass. Register-to-register paths met. Global
routing also left 3,868 tracks of overflow at the 7.6 um gap between banks
0 and 1 and along the west core margin, and one partial-sum SRAM was
clocked 0.148 ns after its earliest capture flop.

3. Fixes
========

The layout was redone at 40 gates (R03) with these changes, each aimed at
one cause above:

- ``scan_en`` gets its own buffer tree, so its pins are reached inside the
  budget that the flow's constraints give it.
- The macro rows leave real channels instead of a narrow gap, and the
  channel and band widths are sized from the buses and cells they hold.
- Each SRAM's read-capture flops are held in a strip along its pin edge.
- The clock tree clocks every SRAM ahead of its capture flops.

4. Not checked
==============

The 48-gate layout was not signed off, and its extraction came from the
flow's own session, not from the sign-off command.
