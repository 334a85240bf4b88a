.. ==========================================================================
.. r06-rtl-freeze.rst
.. RTL freeze of the base revision
.. ==========================================================================

==================
R06 RTL freeze
==================

1. Freeze
=========

The RTL is frozen at commit a8e15b4, the last commit that changed
``rtl/``. The whole sign-off runs R04 and R07 called for no RTL change:
every failure they showed lay in the configuration, the constraints or the
GDS merge. From here on an RTL change needs a reason from a report, a
review or a failing test, and the coverage check runs in CI.

2. Figures at freeze
====================

The table gives the functional figures of the frozen RTL from the
sign-off runs.

+-------------------------------+-----------------------------+
| Figure                        | Value                       |
+===============================+=============================+
| testbench runs                | 10 of 10 pass, 13.6 s       |
+-------------------------------+-----------------------------+
| line coverage                 | 99.7%                       |
+-------------------------------+-----------------------------+
| branch coverage               | 95.9%                       |
+-------------------------------+-----------------------------+
| mutants caught, all modules   | 100%                        |
+-------------------------------+-----------------------------+
| mutants caught, control logic | 95%, one survivor           |
+-------------------------------+-----------------------------+
| ``frame_cycles``              | 68,242                      |
+-------------------------------+-----------------------------+

The survivor makes ``STATUS.IDLE`` ignore ``CTRL.RUN``. Setting ``RUN``
leaves the sequencer stopped for one core cycle only, the cycle right after
the write is served, and no other access can be served in that cycle, so
no test at the ports can show the change. It stays listed as a survivor.

3. Outline at freeze
====================

At 50% utilization the measured scan-inserted cell area of 791,824 um2 and
the macro area of 938,079 um2 give a core of 2,536,626 um2. At 1.6:1 with
the row and site grid the core is 2,021.28 x 1,254.96 um and the die
2,044.32 x 1,277.64 um, or 2.612 mm2. This die is the die-area target of
the base revision.
