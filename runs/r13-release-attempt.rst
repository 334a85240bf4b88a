.. ==========================================================================
.. r13-release-attempt.rst
.. First release run of 1.1, failed on the hand-off part of the views checks
.. ==========================================================================

==================================================================
R13 First release run of 1.1, failed on the views checks
==================================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
9f8eb4e with an empty home folder and ended with exit code 1 after every
part had run.

+------------------------------------------+-----------+--------+
| Part                                     | Wall time | Result |
+==========================================+===========+========+
| base layout, synthesis to views          | 187 s     | done   |
+------------------------------------------+-----------+--------+
| reduced layout, placement to views       | 186 s     | done   |
+------------------------------------------+-----------+--------+
| sign-off of the base, release bars       | 1,154 s   | PASS   |
+------------------------------------------+-----------+--------+
| sign-off of the reduced revision         | 1,343 s   | PASS   |
+------------------------------------------+-----------+--------+
| views check, base                        | 64 s      | FAIL   |
+------------------------------------------+-----------+--------+
| views check, reduced                     | 50 s      | FAIL   |
+------------------------------------------+-----------+--------+
| every other own check of both revisions  | 502 s     | pass   |
+------------------------------------------+-----------+--------+

The sign-off printed::

    SIGNOFF PASS bonito-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bonito-reduced: 31 passed; not applicable: rebuilt, levels, faults

2. Failure
==========

The abstract, netlist, constraint and model parts of both views checks
passed. The hand-off part failed in all four of its sessions of each
revision, before any figure was compared::

    views check, handoff: FAIL in 8.1 s, 4 faults in build/bonito/base/views_check/handoff.rpt
      FAIL  the func session of the slow corner failed (exit 1), see build/bonito/base/views_check/handoff_func_slow.log

    Error 340: handoff_func_slow.tcl line 1, cannot open
    'build/bonito/base/views_check/handoff_func_slow.tcl'.

3. Diagnosis and fix
====================

The check starts each OpenSTA session in its report folder and named the
session script by the path that it had built from the ``--out`` argument.
``make`` gives that folder relative to the checkout, so from inside the
folder the path led nowhere. Every trial run before the release had given
an absolute report folder, which hid the fault. The check now names the
script by its absolute path (commit f56914c). ``make views-check`` and
``make reduced-views-check`` with the relative folder then passed on a
build of the same layouts, and the release was run again as R14.

The fix touches the check only. The layouts, views and sign-off figures of
R13 are those of R14 (``runs/r14-release-1.1.rst``).
