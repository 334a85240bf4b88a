.. ==========================================================================
.. release.rst
.. Release 1.0 of Bonito-RDP: views, tools and limitations
.. ==========================================================================

==========================
Bonito-RDP release 1.0
==========================

1. Release
==========

Release 1.0 holds two revisions of the block, laid out from one RTL at
``GATES`` = 40. The base revision is 2,044.32 x 1,277.64 um. The reduced
revision has the same width and pins, and its north edge lies 64.26 um
further south (2,044.32 x 1,213.38 um). Its logic is the base's
scan-stitched netlist, proved equal to the base's routed netlist.

The release is commit 0d461d9, signed off by run R12: one ``make
signoff`` from a clean checkout, with the sign-off's release bars
(``signoff run --release``) on each revision. The sign-off printed::

    SIGNOFF PASS bonito-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bonito-reduced: 31 passed; not applicable: rebuilt, levels, faults

Every own check of both revisions passed in that run (section 3 of the run
record R12).

2. Views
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
|                        |                               | and obstructions on Metal1 to TopMetal1   |
+------------------------+-------------------------------+-------------------------------------------+
| timing models          | ``views/bonito_slow.lib``,    | one model a corner: slow 1.08 V 125 C,    |
|                        | ``_typ.lib``, ``_fast.lib``   | typical 1.20 V 25 C, fast 1.32 V -40 C    |
+------------------------+-------------------------------+-------------------------------------------+
| netlist                | ``views/bonito.v``            | routed netlist, fill and diodes included  |
+------------------------+-------------------------------+-------------------------------------------+
| parasitics             | ``views/bonito_slow.spef``,   | extracted wiring of each corner           |
|                        | ``_typ.spef``, ``_fast.spef`` |                                           |
+------------------------+-------------------------------+-------------------------------------------+
| constraints            | ``views/bonito_func.sdc``,    | the committed constraints of each mode;   |
|                        | ``views/bonito_shift.sdc``    | ``views/bonito.sdc`` is the input of the  |
|                        |                               | models                                    |
+------------------------+-------------------------------+-------------------------------------------+
| pin table              | ``views/bonito_pins.tsv``     | port, direction, edge, layer and centre   |
|                        |                               | of every pin shape                        |
+------------------------+-------------------------------+-------------------------------------------+

``make views-check`` and ``make reduced-views-check`` compare the views
with the layout they came from: the abstract with the final DEF and the
pin table, the netlist with the final netlist, the constraints with the
committed files, and each timing model with flat timing of the routed
block from the same parasitics, within 50 ps or 3% of the flat figure.
``doc/integration.rst`` describes how the views are used.

3. Tools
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

4. Known limitations
====================

The list gives each limitation of the release with its reason.

- The window is 40 gates, so the block has eight SRAMs and about 45,700
  cells, where the requirements estimate nine SRAMs and about 33,000 cells
  at 48 gates. The specification (section 2.6) gives the size of each
  unit and the reason for each large one.
- The hand-off constraints source the sign-off's helper for port budgets
  against the mean clock arrival (``at_mean_arrival``), so they run only
  where that helper is installed. The timing models carry the block's
  timing to the SoC without them.
- The abstract's obstruction on each layer from Metal1 to TopMetal1 is one
  rectangle over the whole outline, pins included. The SoC's router must
  reach each pin at the block's edge.
- In the reduced revision the clock of corner-turn bank 0 reaches the
  SRAM 0.20 ns after its capture flops, which costs 60 ps of setup against
  the revision's first sign-off (R09). The slack stays positive.
- The global routes end 1 (base) and 5 (reduced) tracks over the adjusted
  capacity. Detailed routing and DRC are clean in both.
- DRC runs without the kit's density rules, which is the sign-off's
  default for a block, and no metal fill is added. Density is left to the
  SoC's fill.
- The extraction corners are the kit's nominal rules scaled by 12%, since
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
- The reset sweep catches the ``ack_q`` reset mutant at 14 of its 16
  clock offsets. At the other two the reset ends less than 0.4 ns before
  a ``clk_reg`` edge, which its 1 ns grid of delays steps over.
