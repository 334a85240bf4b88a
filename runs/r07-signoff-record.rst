.. ==========================================================================
.. r07-signoff-record.rst
.. Whole sign-off of the base revision with recorded figures
.. ==========================================================================

==========================================
R07 Whole sign-off, base, figures recorded
==========================================

1. Run
======

The whole sign-off ran with ``--record`` on the base layout built by the
committed flow (routed at 00:52), after the fixes of R04. Every check
passed but one, and the verdict was SIGNOFF FAIL::

    PASS  slack        39 of 39 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  record       0 of 1 items passed
          fail pending/*: nothing fails under the pending row bonito:record: remove the row
    SIGNOFF FAIL bonito-base (not signed off): 29 passed; failed: record

The only failure is the pending row that R04 left for the record check,
which this run's ``--record`` satisfied. The row is removed, and the
recorded figures are in ``runs/signoff.csv``.

2. Figures
==========

The table lists the main figures of the run.

+------------------------------------+-------------------------------+
| Figure                             | Value                         |
+====================================+===============================+
| setup slack, func, slow corner     | +0.802 ns                     |
+------------------------------------+-------------------------------+
| hold slack, func, fast corner      | +0.059 ns                     |
+------------------------------------+-------------------------------+
| die                                | 2,044.32 x 1,277.64 um        |
+------------------------------------+-------------------------------+
| cell area, no fill                 | 856,999 um2                   |
+------------------------------------+-------------------------------+
| wire length                        | 3.05 m                        |
+------------------------------------+-------------------------------+
| power at the workload, typical     | 35.5 mW                       |
+------------------------------------+-------------------------------+
| ``frame_cycles``                   | 68,242                        |
+------------------------------------+-------------------------------+

The project's own checks passed on the same layout: the four-state reset
check, the scan-shift simulation of all 16 chains, the port-clock report
(worst port register 81 ps from the mean at the slow corner), the
floorplan check (53.6% utilization) and the equivalence proof of the
routed netlist against the RTL.
