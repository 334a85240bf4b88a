.. ==========================================================================
.. r14-release-1.1.rst
.. Release 1.1: hand-off views that the SoC's tools read as delivered
.. ==========================================================================

=========================================================
R14 Release 1.1, both revisions from one clean build
=========================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
f56914c with an empty home folder. It synthesized the RTL, laid out the
base and then the reduced revision to GDS and views, ran the whole
sign-off of each with the release bars, and then the own checks of each.
The sign-off compared its figures with the record of release 1.0
(``runs/signoff.csv``, written in R12), which this run did not change. The
make run ended with exit code 0, and the clone held no changed
file after it. The first release run of 1.1, R13 (commit 9f8eb4e), had
failed on the views checks alone, through a fault of the check
(``runs/r13-release-attempt.rst``).

+------------------------------------------+-----------+
| Part                                     | Wall time |
+==========================================+===========+
| base layout, synthesis to views          | 198 s     |
+------------------------------------------+-----------+
| reduced layout, placement to views       | 209 s     |
+------------------------------------------+-----------+
| sign-off of the base, release bars       | 1,182 s   |
+------------------------------------------+-----------+
| sign-off of the reduced revision         | 1,182 s   |
+------------------------------------------+-----------+
| own checks of the base                   | 332 s     |
+------------------------------------------+-----------+
| own checks of the reduced revision       | 269 s     |
+------------------------------------------+-----------+
| whole run                                | 56 min    |
+------------------------------------------+-----------+

2. What changed in the views
============================

- ``bonito_func.sdc`` and ``bonito_shift.sdc`` of each revision are plain
  SDC, written by ``flow/handoff.tcl`` from the committed mode SDC as the
  sign-off reads it: no ``source``, condition or variable, the port
  budgets against a named register clock pin, and every exception with
  the comment that gives its reason. The reference pins, chosen nearest
  the mean arrival at the three corners together:

  =========  ============  ========================================================
  Revision   Clock         Reference pin
  =========  ============  ========================================================
  base       ``clk_core``  ``u_back.u_cturn.pending_q$_DFFE_PP0P_/CLK``
  base       ``clk_reg``   ``u_reg_front.write_data_q[22]$_DFFE_PP_/CLK``
  reduced    ``clk_core``  ``u_back.u_fft.u_stage1.lower_q[1]$_DFFE_PP0P_/CLK``
  reduced    ``clk_reg``   ``u_reg_front.read_data_q[9]$_DFFE_PP_/CLK``
  =========  ============  ========================================================

- ``bonito.sdc`` is no longer a view, and the models' input SDC stays in
  the build folder.
- ``bonito.lef`` keeps the layout tool's pins and replaces its
  whole-outline obstructions by those of ``flow/abstract.py``: on Metal2
  115 rectangles and on Metal3 145 that leave a window of 0.6 um around
  each signal pin and its strip to the edge, one rectangle each on
  Metal1, Metal4 and Metal5, none on TopMetal1 (the block has no
  TopMetal1 shape besides its 80 supply straps) and none on TopMetal2.
- Every other view is byte-identical to release 1.0's (below).

3. Layouts against release 1.0
==============================

The layout files of R12 did not survive a change of build machine, so the
comparison is against a rebuild of commit 2820ab1 made in the same
session. That commit differs from the release 1.0 commit 0d461d9 only in
documents and run records. The timing of the base's sign-off on that
rebuild gave the worst setup (+0.814 ns) and hold (+0.083 ns) slack and
every interface slack of R12 to the printed digit; the rest of that
sign-off, and the reduced revision's, were stopped unfinished to free the
machine for the release run. ``scripts/compare_layouts.py`` (``make compare-layouts``)
gave:

+-----------+---------------------------+-------------------------------------------------+
| Revision  | ``6_final.def``           | ``6_final.gds``                                 |
+===========+===========================+=================================================+
| base      | byte-identical,           | byte-identical but for the write dates of its   |
|           | 63,966,669 bytes          | 493 library and structure headers               |
+-----------+---------------------------+-------------------------------------------------+
| reduced   | byte-identical,           | byte-identical but for the write dates of its   |
|           | 64,235,417 bytes          | 495 library and structure headers               |
+-----------+---------------------------+-------------------------------------------------+

A GDS file carries the time of writing in the header of the library and
of every structure, so no rebuild reproduces one byte for byte; the
script zeroes those date fields and compares the rest. It failed on a
copy of the base GDS with one coordinate byte changed. The sha256 of the
release 1.1 files, for later comparisons:

==============================  ====================================================================
File                            sha256
==============================  ====================================================================
base DEF                        ``1be5e023baccf368d126e01809a70eb6e608ea30108d02211b2663f08f7a1725``
base GDS, dates masked          ``f7a52a475f5dda7eaaf713e1a3f578e6b2ac8567e161bd39684db98080f70979``
reduced DEF                     ``a30375d9664a10fcf1a773f8f20a728ae6dfb9dfcd8797e59b78b7cb9fff46ea``
reduced GDS, dates masked       ``8dc8bdaff64b6a1ee2a9f6bab39e379ea8742a58deb9eb823f8848a69415ac6a``
==============================  ====================================================================

The netlist, timing models, SPEF files and pin table of both revisions are
byte-identical to those of the rebuild of 2820ab1; only ``bonito.lef`` and
the two SDCs differ.

4. Sign-off reports
===================

The verdicts, as the command printed them::

    PASS  drc          3 of 3 items passed, 1173 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bonito-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       3 of 3 items passed, 454 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bonito-reduced: 31 passed; not applicable: rebuilt, levels, faults

The figures that the sign-off recorded are those of release 1.0 (R12)
to the printed digit: setup +0.814 ns and hold +0.083 ns (base), +0.674 ns
and +0.079 ns (reduced); power 35.3 and 36.0 mW; 45,692 synthesized cells;
68,242 frame cycles. The interface slacks of the README are those of this
run. The exception check passed with the new comment above the shift
mode's hold false path between the clocks.

5. Own checks
=============

Every own check of both revisions passed.

+--------------------------------+-----------+-------------------------------------------------+
| Check                          | Time      | Result                                          |
+================================+===========+=================================================+
| four-state reset check         | 1 s       | ``XCHECK PASS``                                 |
+--------------------------------+-----------+-------------------------------------------------+
| scan-shift simulation, base    | 4 s and   | 16 chains shifted 3,253 bits each               |
| and reduced                    | 5 s       |                                                 |
+--------------------------------+-----------+-------------------------------------------------+
| floorplan check, base and      | 17 s and  | all targets met; utilization 53.5% and 58.5%    |
| reduced                        | 27 s      |                                                 |
+--------------------------------+-----------+-------------------------------------------------+
| pin comparison                 | 2 s       | 185 pins keep layer, position and order         |
+--------------------------------+-----------+-------------------------------------------------+
| routed netlist to RTL, base    | 41 s and  | equivalent                                      |
| and reduced                    | 31 s      |                                                 |
+--------------------------------+-----------+-------------------------------------------------+
| reduced routed netlist to the  | 49 s      | equivalent, register by register, scan          |
| base's routed netlist          |           | included                                        |
+--------------------------------+-----------+-------------------------------------------------+
| surviving control mutant       | 112 s     | equivalence tool: no answer (exit 2); model     |
|                                |           | check: proved                                   |
+--------------------------------+-----------+-------------------------------------------------+
| views check, base and reduced  | 85 s and  | all five parts pass (section 6)                 |
|                                | 80 s      |                                                 |
+--------------------------------+-----------+-------------------------------------------------+
| clock report, base and reduced | 72 s and  | skew of ``clk_core`` 0.285 and 0.241 ns (slow), |
|                                | 75 s      | 0.158 and 0.135 ns (fast)                       |
+--------------------------------+-----------+-------------------------------------------------+

6. Views checks
===============

Each revision's views check ran in the own checks of this run. The
abstract part found no obstruction within a pin's spacing, every signal
pin's strip to its edge clear, nothing of Metal1 to Metal5 left open and
nothing on TopMetal2; the nearest obstruction lies 0.6 um from a pin on
Metal2 and Metal3. The constraint part found both SDCs of each revision
plain, with a comment above each of their 8 (func) and 7 (shift)
exceptions and case analyses. The timing models stayed within 34.6 ps
(base) and 31.3 ps (reduced) of flat timing, ``smp_valid`` hold at the
slow corner. The hand-off part timed each mode's SDC in OpenSTA alone and
compared the interface slacks with the sign-off's (ns):

+------------------------------+-------+-------+----------+----------+-------+----------+----------+-------+
| Interface                    | Mode  | Check | Base,    | Base,    | Diff. | Reduced, | Reduced, | Diff. |
|                              |       |       | sign-off | hand-off |       | sign-off | hand-off |       |
+==============================+=======+=======+==========+==========+=======+==========+==========+=======+
| samples in                   | func  | setup | +2.959   | +2.934   | -0.025| +2.968   | +2.958   | -0.009|
|                              |       +-------+----------+----------+-------+----------+----------+-------+
|                              |       | hold  | +0.141   | +0.141   | -0.001| +0.138   | +0.135   | -0.003|
+------------------------------+-------+-------+----------+----------+-------+----------+----------+-------+
| ``map_ready`` in             | func  | setup | +1.236   | +1.215   | -0.022| +1.477   | +1.474   | -0.003|
|                              |       +-------+----------+----------+-------+----------+----------+-------+
|                              |       | hold  | +0.220   | +0.227   | +0.007| +0.148   | +0.147   | -0.001|
+------------------------------+-------+-------+----------+----------+-------+----------+----------+-------+
| map out                      | func  | setup | +2.968   | +2.990   | +0.022| +2.868   | +2.867   | -0.000|
|                              |       +-------+----------+----------+-------+----------+----------+-------+
|                              |       | hold  | +0.178   | +0.175   | -0.003| +0.276   | +0.280   | +0.004|
+------------------------------+-------+-------+----------+----------+-------+----------+----------+-------+
| register port in             | func  | setup | +8.895   | +8.875   | -0.020| +8.868   | +8.849   | -0.019|
|                              |       +-------+----------+----------+-------+----------+----------+-------+
|                              |       | hold  | +0.131   | +0.133   | +0.002| +0.129   | +0.130   | +0.001|
+------------------------------+-------+-------+----------+----------+-------+----------+----------+-------+
| register port out            | func  | setup | +9.718   | +9.714   | -0.004| +9.575   | +9.569   | -0.005|
|                              |       +-------+----------+----------+-------+----------+----------+-------+
|                              |       | hold  | +0.157   | +0.158   | +0.001| +0.165   | +0.165   | +0.000|
+------------------------------+-------+-------+----------+----------+-------+----------+----------+-------+
| ``clk_reg`` register to      | func  | setup | +16.067  | +16.039  | -0.028| +16.976  | +16.964  | -0.012|
| register                     |       +-------+----------+----------+-------+----------+----------+-------+
|                              |       | hold  | +0.174   | +0.174   | +0.000| +0.175   | +0.176   | +0.001|
+------------------------------+-------+-------+----------+----------+-------+----------+----------+-------+
| ``scan_in`` in               | shift | setup | +27.109  | +27.117  | +0.008| +27.895  | +27.882  | -0.013|
|                              |       +-------+----------+----------+-------+----------+----------+-------+
|                              |       | hold  | +0.083   | +0.081   | -0.002| +0.097   | +0.093   | -0.003|
+------------------------------+-------+-------+----------+----------+-------+----------+----------+-------+
| ``scan_en`` in               | shift | setup | +20.697  | +20.624  | -0.073| +19.218  | +19.171  | -0.047|
|                              |       +-------+----------+----------+-------+----------+----------+-------+
|                              |       | hold  | +0.431   | +0.439   | +0.008| +0.250   | +0.246   | -0.004|
+------------------------------+-------+-------+----------+----------+-------+----------+----------+-------+
| ``scan_out`` out             | shift | setup | +27.495  | +27.490  | -0.006| +27.478  | +27.493  | +0.014|
|                              |       +-------+----------+----------+-------+----------+----------+-------+
|                              |       | hold  | +0.180   | +0.182   | +0.002| +0.194   | +0.195   | +0.001|
+------------------------------+-------+-------+----------+----------+-------+----------+----------+-------+

Every figure lies within its tolerance, max(50 ps, 3% of the slack); the
largest difference is 73 ps in the base and 47 ps in the reduced
revision, both on the ``scan_en`` setup, whose tolerance is 621 and 577 ps.

The same checks, with the same sign-off folders, on the views of release
1.0 (a rebuild of commit 2820ab1, whose views are those of 0d461d9):

+---------------+---------------------------------------------+---------------------------------------------+
| Part          | Base                                        | Reduced                                     |
+===============+=============================================+=============================================+
| abstract      | FAIL, 33 faults: the whole-outline          | FAIL, 33 faults, the same                   |
|               | obstruction overlaps all 226 Metal2 and 144 |                                             |
|               | Metal3 pin shapes and access strips and all |                                             |
|               | 80 TopMetal1 straps                         |                                             |
+---------------+---------------------------------------------+---------------------------------------------+
| constraints   | FAIL, 24 faults: ``bonito.sdc`` and         | FAIL, 24 faults, the same                   |
|               | ``views_input.sdc`` are no mode's SDC; 41   |                                             |
|               | and 39 lines of the mode SDCs are not plain |                                             |
|               | (``source``, ``if``, ``set``, ``{*}``,      |                                             |
|               | ``at_mean_arrival``)                        |                                             |
+---------------+---------------------------------------------+---------------------------------------------+
| handoff       | FAIL, 5 figures out of tolerance: samples   | FAIL, 4 figures: samples setup +0.199,      |
|               | setup +0.139, ``map_ready`` setup +0.128    | ``map_ready`` setup +0.161 and hold +0.057, |
|               | and hold +0.090, ``scan_in`` hold +0.063,   | ``scan_en`` hold +0.078 ns                  |
|               | ``scan_en`` hold +0.093 ns                  |                                             |
+---------------+---------------------------------------------+---------------------------------------------+
| netlist,      | pass (these views did not change)           | pass                                        |
| timing models |                                             |                                             |
+---------------+---------------------------------------------+---------------------------------------------+

The 1.0 SDCs could be read in a plain session on this machine at all only
because the sign-off's helper lies at the path that their first line
sources; without it the read stops there. Read so, with no sign-off
environment, they give the layout flow's constraints with ideal clocks,
which is what the figures above show.

Each rule of the new parts was also seen to fail, before this run, on a
bad copy of passing views of the same base layout: an obstruction 0.1 um from the
``clk_core`` pin; a rectangle on TopMetal2; the ``clk_core`` pin moved
5 um inside, whose strip to the edge is then obstructed; a Metal4
obstruction cut short; a hand-off SDC without the comment above the
reset exceptions; and hand-off SDCs with the derate taken out (up to
+0.28 ns, ``map_ready`` setup), with the clocks left ideal (+0.14 ns),
with the setup uncertainty taken out (+0.23 to +0.58 ns) or with the
``clk_core`` reference moved to its latest register (-0.22 ns). A
reference moved to another register near the mean arrival passed, as it
should.

7. Not checked
==============

As in R12: the DRC ran without the kit's density rules and, in a release
of over 10,000 cells, without its extra rules; no fill is added. The
extraction corners are the kit's nominal rules scaled by 11%. The
scan-shift simulation runs without delays. The global routes end 1 (base)
and 5 (reduced) tracks over the adjusted capacity; detailed routing and
DRC are clean. New in this release: the hand-off SDCs are compared with
the sign-off within a tolerance, since the views' parasitics and reference
pins differ from the sign-off's; the cell Liberty of the timing models
(the kit's own copy) differs from the sign-off's (the flow platform's);
and the capture rule of the integration notes binds a test program that
no check here covers.
