.. ==========================================================================
.. r01-first-synthesis.rst
.. First synthesis and the choice of GATES
.. ==========================================================================

=======================================
R01 First synthesis and choice of GATES
=======================================

1. Runs
=======

The complete RTL was synthesized at the slow corner with the clock at
8.333 ns, registers kept, first at 48 gates and then at 40. Cell counts
leave out buffers and tie cells where stated. The scan area counts every
flop at the area of its scan twin (63.5 um2).

+----------------------+-----------+-----------+
| Figure               | 48 gates  | 40 gates  |
+======================+===========+===========+
| cells, all           | 56,495    | 46,291    |
+----------------------+-----------+-----------+
| cells, no buffers    | 52,587    | 43,763    |
| or ties              |           |           |
+----------------------+-----------+-----------+
| flops                | 7,840     | 6,970     |
+----------------------+-----------+-----------+
| cell area (um2)      | 833,936   | 702,724   |
+----------------------+-----------+-----------+
| scan cell area (um2) | 948,060   | 803,895   |
+----------------------+-----------+-----------+
| macro area (um2)     | 1,088,181 | 938,079   |
+----------------------+-----------+-----------+
| clock at synthesis   | met       | met by    |
|                      |           | 0.15 ns   |
+----------------------+-----------+-----------+

2. Decision
===========

The requirements plan about 33,000 cells and accept 40 to 56 gates after
trial synthesis, and the gate count moves the size most. Of the allowed
values, 40 gates comes nearest the plan, so ``GATES`` is 40, with five
corner-turn banks. The count at 40 gates is still 1.3 times the plan. The
correlator bank dominates at about 410 cells a gate, because the library
has no full adder and every flop carries a reset pin.

3. Unchecked
============

The 48-gate figures come from an RTL snapshot whose back end was still
being refined, so they carry an uncertainty of a few percent.
