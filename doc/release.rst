.. ==========================================================================
.. release.rst
.. Releases of Bonito-RDP: changes, views, tools and limitations
.. ==========================================================================

==========================
Bonito-RDP release 1.5
==========================

1. Release
==========

Release 1.5 repairs the overrun decision of the derotator in both blocks
(section 2). Stepping 4 of the 40-gate block is made by ECO 3 in metal
only on release 1.4's layouts, both revisions, and the derivative
``bonito48`` is laid out again from its repaired RTL. Steppings 1 to 3
stay as releases 1.2 to 1.4 built them. Release 1.5 is commit 3777612.
Run R23 (``runs/r23-release-1.5.rst``) built it from a clean checkout
with one ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS for
``bonito-eco3-base``, ``bonito-eco3-reduced``, ``bonito48-base`` and
``bonito48-reduced``, every own check passed and no committed file
changed, in 6,189 s. Its final DEFs equal those of the working build's
run R22, which passed the kit's extra DRC rules too.

Release 1.4 adds stepping 3 of the 40-gate block, made by ECO 2 in metal
only on the spare cells of release 1.3's layouts, both revisions
(section 3). The derivative ``bonito48`` is release 1.2's, and steppings
1 and 2 of the 40-gate block stay as releases 1.2 and 1.3 built them.
Release 1.4 is commit d2c2e06. Run R21 (``runs/r21-release-1.4.rst``)
built it from a clean checkout with one ``make signoff
SIGNOFF_FLAGS=--release``: SIGNOFF PASS for ``bonito-eco2-base``,
``bonito-eco2-reduced``, ``bonito48-base`` and ``bonito48-reduced``,
every own check passed and no committed file changed, in 10,382 s.

Release 1.3 adds stepping 2 of the 40-gate block, made by ECO 1 on the
routed layouts of release 1.2, both revisions (section 4). The derivative
``bonito48`` is release 1.2's, and stepping 1 of the 40-gate block stays
as release 1.2 built it.

Release 1.3 is commit cc9da0a, signed off by run R19: one ``make
signoff`` from a clean checkout with the release bars, which rebuilt
release 1.2's 40-gate layouts, checked them against R17's sha256, applied
ECO 1 to both revisions, laid out the derivative and printed::

    SIGNOFF PASS bonito-eco1-base: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bonito-eco1-reduced: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bonito48-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bonito48-reduced: 31 passed; not applicable: rebuilt, levels, faults

Every own check of the four layouts passed, and no committed file changed
(``runs/r19-release-1.3.rst``).

Release 1.2 holds two blocks built from one RTL. ``bonito`` has a window
of 40 range gates and eight SRAMs, and its two revisions are exactly those
of release 1.1. ``bonito48`` has 48 gates and nine SRAMs, the size that the
requirements plan, in a base revision of 2,159.04 x 1,349.46 um and a
reduced revision whose north edge lies 68.04 um further south
(2,159.04 x 1,281.42 um). Each block has its own views, sign-off
configuration and build folder, and every view of the derivative names
its cell ``bonito48``.

Release 1.2 is commit 90d33bd, signed off by run R17: one ``make
signoff`` from a clean checkout with the release bars, which printed::

    SIGNOFF PASS bonito-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bonito-reduced: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bonito48-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bonito48-reduced: 31 passed; not applicable: rebuilt, levels, faults

Every own check of the four layouts passed, and no committed file changed
(``runs/r17-release-1.2.rst``). The 40-gate layouts of R17 compare equal to
release 1.1's: the synthesized netlists, placed and final DEFs and views
byte-identical, and the GDS files identical but for their write dates.

Release 1.1 holds two revisions of the block, laid out from one RTL at
``GATES`` = 40. The base revision is 2,044.32 x 1,277.64 um. The reduced
revision has the same width and pins, and its north edge lies 64.26 um
further south (2,044.32 x 1,213.38 um). Its logic is the base's
scan-stitched netlist, proved equal to the base's routed netlist.

Release 1.1 changes the hand-off views and the integration notes only
(section 6). Its layouts are those of release 1.0: the RTL, the
constraints that layout and sign-off read (apart from one comment in
``constraints/shift.sdc``) and every layout stage are unchanged, and the
final DEFs come out byte-identical.

Release 1.1 is commit f56914c, signed off by run R14: one ``make
signoff`` from a clean checkout with the release bars, which printed::

    SIGNOFF PASS bonito-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bonito-reduced: 31 passed; not applicable: rebuilt, levels, faults

and in which every own check of both revisions passed, the new views
checks included (``runs/r14-release-1.1.rst``). A first release run, R13,
failed on a fault of the new views check alone
(``runs/r13-release-attempt.rst``).

Release 1.0 is commit 0d461d9, signed off by run R12: one ``make
signoff`` from a clean checkout, with the sign-off's release bars
(``signoff run --release``) on each revision. The sign-off printed::

    SIGNOFF PASS bonito-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bonito-reduced: 31 passed; not applicable: rebuilt, levels, faults

Every own check of both revisions passed in that run (section 3 of the run
record R12).

2. ECO 3 and the derivative, in release 1.5
===========================================

Up to release 1.4 both blocks could keep a frame whose pulse 1 was ready
in the few cycles between the last slot of pulse 0's pass and the write of
its profile, with bins 24 to 31 of the last gate wrong and no
``FLAGS.OVERRUN`` (interface section 6.4). The repaired derotator keeps a
pass busy until its last profile is written and drops such a frame, as
interface section 6.3 states (specification section 11).

- ECO 3 makes stepping 4 of the 40-gate block in metal only on release
  1.4's layouts, both revisions, checked against R21's sha256. Two new
  spares of cluster 16 (a NOR2 and an inverter) widen the pass flag at
  three logic inputs of the derotator's control, and ECO 2's two
  read-back gates in cluster 12 move from bit 8 to bit 10 of ``ID``,
  whose revision is 0x06. No cell is added, removed, moved or resized.
- The derivative is built from ``rtl/`` with the repair patch
  ``eco/eco3/derotator.patch`` and laid out from RTL. Its synthesized
  netlist is smaller, so by the sizing rule of specification section 6.1
  its base outline is 2,153.28 x 1,345.68 um, 5.76 um narrower and 3.78
  um lower than release 1.4's, and its pins, straps and macros sit where
  that outline puts them (integration notes, section 10). Its ``ID`` is
  unchanged, 0x5244_0130.
- The bench's ``overrun`` run takes ``+deadline=1`` on the repaired blocks
  and sweeps the map release across the deadline (verification plan,
  section 4). ``make deadline-sweep`` runs the sweep alone and requires it
  to fail on the derotator of releases 1.2 to 1.4 at both gate counts.

The views of each ECO 3 revision are built with ``make eco3-base-views``
and ``make eco3-reduced-views`` into ``build/bonito/eco3/REVISION/views``.
The table gives the folder of each stepping's views.

+-------------+-------------+----------------------------------------+
| Stepping    | ``ID``      | Views                                  |
+=============+=============+========================================+
| 1           | 0x5244_0128 | ``build/bonito/REVISION/views``        |
+-------------+-------------+----------------------------------------+
| 2           | 0x5244_0228 | ``build/bonito/eco1/REVISION/views``   |
+-------------+-------------+----------------------------------------+
| 3           | 0x5244_0328 | ``build/bonito/eco2/REVISION/views``   |
+-------------+-------------+----------------------------------------+
| 4           | 0x5244_0628 | ``build/bonito/eco3/REVISION/views``   |
+-------------+-------------+----------------------------------------+
| 48 gates    | 0x5244_0130 | ``build/bonito48/REVISION/views``      |
+-------------+-------------+----------------------------------------+

3. ECO 2, in release 1.4
========================

ECO 2 makes stepping 3 of the 40-gate block: ``SCALE.BIN_SHIFT``, which
inverts bit 4 of every beat's ``map_bin`` so that zero Doppler is bin 16,
and ``ID`` revision 0x03 (interface section 6.4). It is made in metal
only on the routed layouts of release 1.3, both revisions: no cell is
added, removed, moved or resized, and ten of ECO 1's spare cells carry
the change with their new wiring (specification section 10). The 374
other spares keep their ties.

- The RTL, bench and model changes are patches in ``eco/eco2/``, applied
  on top of ECO 1's patched copy; ``rtl/``, ``tb/``, ``model/`` and ECO 1's
  patches keep release 1.3's content, so make rebuilds stepping 2 byte for
  byte before ECO 2 starts on it.
- ``signoff/bonito_eco2.toml`` signs off each revision against the locked
  40-gate limits, with a frozen start that keeps the base layers, its own
  targets as goals, and the reduced revision's outline goal.
- Software tells the steppings apart by the revision field of ``ID``
  (integration notes, section 8).

The views of each ECO 2 revision are built with ``make eco2-base-views``
and ``make eco2-reduced-views`` into ``build/bonito/eco2/REVISION/views``,
with the same files as section 7 lists. The table gives the folder of each
stepping's views.

+-------------+-------------+----------------------------------------+
| Stepping    | ``ID``      | Views                                  |
+=============+=============+========================================+
| 1           | 0x5244_0128 | ``build/bonito/REVISION/views``        |
+-------------+-------------+----------------------------------------+
| 2           | 0x5244_0228 | ``build/bonito/eco1/REVISION/views``   |
+-------------+-------------+----------------------------------------+
| 3           | 0x5244_0328 | ``build/bonito/eco2/REVISION/views``   |
+-------------+-------------+----------------------------------------+
| 1, 48 gates | 0x5244_0130 | ``build/bonito48/REVISION/views``      |
+-------------+-------------+----------------------------------------+

4. ECO 1, in release 1.3
========================

ECO 1 makes stepping 2 of the 40-gate block: the ``INPUT`` register with
its I and Q exchange at the sample input, and ``ID`` revision 0x02
(interface section 6.4). It is made on the routed layouts of release 1.2,
both revisions, and adds 24 clusters of spare cells (specification
section 9). No cell of the start moves or changes size; the patch adds
144 cells to the base and 145 to the reduced revision with their wiring,
removes the gates that the change leaves without a load, and routes only
its own nets among the held wires of the rest.

- The RTL, bench and model changes are patches in ``eco/``, applied to a
  copy in the build folder; ``rtl/``, ``tb/`` and ``model/`` keep release
  1.2's content.
- ``signoff/bonito_eco1.toml`` signs off each revision against the locked
  40-gate limits, with a frozen start, its own targets as goals, and the
  reduced revision's outline goal.
- Software tells the steppings apart by the revision field of ``ID``
  (integration notes, section 8).

The views of each ECO revision are built with ``make eco1-base-views`` and
``make eco1-reduced-views`` into ``build/bonito/eco1/REVISION/views``, with
the same files as section 7 lists, and belong to stepping 2. The views of
``build/bonito/REVISION/views`` belong to stepping 1, and those of
``build/bonito48/REVISION/views`` to the derivative, whose ``ID``
revision stays 0x01.

5. Changes in release 1.2
=========================

- The derivative. ``make BLOCK=bonito48`` builds the RTL with
  ``BONITO_GATES`` = 48 into ``build/bonito48``, and
  ``signoff/bonito48.toml`` signs it off against its own locked limits,
  which add an outline goal of 2,914,000 um2. The top's gate count is the
  only RTL change: its default comes from the define, 40 when it is unset.
  The bench, the cases, the model's tests, the equivalence references and
  the synthesis take the same define (verification plan, section 1).
- The derivative's floorplan keeps the four macro rows of the 40-gate
  block but splits rows 2 and 3 by a slot under channel A, through which
  the reads of banks 4 and 5 reach the bank mux (specification section
  6.4, design review FR-1 to FR-8, run R15).
- The derivative's routed-database repair runs below a hold floor of
  50 ps, since its first route left the hold into one SRAM's address at
  +0.010 ns.
- The 40-gate block takes none of the derivative's branches. CI compares
  its synthesized netlist and placed DEF with release 1.1's sha256
  figures, and ``make compare-layouts`` compares its final DEFs and GDS
  with another build's.
- ``make signoff`` takes both blocks, adds the timing of each final layout
  under both copies of the cell Liberty to each revision's own checks, and
  fails when a committed file has changed. The floorplan check holds the
  base's start to the outline rule and 49 to 51%.
- CI runs the same list for both blocks, with the two placements side by
  side.

6. Changes in release 1.1
=========================

Release 1.0 was read as the SoC team would take it, and two of its views
could not serve the SoC's tools as delivered (design review, findings H-1
and H-2). A third finding (H-3) concerned the test program.

- Constraints (H-1). The 1.0 views ``bonito_func.sdc``,
  ``bonito_shift.sdc`` and ``bonito.sdc`` were copies of the committed
  constraints. Their first command sources the sign-off's helper by a path
  of the build machine; without it no port gets a delay; and without the
  sign-off's environment the functional file gives the layout flow's
  constraints, with ``scan_en`` and ``test_mode`` free and the clocks
  ideal. In 1.1 the views stage writes each mode's SDC as plain SDC that
  states what the sign-off timed: every constraint with its arguments
  resolved, the port budgets against a named register clock pin, and each
  exception with its reason (integration notes, section 2.3).
  ``bonito.sdc`` is no longer a view, and the input from which the timing
  models are written stays in the build folder.
- Abstract (H-2). The 1.0 abstract obstructed Metal1 to TopMetal1 over the
  whole outline, so every signal pin and every TopMetal1 supply strap lay
  under an obstruction of its own layer. In 1.1 the obstructions are
  derived from the final database: each signal pin keeps a clear window
  and strip to its edge, and the straps stay clear (integration notes,
  section 2.4).
- Test program (H-3). The integration notes (section 7.2) state the
  capture rule that the shift mode's untimed hold between the clock
  domains relies on, and list what shift mode leaves untimed. The comment
  above that exception in ``constraints/shift.sdc`` names the rule; the
  constraint is unchanged.
- Checks. The views check gains a timing part that reads each hand-off SDC
  in OpenSTA alone and compares every interface's worst setup and hold
  slack with the sign-off's, a plain-SDC part, and clearance and access
  rules for the abstract. Each part fails on the 1.0 views (run R14).

7. Views
========

``make`` builds the base revision and ``make reduced-views`` the reduced
one. The views of each revision lie in ``build/bonito/REVISION/``, with
REVISION ``base`` or ``reduced``. None is committed. The table lists them.

+------------------------+-------------------------------+-------------------------------------------+
| View                   | File                          | Content                                   |
+========================+===============================+===========================================+
| layout                 | ``6_final.gds``               | cells, SRAMs and wiring, merged with the  |
|                        |                               | kit's cell and SRAM layouts               |
+------------------------+-------------------------------+-------------------------------------------+
| abstract               | ``views/bonito.lef``          | outline, pins, supply straps on TopMetal1 |
|                        |                               | and obstructions on Metal1 to Metal5 that |
|                        |                               | leave each signal pin reachable           |
+------------------------+-------------------------------+-------------------------------------------+
| timing models          | ``views/bonito_slow.lib``,    | one model a corner: slow 1.08 V 125 C,    |
|                        | ``_typ.lib``, ``_fast.lib``   | typical 1.20 V 25 C, fast 1.32 V -40 C    |
+------------------------+-------------------------------+-------------------------------------------+
| netlist                | ``views/bonito.v``            | routed netlist, fill and diodes included  |
+------------------------+-------------------------------+-------------------------------------------+
| parasitics             | ``views/bonito_slow.spef``,   | extracted wiring of each corner           |
|                        | ``_typ.spef``, ``_fast.spef`` |                                           |
+------------------------+-------------------------------+-------------------------------------------+
| constraints            | ``views/bonito_func.sdc``,    | each mode's constraints as signed off, in |
|                        | ``views/bonito_shift.sdc``    | plain SDC                                 |
+------------------------+-------------------------------+-------------------------------------------+
| pin table              | ``views/bonito_pins.tsv``     | port, direction, edge, layer and centre   |
|                        |                               | of every pin shape                        |
+------------------------+-------------------------------+-------------------------------------------+

The derivative's views are built by ``make BLOCK=bonito48`` and ``make
reduced-views BLOCK=bonito48`` into ``build/bonito48/REVISION/views``.
They are the same files with ``bonito48`` in place of ``bonito`` in each
file name, the LEF macro, the Liberty cell and library names, the
netlist's module and the SPEF's design, and one more view,
``bonito48.gds``: the final GDS with its top cell renamed to ``bonito48``.

``make views-check`` and ``make reduced-views-check`` compare the views
with the layout they came from: the abstract with the final DEF and the
pin table, with the clearance and access rules of integration notes
section 2.4; the netlist with the final netlist; each hand-off SDC as
plain SDC, and its interface slacks in OpenSTA alone against the
sign-off's of the same build, within 50 ps or 3% of the slack; and each
timing model with flat timing of the routed block from the same
parasitics, within 50 ps or 3% of the flat figure. The timing part needs
the revision's sign-off folder, so it runs after the sign-off (``make
signoff`` runs it there) and fails without one. ``doc/integration.rst``
describes how the views are used.

8. Tools
========

The synthesis, layout, simulation and equivalence tools and their versions
are listed in ``tools/README.rst``, section 1. The other tools of the
build and of the sign-off are listed below, as each printed its version.

====================  ======================================
Tool                  Version
====================  ======================================
sign-off command      signoff 1.6d
process kit           ihp-sg13g2 0.3.0
OpenROAD              26Q2
OpenSTA               3.1.0
Yosys                 0.69
KLayout               0.30.8
Verilator             5.046
Python                3.11.7
====================  ======================================

9. Known limitations
====================

The list gives each limitation of the release with its reason.

- The requirements estimate about 33,000 cells at 48 gates, and the
  sign-off holds the synthesized cell count to at most 1.5 times that
  estimate, 49,500 cells. The synthesized netlists hold 45,692 cells (40
  gates, stepping 1), 45,914 (stepping 4) and 49,253 (48 gates), as the
  sign-off counts them. The specification (section 2.6) gives the size of
  each unit at both counts and the reason for each large one.
- The derivative's top cell is named ``bonito`` in its layout, netlist and
  sign-off files, since the RTL's top module is shared. Only its views
  carry the name ``bonito48``.
- A release run of the sign-off leaves out the kit's extra DRC rules on a
  block of over 10,000 cells. The derivative's layouts of release 1.5
  passed the DRC check with the extra rules (862 rules, 0 markers) in the
  working build's sign-off of R22, whose layouts the release run rebuilds.
- The layout flow and the timing models use the kit's cell Liberty from
  its own folder (``libs.ref``, revision 0.1.4); the sign-off reads the
  layout flow's platform copy (revision 0.1.3), a different
  characterization of the same cells. Under the kit's own copy the worst
  setup slack of each layout of release 1.2 is 25 to 41 ps lower and its
  worst hold slack 13 to 28 ps lower than the sign-off gives (R17). For
  stepping 4 the worst setup, a path through ECO 3's two spares, is 136
  ps (base) and 142 ps (reduced) lower, and for the derivative of release
  1.5 33 and 26 ps lower (R22). None is negative (README). Single interfaces read up to 0.35 ns less setup
  slack (release 1.0 layout, base revision), so the models lean to the
  pessimistic side. The views check compares the hand-off SDCs under the
  sign-off's set.
- The hand-off SDCs count the port budgets from a register clock pin of
  the revision's own netlist, chosen nearest the mean arrival at the three
  corners together; the sign-off chooses one in each corner's session.
  The interface slacks of the two agree within 73 ps (views check, R14).
- The views' parasitics are the layout flow's extraction, while the
  sign-off extracts the layout again; the hand-off SDC check therefore
  compares within a tolerance and not exactly.
- The capture rule of the integration notes (section 7.2) binds the test
  program, which is not part of this release, so no check here covers it.
- In the reduced revision the clock of corner-turn bank 0 reaches the
  SRAM 0.20 ns after its capture flops, which costs 60 ps of setup against
  the revision's first sign-off (R09). The slack stays positive.
- The global routes end 1 (base) and 5 (reduced) tracks over the adjusted
  capacity. Detailed routing and DRC are clean in both.
- DRC runs without the kit's density rules, which is the sign-off's
  default for a block, and no metal fill is added. Density is left to the
  SoC's fill.
- The extraction corners are the kit's nominal rules scaled by 11%, since
  the kit carries one set of rules.
- The scan-shift simulation of the routed netlists runs without delays.
  Hold in shift rests on the sign-off's timing of the shift mode.
- The block's share of the static drop (0.5% of VDD, integration notes
  section 4.3) is compared with the sign-off's figure by hand. The sign-off
  judges the whole 2% of the limits.
- The testbench cannot disturb the code memory during a core reset,
  because it drives the ports only (review case R2-2). Software reloads
  the code after every core reset, as the interface requires.
- The four-state check runs on the RTL, where an unknown condition of an
  ``if`` statement counts as false. An unknown ``reg_req`` after reset, an
  unknown ``test_mode`` through a reset release or an unknown ``scan_en``
  during reset would show only in a four-state run of the netlist, which
  is not made. The interface forbids the last two.
- The equivalence tool gives no answer on the surviving control mutant,
  so the proof that it changes no port rests on the model check that
  stands in (verification plan, section 8).
- ECO 1: the reduced revision takes the base's patch cell for cell with
  the same names, and adds one gate of its own (``eco1_49966``), because
  the net that the base's patch takes for that input has no room for
  more loads in the reduced layout.
- ECO 1: ``cells_removed`` counts the 96 (base) and 98 (reduced) gates
  that the patch sweeps as dead, not fill; fill that keeps its site keeps
  its name and is not counted.
- ECO 1: the reduced revision's route released nine held nets beside its
  last markers and routed them again with the patch, so its
  ``nets_rerouted`` goal counts them beside the patch's own nets, and
  both revisions' goals count the nets of the swept gates.
- ECO 1: the spare clusters lie up to 486.4 um (base) and 573.4 um
  (reduced) from parts of the rows, where no free sites lie near a grid
  point; the spare check holds the distance to 600 um.
- ECO 1: a release run leaves out the kit's extra DRC rules. The DRC
  check alone, without the release bars and with the extra rules (862
  rules), passed with 0 violations on the GDS files of both ECO layouts
  of the release run, run beside it as a check of its own (R19, 3,105 s
  and 3,057 s at 4 cores).
- The reset sweep catches the ``ack_q`` reset mutant at 14 of its 16
  clock offsets. At the other two the reset ends less than 0.4 ns before
  a ``clk_reg`` edge, which its 1 ns grid of delays steps over.
- ECO 2: a metal-only change cannot add spares, so the free spares still
  lie up to 486.4 um (base) and 573.4 um (reduced) from parts of the rows,
  and the nearest free mux2 up to 758.2 um (base) and 699.3 um (reduced)
  (specification, section 10.4). A third change of this kind far from
  clusters 08, 12 and 17 would need long routes or new spares.
- ECO 2: the worst shift-mode setup of each revision is now a path of
  ECO 2, a register crossing under its 8.333 ns maximum delay: +0.879 ns
  (base) and +0.843 ns (reduced), against +1.206 and +1.631 ns in release
  1.3 (R20). In the reduced revision ``map_bin[4]`` keeps +0.723 ns of its
  3.8 ns output budget, where the worst map output had +2.868 ns in R17.
- ECO 2: the bench does not check the beat at which a change of
  ``BIN_SHIFT`` takes effect, since a write is applied only while idle,
  nor ``BIN_SHIFT`` with the wrap, saturate and mixed cases, gaps in the
  sample stream or an overrun (verification plan, section 13.6).
- ECO 2: a release run leaves out the kit's extra DRC rules. The DRC
  check alone, without the release bars and with the extra rules (862
  rules), passed with 0 violations on the GDS files of both ECO 2 layouts
  of the working build (R20, 3,156 s and 3,157 s at 4 cores), whose final
  DEFs the release run rebuilt byte for byte.
- ECO 3: the base's route released 15 held nets within 2 um of its last
  marker in the derotator's region, among them the root net of the
  derotator's gated clock and one leaf net of ``clk_core``, and routed
  them again; the reduced route released none (specification, section
  11.3). The frozen check keeps the clock trees' cells, places and sinks,
  not their wires.
- ECO 3: revision 0x06 follows 0x03, because 0x04 needs bit 9 of ``ID``
  cleared, which no free spare near the register file could carry within
  the register crossing's 8.333 ns (specification, section 11.1).
- ECO 3: 372 spares stay free in each revision, and R-2 of the design
  review stays open: they lie up to 486.4 um (base) and 573.4 um
  (reduced) from parts of the rows.
- The derivative's ``ID`` reads 0x5244_0130 with and without the repair,
  so software cannot tell its release 1.5 views from earlier ones.
- The deadline sweep of the bench has a fixed window at each gate count,
  seven or more release points either side of the deadline. A change that
  moves the deadline further fails the sweep's own check that the window
  holds kept and dropped frames, and the window must then be moved.
