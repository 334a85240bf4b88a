.. ==========================================================================
.. integration.rst
.. Notes for placing bonito in the SoC
.. ==========================================================================

==============================
Bonito-RDP integration notes
==============================

1. Block
========

``bonito`` is a hard block with its own power grid, clock trees and scan
chains. The SoC places eight copies, two range windows for each of four
receive channels. Each copy is configured through its own register port and
needs no shared logic. The outline, pins and supply straps are the same in
every copy.

2. Views
========

``make views`` writes the hand-off views of the base revision into
``build/bonito/base/views``, and ``make finish`` the layout as
``build/bonito/base/6_final.gds``. The table lists the views.

+------------------------------+--------------------------------------------------+
| View                         | Content                                          |
+==============================+==================================================+
| ``6_final.gds``              | layout, with pin labels, in the stage folder     |
+------------------------------+--------------------------------------------------+
| ``bonito.lef``               | abstract: outline, pins, obstructions, straps    |
+------------------------------+--------------------------------------------------+
| ``bonito_slow.lib``,         | timing models at the slow, typical and fast      |
| ``bonito_typ.lib``,          | corners, each written from a session with only   |
| ``bonito_fast.lib``          | that corner loaded                               |
+------------------------------+--------------------------------------------------+
| ``bonito.v``                 | routed netlist                                   |
+------------------------------+--------------------------------------------------+
| ``bonito_slow.spef``,        | extracted parasitics of each corner              |
| ``bonito_typ.spef``,         |                                                  |
| ``bonito_fast.spef``         |                                                  |
+------------------------------+--------------------------------------------------+
| ``bonito.sdc``               | the functional constraints                       |
+------------------------------+--------------------------------------------------+
| ``views_input.sdc``          | the constraints that the timing models were      |
|                              | written from, without driving cells              |
+------------------------------+--------------------------------------------------+
| ``bonito_pins.tsv``          | port, direction, edge, layer and centre in um    |
+------------------------------+--------------------------------------------------+

The reduced revision's views have the same names, in
``build/bonito/reduced/views`` and ``build/bonito/reduced/6_final.gds``,
made by ``make reduced-views``.

3. Pins
=======

Every pin has a fixed coordinate, written by the pin script from the macro
rows and the die width and never from the die height. The samples enter on
the west edge beside the main band, the map leaves on the east edge, and
the clocks, resets, register port and scan ports sit on the south edge east
of the southern macro row. The north edge carries no pin, and no pin lies
in the northern 5% of the west and east edges, so the reduced revision
keeps every pin in place and in order. Signal pins are on Metal2 (south)
and Metal3 (west and east).

4. Power
========

The block's supply pins are its TopMetal1 straps, which run north and
south over the whole core. TopMetal2 is left to the SoC. The SoC's
TopMetal2 straps cross the block from west to east, in VDD and VSS pairs
repeated every 100.8 um, and connect to every TopMetal1 strap of their net
that they cross. The static IR-drop analysis feeds the grid at exactly
those crossings. Of the 2% drop allowed per rail, the block takes the whole
figure at its own straps, since the SoC's drop down to the TopMetal2 straps
is budgeted in the SoC.

5. Clocks and resets
====================

``clk_core`` and ``clk_reg`` are asynchronous, and each reset is released
through a synchronizer inside the block, so the SoC needs no reset
sequencing. The timing models give the clock insertion delay of each
port. In shift mode the tester drives both clocks at 25 MHz with
``scan_en`` and ``test_mode`` high, and the 16 chains run from
``scan_in[i]`` to ``scan_out[i]``, chain 0 on ``clk_reg`` and chains 1 to 15
on ``clk_core``.

6. Software
===========

After every assertion of ``rst_core_n`` the code memory content is
undefined, so the driver loads all 256 code words before it sets
``CTRL.RUN``. Configuration is accepted only while ``STATUS.IDLE`` reads 1.
There is no interrupt, so the driver polls ``STATUS`` and ``FLAGS``.
