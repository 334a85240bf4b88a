.. ==========================================================================
.. r09-reduced.rst
.. Reduced revision, layout and first sign-off runs
.. ==========================================================================

=====================================
R09 Reduced revision
=====================================

1. Layout
=========

The reduced revision moves the north edge south by 64.26 um, 17 rows and
just over 5% of the base height, to a die of 2,044.32 x 1,213.38 um. It
starts from the base's scan-stitched placed database, keeps the macros
and pins where they are, and places the standard cells again; the tree,
routing and repair are redone. The rows of the empty lane in the east
column are left out, which removes their rail vias and cut the global
route overflow from 7 to 2 tracks.

+----------------+-----------+-----------+--------------------------+
| Stage          | WNS (ns)  | Hold (ns) | Notes                    |
+================+===========+===========+==========================+
| placement      | -0.291    |           | 56.9%, probe overflow 2  |
+----------------+-----------+-----------+--------------------------+
| clock tree     | +0.027    | +0.100    |                          |
+----------------+-----------+-----------+--------------------------+
| route          | +0.159    | +0.030    | overflow 2, 1 after      |
|                |           |           | repair; 0 router markers |
+----------------+-----------+-----------+--------------------------+
| routed repair  | +0.122    | +0.062    | slew and capacitance     |
|                |           |           | repaired; 58.6%          |
+----------------+-----------+-----------+--------------------------+

The pin comparison finds all 185 pins on the west, east and south edges
with the same layer, position and order as in the base, and none in the
northern 5% of either outline. The scan chains are identical to the
base's, flop for flop, and the routed netlist is proved equal to the RTL.
At the plan's measure the base's floorplan cell area fills 53.9% of the
reduced core that the macros leave, and the routed layout 58.6%.

2. First sign-off
=================

The first whole run passed every check it finished except one::

    FAIL  frozen       2 of 4 items passed
          fail logic: 2284 changes: u_back.u_cturn.active_q (its logic differs from _39870_.X on), ...
          fail listed: 2 frozen.except names that match no change: VDD, VSS

The start of that comparison was the base's final layout. The base's
repair after its clock tree had rewritten gates into others of the same
logic (the base's final netlist holds 35 more xnor2 and 30 fewer a21o
cells than its placed netlist, among others), which the frozen logic rule
does not accept between two layouts, while the reduced revision keeps the
placed netlist's gates. The reduced revision starts from that placed,
scan-stitched netlist, as the plan says, so it is now the start, and the
supply exception is dropped. ``signoff run --only frozen`` then passed 3
of 3 items. The run was stopped in its DRC step to start the whole run
below.

3. Whole sign-off
=================

The whole run with ``--record`` on the same layout, with the new start of
the frozen comparison, passed every check::

    PASS  slack        39 of 39 items passed
    PASS  frozen       3 of 3 items passed, 560 s
    PASS  lvs          12 of 12 items passed, 1273 s
    SIGNOFF PASS bonito-reduced: 30 passed; not applicable: rebuilt, levels, faults, record

Setup slack was +0.734 ns at the slow corner, hold +0.068 ns at the fast
corner, and the workload drew 36.1 mW. The record check was not
applicable in this run, since the run wrote the revision's figures to
``runs/signoff.csv`` for the first time.

4. Open points
===============

Global routing ends one track over the adjusted capacity at the top of the
east lane, where detailed routing is clean; small changes of the settings
moved the figure between 0 and about 15. The floorplan check asserts base
facts (outline, 56% cap, bank halos against the new northern strip) and
fails four of them on the reduced layout, which it was not written for.
