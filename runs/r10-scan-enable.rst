.. ==========================================================================
.. r10-scan-enable.rst
.. Scan enable timed at the shift clock in both revisions
.. ==========================================================================

=====================================================
R10 Scan enable timed at the shift clock
=====================================================

1. Run
======

Both revisions were laid out again in a working build from commits
15b0248 to a4ebcdb, and each was timed with ``signoff run --only timing``
(the checks corners, parasitics, slack, clocks, electrical, sdc,
constrained and exceptions, all at every corner of both modes). The own
checks of both revisions ran on the same layouts. A whole sign-off of
these layouts is run R11, which failed on two checks; R12 signs off the
layouts with both fixes and gives the figures of the README.

2. Cause
========

Sign-off held ``scan_en`` at 0 in func and at 1 in shift, so the change
from shift to capture and back was timed in no mode. The layout flow, for
its part, gave ``scan_en`` the sample budget of 3.3 ns against the clock
edge at the port. The flops see that edge about 2 ns later, after the
clock tree, so hold at every scan flop needed about the tree's insertion
delay on the enable. Repair put 54 delay cells into the tree in the base
and 29 in the reduced revision, and rebuffered it to 26 and 24 levels.

3. Fix
======

Shift mode now holds only ``test_mode`` by case analysis. ``scan_en`` is
free and has the scan ports' budget, 10 ns of the 40 ns period against
the mean arrival of ``clk_core``, so shift cycles, capture cycles and the
change between them are timed at the shift clock in every corner. The
crossing bounds of shift mode run between the two clocks' registers, so
the 75 ``clk_reg`` flops of chain 0 take ``scan_en`` with plain setup and
hold checks. The layout flow gives ``scan_en`` and ``test_mode`` the same
hold bound (0 ns after the mean arrival) and a 30 ns path bound, which
is what the shift budget leaves the tree, in place of the functional
budget. That 30 ns path bound is looser than the functional period and
stands in the flow's constraints only; the sign-off's shift mode times the
same paths against the real requirement, where they meet setup with 20.7
ns (base) and 19.2 ns (reduced) to spare in R12. ``test_mode`` is static
and held by case analysis in both modes. A guard in the clock-tree stage
would still add delay cells at the tree's root if the fast-corner hold
fell under 0.15 ns; it found 0.91 ns and added none.

Four attempts failed on the way, and each changed the fix:

- ``set_false_path -through [get_nets scan_en]`` stopped OpenROAD with a
  segmentation fault in its exception matching (``ExceptionThru``), in
  the project's clock report. Ports in ``-through`` work.
- Budgets against both clocks, with false paths between them through the
  port, failed three sign-off checks: ``constrained`` (no bound on
  ``clk_core`` to ``clk_reg`` paths into 75 scan enables, and 6,762 the
  other way), ``exceptions`` (the two false paths matched no path) and
  ``sdc`` (no ``[[timing.port]]`` gave ``scan_en`` a budget in shift).
- A flow budget written as a negative input delay (10 ns less the
  difference of the periods) read -21 ns of hold at placement, so the
  setup bound became a ``set_max_delay`` from the port.
- The reduced revision then lost the buffer on ``rst_reg_n``: the
  repair after the clock tree took out a buffer and hung its loads on the
  port's net, which the ``electrical`` check failed. The clock-tree stage
  now holds the nets of the signal ports out of repair.

4. Figures before and after
===========================

R08 and R09 are the sign-offs before the fix. The R10 timing figures are
the sign-off's, at the slow corner for setup and the fast corner for hold.
Cells and area count the placed standard cells without fill, and
utilization is the specification's measure (cells over the core left by
the macros), from the floorplan check of the final DEF.

+-----------------------------------+-----------+-----------+-----------+-----------+
| Figure                            | R08, base | R10, base | R09,      | R10,      |
|                                   |           |           | reduced   | reduced   |
+===================================+===========+===========+===========+===========+
| ``scan_en`` tree, levels          | 26        | 20        | 24        | 23        |
+-----------------------------------+-----------+-----------+-----------+-----------+
| ``scan_en`` tree, cells           | 1,236     | 1,155     | 1,248     | 1,146     |
+-----------------------------------+-----------+-----------+-----------+-----------+
| ``scan_en`` tree, delay cells     | 54        | 0         | 29        | 0         |
+-----------------------------------+-----------+-----------+-----------+-----------+
| ``scan_en`` tree, area (um2)      | 9,226     | 7,777     | 8,998     | 7,735     |
+-----------------------------------+-----------+-----------+-----------+-----------+
| placed cells                      | 53,105    | 52,835    | 53,262    | 53,497    |
+-----------------------------------+-----------+-----------+-----------+-----------+
| placed cell area (um2)            | 856,999   | 854,624   | 861,062   | 860,771   |
+-----------------------------------+-----------+-----------+-----------+-----------+
| utilization after repair          | 53.6%     | 53.5%     | 58.6%     | 58.6%     |
+-----------------------------------+-----------+-----------+-----------+-----------+
| setup, func (ns)                  | +0.802    | +0.828    | +0.734    | +0.647    |
+-----------------------------------+-----------+-----------+-----------+-----------+
| hold, func (ns)                   | +0.059    | +0.088    | +0.068    | +0.089    |
+-----------------------------------+-----------+-----------+-----------+-----------+
| setup, shift (ns)                 | +1.306    | +1.987    | +1.656    | +2.185    |
+-----------------------------------+-----------+-----------+-----------+-----------+
| hold, shift (ns)                  | +0.059    | +0.088    | +0.068    | +0.089    |
+-----------------------------------+-----------+-----------+-----------+-----------+
| ``scan_en`` setup, shift (ns)     | not timed | +20.703   | not timed | +18.787   |
+-----------------------------------+-----------+-----------+-----------+-----------+
| ``scan_en`` hold, shift (ns)      | not timed | +0.431    | not timed | +0.430    |
+-----------------------------------+-----------+-----------+-----------+-----------+

The tree keeps the 4 levels of 1,170 buffers that the scan stage builds,
and the repair after the clock tree turns some of them into pairs of
inverters, which count as two levels each. Its cells are now the
smallest buffers and inverters, and none is a delay cell.

The clock insertion delay of ``clk_core`` fell from 2.098 to 1.735 ns
at the slow corner in the base, and the repair spent fewer cells, so the
setup slack of the base rose. The reduced revision lost 87 ps of setup
against R09. Its worst path is the read of corner-turn bank 2 into its
capture flop, where the SRAM's clock pin is reached 0.21 ns after the
capture flop's (1.958 ns against 1.745 ns), and the read takes 6.80 ns of
the period. The clock-tree stage puts each SRAM's clock ahead of its
capture flops at the placement estimate (0.022 ns at the least here), but
after routing the bank's clock pin falls behind (the flow reports -0.080
ns of lead after the routed repair). The tree of the reduced revision is
built afresh on the new base placement, so this order moved with it. The
slack stays positive with 0.647 ns, and no setup or hold figure of the
base fell. The global route of the reduced revision ends 4 tracks over
the adjusted capacity (1 in R09) and the base's 1 (0 in R08); detailed
routing is clean in both.

5. Not checked in this run
==========================

The checks of the sign-off other than those named in section 1 did not
run on these layouts here; R11 runs all of them.
