.. ==========================================================================
.. r15-bonito48-first-placement.rst
.. First placement of the 48-gate derivative, rows split by a slot
.. ==========================================================================

=====================================================
R15 First placement of the 48-gate derivative
=====================================================

1. Runs
=======

Both runs placed the 48-gate netlist (49,320 cells, 7,458 registers, nine
SRAMs) on the outline of specification section 6.4, 2,159.04 x 1,349.46 um
at 49.3%, with ``make place BLOCK=bonito48`` at seven threads. The first
run kept rows 2 and 3 as one wall, with banks 4 and 5 side by side in row
3, the arrangement that the 40-gate floorplan script gives six banks. The
second run is the reviewed floorplan, with rows 2 and 3 split by the
133.44 um slot (``doc/design_review.rst``, FR-1 to FR-8). Figures are
those of the placement stage: the placement estimate with ideal clocks,
before any timing repair, and the global-route probe with the flow's
layer adjustments.

+------------------------------------+------------------+------------------+
| Figure                             | Rows unsplit     | Rows split       |
+====================================+==================+==================+
| slow setup WNS                     | -1.636 ns        | +0.541 ns        |
+------------------------------------+------------------+------------------+
| slow setup TNS                     | -19.6 ns         | 0                |
+------------------------------------+------------------+------------------+
| probe overflow                     | 1,153 tracks     | 20 tracks        |
+------------------------------------+------------------+------------------+
| gcell edges over capacity          | 178              | 15               |
+------------------------------------+------------------+------------------+
| cells after repair                 | 55,715           | 55,148           |
+------------------------------------+------------------+------------------+
| utilization                        | 52.0%            | 51.7%            |
+------------------------------------+------------------+------------------+

2. Rows unsplit
===============

The worst path ran from the bank select of the read pipeline through the
bank mux into stage 0 of the FFT:

::

    u_back.u_cturn.stage3_bank_q[2]/Q  ->  u_back.u_fft.u_stage0.general.diff_sum_q[16]/D   -1.636
      1.61  _056684_/Y (sg13g2_a22oi_1)     words of banks 4 and 5, at (1,021.9, 472.5)
      0.99  load_slew12076/X (sg13g2_buf_2) at (1,668.0, 597.2), in the east column
      1.09  _056685_/Y (sg13g2_nand3_1)     at (981.6, 1,013.0), in channel A

The mux gate of banks 4 and 5 sat under row 3, where their capture flops
are, and its output ran east round the end of rows 2 and 3 and back west
to the FFT's input stage in the middle of channel A. Nine of the ten
worst paths were of this kind. Of the 1,153 tracks of overflow, 1,147
were vertical, all on the west margin between y = 400 and 900 um beside
rows 2 and 3 (``bonito48_trial_congestion.png``). Those are the buses
between the west end of channel A and the main band, which had no other
way past the wall.

.. image:: bonito48_trial_congestion.png

3. Rows split
=============

With the slot, the reads of banks 4 and 5 run straight north to the mux,
and the worst paths are inside the FFT's multipliers:

::

    u_back.u_fft.u_stage2.constant.operand_q_q[0]  ->  product_q_q[17]    +0.541
    u_back.u_fft.u_stage1.rotate.x_q_q[0]          ->  product_q_q[17]    +0.627
    u_broadcast.group[2].load_q  ->  u_corr.gate[23].u_correlator.sum_i_q[15]   +0.663
    u_back.u_cturn.bank[4].capture_q[10]  ->  u_fft.u_stage0.general.diff_sum_q[16]  +0.719

The remaining 20 tracks of overflow lie at the two mouths of the slot
(``bonito48_placed_congestion.png``), and the west margin is clear. The
pictures draw the placed cells in green, the macros in grey and each
gcell edge over capacity in red (vertical) or blue (horizontal), from
``scripts/congestion_map.py``.

.. image:: bonito48_placed_congestion.png

4. Not checked
==============

The probe uses the router's estimate before the clock tree. The layout
picture of the placed design drawn by the flow's picture script shows the
macros but no cells for either 48-gate placement, so the congestion
picture stands in for it. The routed layout is in R16.
