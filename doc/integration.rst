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
needs no shared logic. Two revisions exist, base and reduced, which differ
only in the height of the outline. Within one revision every copy has the
same outline, pins and supply straps.

Measured figures stand in the tables of sections 4.3, 5 and 7.1, each with
the run that produced it, the release run R14 for both revisions. Every
other value in these notes follows from the design and does not change
when the layouts are rebuilt.

2. Outline and views
====================

2.1 Outline
-----------

The origin of each revision is the south-west corner of its outline, and
the abstract has no origin offset. The reduced outline is the base outline
less its northern 64.26 um, so a reduced copy placed at the same origin as a
base copy covers the same area apart from that strip. The table gives both
outlines.

+-----------+-----------------------+-----------+-------------------------+
| Revision  | Die (um)              | Area      | Core (um), inset from   |
|           |                       | (mm2)     | the die edges           |
+===========+=======================+===========+=========================+
| base      | 2,044.32 x 1,277.64   | 2.612     | 2,021.28 x 1,254.96,    |
|           |                       |           | 11.52 west and east,    |
|           |                       |           | 11.34 south and north   |
+-----------+-----------------------+-----------+-------------------------+
| reduced   | 2,044.32 x 1,213.38   | 2.481     | 2,021.28 x 1,190.70,    |
|           |                       |           | same insets             |
+-----------+-----------------------+-----------+-------------------------+

The north edge abuts the angle processor. It carries no pin, and no pin
lies in the northern 5% of the west and east edges, so the reduced revision
keeps every signal pin in place. Section 2.4 gives what the abstract
obstructs. TopMetal2 above the block is free for the SoC.

2.2 Views
---------

``make views`` writes the hand-off views of the base revision into
``build/bonito/base/views``, and ``make finish`` the layout as
``build/bonito/base/6_final.gds``. ``make reduced-views`` writes the same
views of the reduced revision into ``build/bonito/reduced/views``, with the
layout in ``build/bonito/reduced/6_final.gds``. The table lists the views.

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
| ``bonito_func.sdc``,         | constraints of each mode as signed off, in plain |
| ``bonito_shift.sdc``         | SDC (section 2.3)                                |
+------------------------------+--------------------------------------------------+
| ``bonito_pins.tsv``          | port, direction, edge, layer and centre in um    |
+------------------------------+--------------------------------------------------+

2.3 Constraints
---------------

Each revision has one SDC a mode, ``bonito_func.sdc`` and
``bonito_shift.sdc``. Each states what the sign-off timed in that mode:
clocks, uncertainties, propagated clocks, the mode's case analysis, drive
and load, the port budgets, the on-chip-variation derate of 5% early and
late, and every exception with the comment that gives its reason. They
hold standard SDC commands only, with no variable, condition or sourced
file, and need nothing installed beside the timer. The views stage writes
them from the committed constraints of the mode (``flow/handoff.tcl``), so
they follow any change of those.

The port budgets count from each clock's mean arrival at the block's
registers. In the hand-off SDCs that point is a register clock pin of the
routed netlist, given as ``-reference_pin``: the pin whose arrival lies
nearest the mean at the slow, typical and fast corners together. The timer
computes the pin's arrival at each corner from the SPEF of that corner, so
one file serves every corner and moves with the parasitics it is read
with, where numbers would hold for one corner's extraction only. The
pins are named in each revision's own netlist and differ between the
revisions, so each revision's SDCs go with its own ``bonito.v``.

+----------------------------------+---------------------------------+-------------------------------------+
| Use                              | Files                           | Derate and budgets                  |
+==================================+=================================+=====================================+
| timing the block alone, one      | ``bonito.v``, the corner's      | the SDC sets the derate of the      |
| corner at a time                 | ``bonito_CORNER.spef``, the     | sign-off; port budgets against the  |
|                                  | mode's ``bonito_MODE.sdc``, the | reference pins                      |
|                                  | corner's cell and SRAM Liberty  |                                     |
+----------------------------------+---------------------------------+-------------------------------------+
| timing the SoC's top with the    | ``bonito_CORNER.lib`` and       | the models hold no derate and no    |
| block as a timing model          | ``bonito.lef``; the SoC's own   | uncertainty: the SoC's SDC applies  |
|                                  | SDC. No SDC of the block is     | its own to the models' arcs, which  |
|                                  | read there, since its reference | already carry the clock insertion   |
|                                  | pins lie inside the block       | delay of section 5                  |
+----------------------------------+---------------------------------+-------------------------------------+

At the top, the SoC's SDC sets the block's ``test_mode`` and ``scan_en``
pins as its own modes require. The models carry the arcs of both modes,
since they are written with both pins free. The block's internal
exceptions (section 5 and section 7.2) lie inside the models' arcs and need
no repeat at the top. The SoC's SDC declares ``clk_core`` and ``clk_reg``
asynchronous to each other, as section 5 describes them.

The views check (``make views-check``) reads each hand-off SDC in OpenSTA
alone, with an empty environment, on ``bonito.v`` and the SPEF of the slow
and the fast corner, and compares the worst setup and hold slack of every
interface of the README's interface table with the sign-off's within
max(50 ps, 3% of the slack). It reads the Liberty set that the sign-off
reads, which for the cells is the layout flow's platform copy of the kit's
Liberty. Under the kit's own copy in ``libs.ref``, from which the layout
flow and the timing models work, the same interfaces read up to 0.35 ns
less setup slack and up to 0.025 ns less hold slack (release 1.0 layout,
base revision), so the models lean to the pessimistic side.

2.4 Abstract
------------

``bonito.lef`` has the outline, every pin and the obstructions. The pins
are the layout's pin shapes, with their antenna figures. The obstructions
are derived from the final database by ``flow/abstract.py``:

- Metal1 to Metal5 are obstructed over the whole outline except a window
  around each signal pin on the pin's own layer. The window holds the pin
  shape and the strip from it to the block's edge, and keeps 0.6 um on
  each side, the widest spacing of the layer (Metal2 and Metal3 have a
  minimum spacing of 0.21 um). The signal pins lie on Metal2 (south) and
  Metal3 (west and east) and touch the edge, so the SoC's router reaches
  each one from outside the outline.
- TopMetal1 carries the 80 supply straps, which are the ``VDD`` and
  ``VSS`` pins of section 4.1, and no other shape of the block, so it has
  no obstruction: the straps stay clear for the SoC's vias from TopMetal2,
  and the SoC may route TopMetal1 between them at the layer's spacing.
  Were the block to wire TopMetal1 elsewhere, those shapes would be
  obstructed.
- Nothing is drawn on TopMetal2.

The views check fails if an obstruction overlaps a pin shape of its layer
or comes within the layer's minimum spacing of it, if a signal pin has no
clear strip to its edge, if the obstructions and pin windows leave any of
Metal1 to Metal5 open, if any TopMetal1 shape of the block other than a
strap lies outside an obstruction, or if the abstract draws on TopMetal2.

3. Pins
=======

The pin table ``views/bonito_pins.tsv`` in each revision's build folder
gives every pin with its centre in the block's own coordinates. Every
signal pin has a fixed coordinate, written by the pin script from the macro
rows and the die width and never from the die height, so both revisions
have the same signal pins in the same places and order. The table also
lists the supply straps of section 4.1 with the edge ``top``. The signal
pins are grouped by edge as below.

+-------+--------+-------+---------------------------------+--------------------------+
| Edge  | Layer  | Pins  | Ports                           | Span of the centres (um) |
+=======+========+=======+=================================+==========================+
| west  | Metal3 | 27    | ``smp_data``, ``smp_valid``,    | y 263.76 to 372.96,      |
|       |        |       | ``smp_pulse``, ``smp_frame``    | pitch 4.2                |
+-------+--------+-------+---------------------------------+--------------------------+
| east  | Metal3 | 45    | ``map_data``, ``map_gate``,     | y 540.12 to 724.92,      |
|       |        |       | ``map_bin``, ``map_valid``,     | pitch 4.2                |
|       |        |       | ``map_ready``                   |                          |
+-------+--------+-------+---------------------------------+--------------------------+
| south | Metal2 | 113   | clocks, resets, register port,  | x 1,137.12 to 1,997.28   |
|       |        |       | ``scan_en``, ``test_mode``,     |                          |
|       |        |       | ``scan_in``, ``scan_out``       |                          |
+-------+--------+-------+---------------------------------+--------------------------+
| north | none   | 0     | abuts the angle processor       |                          |
+-------+--------+-------+---------------------------------+--------------------------+

4. Power
========

4.1 Supply pins
---------------

The block's supply pins are its TopMetal1 straps, which run north and south
over the whole core. Each strap is a pin of its net in the abstract.
Inside the block the SRAM supplies ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are
joined to ``VDD`` and ``VSS``, so the block has exactly two supply nets.
The straps of the two nets alternate every 25.2 um, as the table gives.

+-------+--------+-------+-------+------------------------+-------------------------------+
| Net   | Straps | Width | Pitch | Centres, west to east  | Extent above the south edge   |
|       |        | (um)  | (um)  | (um)                   | (um)                          |
+=======+========+=======+=======+========================+===============================+
| VSS   | 40     | 3.0   | 50.4  | 24.12 to 1,989.72      | about 11.1 to 1,266.5 (base), |
|       |        |       |       |                        | 11.1 to 1,202.3 (reduced)     |
+-------+--------+-------+-------+------------------------+-------------------------------+
| VDD   | 40     | 3.0   | 50.4  | 49.32 to 2,014.92      | the same                      |
+-------+--------+-------+-------+------------------------+-------------------------------+

4.2 TopMetal2 straps of the SoC
-------------------------------

The SoC's TopMetal2 straps cross every copy from west to east, in VDD and
VSS pairs, and the SoC connects each of them to every TopMetal1 strap of its
net that it crosses. The static IR-drop analysis of the block assumes
exactly these crossings as its supply points, with the strap heights below
measured from the copy's south edge. The width of the TopMetal2 straps is
the SoC's choice.

+-------+---------------+-------------+------------------------+------------------------+
| Net   | First strap   | Pitch       | Straps and supply      | Straps and supply      |
|       | centre (um)   | (um)        | points, base           | points, reduced        |
+=======+===============+=============+========================+========================+
| VDD   | 25.2          | 100.8       | 13, at 25.2 to         | 12, at 25.2 to         |
|       |               |             | 1,234.8, 520 points    | 1,134.0, 480 points    |
+-------+---------------+-------------+------------------------+------------------------+
| VSS   | 75.6          | 100.8       | 12, at 75.6 to         | 12, at 75.6 to         |
|       |               |             | 1,184.4, 480 points    | 1,184.4, 480 points    |
+-------+---------------+-------------+------------------------+------------------------+

``scripts/power_sources.py`` derives the supply points from a layout's DEF
and writes them into the sign-off configuration of the revision. A SoC grid
with other heights or another pitch needs a new analysis with its own
points.

4.3 Static IR drop
------------------

The requirements allow 2% static drop per rail, and the drops of the SoC's
grid and of the block add, so the limit is shared between the two levels.
The block takes 0.5% of VDD for its own grid, from the TopMetal2 crossings
down to the cells, and leaves 1.5% to the SoC for its path from the supply
down to the TopMetal2 straps over each copy. The SoC's share is the larger
because its grid carries eight copies over far longer runs, while the block
feeds its cells from supply points on a grid of 50.4 by 100.8 um for each
net. The block's share is well above its measured drop, which leaves room
for activity that the workload does not show, such as scan shift with every
clock gate open.

+-------------------------------------------+-------+-------------+
| Level                                     | Share | At 1.2 V    |
+===========================================+=======+=============+
| SoC, supply to the TopMetal2 straps       | 1.5%  | 18 mV       |
+-------------------------------------------+-------+-------------+
| block, TopMetal2 crossings to the cells   | 0.5%  | 6 mV        |
+-------------------------------------------+-------+-------------+
| total per rail                            | 2%    | 24 mV       |
+-------------------------------------------+-------+-------------+

The sign-off analysis is static, at the typical corner, with the power of
the workload run and ideal supplies at the points of section 4.2. Its
figures for each rail are listed below. The sign-off itself still judges
the whole 2%, so the block's share is compared here.

+-----------+-----+------------------+------------------+-------------+-------------+
| Revision  | Run | Drop, VDD        | Drop, VSS        | Left of the | Power at    |
|           |     |                  |                  | block share | workload    |
+===========+=====+==================+==================+=============+=============+
| base      | R14 | 0.038% (0.45 mV) | 0.039% (0.47 mV) | 0.46%       | 35.3 mW     |
+-----------+-----+------------------+------------------+-------------+-------------+
| reduced   | R14 | 0.041% (0.49 mV) | 0.062% (0.75 mV) | 0.44%       | 36.0 mW     |
+-----------+-----+------------------+------------------+-------------+-------------+

The SoC's remainder is 1.5% of VDD on each rail whatever the block's
measured figure. The unused part of the block's share stays with the
block, since its figure changes with every rebuild.

5. Clocks
=========

``clk_core`` (120 MHz) and ``clk_reg`` (50 MHz) are asynchronous to each
other. The only paths between them are the register handshake levels and
the held access, which the block synchronizes, so the SoC needs no phase
relation between the two pins and balances each clock on its own. Both
pins are on the south edge.

The port budgets of the specification (3.3 ns on the samples, 3.8 ns on
the map, 9 ns on the register port) count from each clock's mean arrival at
the block's registers. The SoC therefore treats each copy's clock pin as a
sink with the insertion delay below, and balances to it the flops that
launch samples and register requests and those that capture the map and
the register replies. The timing models carry the clock tree paths of each
pin, so an SoC timing run with the models sees the insertion delay without
further input.

The table gives the insertion delay as the sign-off's mean arrival at the
registers, which counts from the input of the ``sg13g2_buf_4`` assumed to
drive the pin. The skew is the spread of the registers' late arrivals,
SRAMs aside, from the project's clock report (``make clock-report``). The
last column is the sign-off's largest distance of a register at a
functional port from the mean arrival.

+-----------+-----+--------------+--------+-----------+-----------+------------------+
| Revision  | Run | Clock        | Corner | Insertion | Skew (ns) | Port registers   |
|           |     |              |        | (ns)      |           | from mean (ns)   |
+===========+=====+==============+========+===========+===========+==================+
| base      | R14 | ``clk_core`` | slow   | 1.739     | 0.285     | 0.068            |
|           |     |              +--------+-----------+-----------+------------------+
|           |     |              | fast   | 0.718     | 0.158     | 0.034            |
|           |     +--------------+--------+-----------+-----------+------------------+
|           |     | ``clk_reg``  | slow   | 0.497     | 0.008     | 0.004            |
|           |     |              +--------+-----------+-----------+------------------+
|           |     |              | fast   | 0.211     | 0.006     | 0.004            |
+-----------+-----+--------------+--------+-----------+-----------+------------------+
| reduced   | R14 | ``clk_core`` | slow   | 1.832     | 0.241     | 0.099            |
|           |     |              +--------+-----------+-----------+------------------+
|           |     |              | fast   | 0.765     | 0.135     | 0.050            |
|           |     +--------------+--------+-----------+-----------+------------------+
|           |     | ``clk_reg``  | slow   | 0.481     | 0.011     | 0.005            |
|           |     |              +--------+-----------+-----------+------------------+
|           |     |              | fast   | 0.202     | 0.008     | 0.004            |
+-----------+-----+--------------+--------+-----------+-----------+------------------+

The two revisions differ in ``clk_core`` insertion, so a SoC that mixes
them balances each copy to the figure of its own revision.

6. Resets
=========

``rst_core_n`` and ``rst_reg_n`` are active low and asserted
asynchronously. Each is released through a two-stage synchronizer in its
own domain, so the SoC needs no reset sequencing and may release them in
any order. The assertion reaches every flop within one core period of the
pin. What a reset of one domain alone does is specified in Bonito-RDP
interface, section 5.2. In test mode both pins go straight to the flops,
and the tester holds them released while it shifts.

7. Scan
=======

7.1 Chains
----------

Every flop is a scan flop on one of 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. No chain mixes the clocks, so no lockup latch is needed.
``scripts/scan_chains.py`` traces the chains in a routed netlist and prints
their lengths, which the table gives.

+--------------------+--------------+-----------------+-----------------+
| Chains             | Clock        | Flops, base     | Flops, reduced  |
|                    |              | (R14)           | (R14)           |
+====================+==============+=================+=================+
| 0                  | ``clk_reg``  | 75              | 75              |
+--------------------+--------------+-----------------+-----------------+
| 1, 2, 4, 5, 7, 8,  | ``clk_core`` | 450 each        | 450 each        |
| 10, 11, 13, 14     |              |                 |                 |
+--------------------+--------------+-----------------+-----------------+
| 3, 6, 9, 12, 15    | ``clk_core`` | 451 each        | 451 each        |
+--------------------+--------------+-----------------+-----------------+
| all                |              | 6,830           | 6,830           |
+--------------------+--------------+-----------------+-----------------+

A load or unload therefore takes 451 shift cycles, 18.04 us at the shift
frequency of 25 MHz.

7.2 Timing in shift mode
------------------------

In shift mode the tester drives both clock pins at 25 MHz (40 ns).
``test_mode`` is static. It is high for the whole test and low in
functional use, which the sign-off holds by case analysis, so it is not
timed and must settle before the first shift clock. ``scan_en`` is timed at
the shift clock on both edges, so the changes from shift to capture and
back are timed like the shift itself.

+---------------------+----------------------------------------------------+
| Port                | Requirement at the pin, after the clock edge as it |
|                     | arrives on average at the block's registers        |
+=====================+====================================================+
| ``scan_en``         | changes no earlier than 0 ns and no later than     |
|                     | 10 ns, on both edges, against the mean arrival of  |
|                     | ``clk_core``                                       |
+---------------------+----------------------------------------------------+
| ``scan_in[0]``,     | 0 ns to 10 ns against ``clk_reg``                  |
| ``scan_out[0]``     |                                                    |
+---------------------+----------------------------------------------------+
| ``scan_in[15:1]``,  | 0 ns to 10 ns against ``clk_core``                 |
| ``scan_out[15:1]``  |                                                    |
+---------------------+----------------------------------------------------+
| ``test_mode``       | static, held high for the whole test               |
+---------------------+----------------------------------------------------+

The block meets setup for a ``scan_en`` change 10 ns after the mean
arrival and hold for one at the mean arrival. ``scan_en`` also reaches the
75 ``clk_reg`` flops of chain 0. The shift constraints assume that both
clock pins see the same tester edge in this mode, and time those flops
against ``clk_reg`` from the same ``scan_en`` window. If the tester drives
the two clocks from different edges, the SoC must time that offset too.

The test program must keep one capture rule. Each capture cycle, with
``scan_en`` low, pulses one clock only, ``clk_core`` or ``clk_reg``. Both
clocks pulse together only in shift cycles, with ``scan_en`` high, when
every flop takes its chain's scan input and no path crosses between the
domains, since no chain mixes the clocks. A value launched by a flop of
one domain is then captured by a flop of the other at the earliest one
tester period later and never on the same edge, which is why the shift
constraints give the crossing paths no hold check. A pattern set that
pulses both clocks in one capture cycle must mask every flop that captures
across the domains (treat it as unknown), since the ``clk_reg`` flops are
clocked about 0.5 ns before the ``clk_core`` flops (insertion delays of
0.21 and 0.72 ns at the fast corner, section 5) and a crossing path may
then race its capture.

What is not timed in shift mode, with the reason:

+----------------------------------------+-------------------------------------------------+
| Not timed                              | Reason                                          |
+========================================+=================================================+
| hold between ``clk_reg`` and           | the capture rule above: launch and capture      |
| ``clk_core`` registers, both ways      | across the domains never fall on one tester     |
|                                        | edge. Setup stays bounded to 8.333 ns           |
+----------------------------------------+-------------------------------------------------+
| hold from ``rst_core_n`` and           | the tester holds both resets released while it  |
| ``rst_reg_n``                          | shifts and captures; their assertion stays      |
|                                        | bounded to 8.333 ns                             |
+----------------------------------------+-------------------------------------------------+
| ``test_mode`` and the logic that its   | held high for the whole test by case analysis:  |
| constant 1 blocks (the reset           | it must settle before the first shift clock,    |
| synchronizers' outputs, which the      | and the blocked paths cannot switch in test     |
| reset pins bypass)                     |                                                 |
+----------------------------------------+-------------------------------------------------+

Everything else is timed at the shift clock, including ``scan_en`` on both
edges and the functional ports at their functional budgets.

The layouts of runs R08 and R09 were signed off with ``scan_en`` held
constant in each mode, so they do not show this requirement met. The
layouts rebuilt after finding F-1 of the design review show it (runs R10
and R12).

7.3 Drive and load
------------------

The sign-off assumes an ``sg13g2_buf_4`` driving every input and 20 fF on
every output, in both modes. The timing models are tables over the input
transition and the output load, so an SoC timing run with its real drivers
and loads gives the block's side of every interface path. A weaker driver
or a longer wire at an input slows the transition at the pin and delays
the first stage inside the block, and a load above 20 fF slows the block's
output cells. Where the SoC's drivers or loads differ, the SoC must time
the interface paths again with the models. A path that then misses its
budget inside the block needs new port constraints and a new sign-off of
the block, since the block's margins were shown only at the assumed drive
and load.

8. Software
===========

After every assertion of ``rst_core_n`` the code memory content is
undefined and every register holds its reset value, so the driver loads all
256 code words and the configuration before it sets ``CTRL.RUN``.
Configuration is accepted only while ``STATUS.IDLE`` reads 1, and a write
at any other time sets ``FLAGS.CONFIG``. There is no interrupt, so the
driver polls ``STATUS`` and ``FLAGS``.

The driver tells the four steppings of the 40-gate block apart by the
revision field of ``ID`` (interface section 6.4), bits 15:8.

+----------+-------------+---------------------+---------------------------+
| Stepping | ``ID``      | Made by             | Registers it adds         |
+==========+=============+=====================+===========================+
| 1        | 0x5244_0128 | releases 1.0 to 1.2 | none                      |
+----------+-------------+---------------------+---------------------------+
| 2        | 0x5244_0228 | ECO 1, release 1.3  | ``INPUT.IQ_SWAP`` at 0x09 |
+----------+-------------+---------------------+---------------------------+
| 3        | 0x5244_0328 | ECO 2, release 1.4  | ``SCALE.BIN_SHIFT``,      |
|          |             |                     | bit 16 of 0x05            |
+----------+-------------+---------------------+---------------------------+
| 4        | 0x5244_0628 | ECO 3, release 1.5  | none; repairs the overrun |
|          |             |                     | decision                  |
+----------+-------------+---------------------+---------------------------+

Where an instance's ADC lanes reach the block with I and Q exchanged, the
driver sets ``INPUT.IQ_SWAP`` while the block is idle, before it sets
``CTRL.RUN``. A write to 0x09 has no effect in stepping 1, so such an
instance needs stepping 2 or later.

Where the angle processor reads the bins from the most negative to the
most positive velocity, the driver sets ``SCALE.BIN_SHIFT`` with the rest
of ``SCALE`` while the block is idle. Each beat's ``map_bin`` then carries
bin (m + 16) mod 32, so zero Doppler is bin 16; ``map_data``, ``map_gate``
and the order of the beats do not change. Like every field of ``SCALE``,
the bit changes only on a write while ``STATUS.IDLE`` reads 1 and takes
effect from the next frame. Steppings 1 and 2 ignore bit 16 of a write and
read it as 0, so a driver that finds revision 0x01 or 0x02 turns the bins
itself. The derivative ``bonito48`` has the registers of stepping 1.

Steppings 1 to 3, and the derivative's views up to release 1.4, can keep
a frame whose last gate has wrong bins 24 to 31 when the map sink stalls
to within a few cycles of the overrun deadline (interface section 6.4).
Where a sink can stall that long, the system takes stepping 4 and the
derivative's views of release 1.5, which drop such a frame with
``FLAGS.OVERRUN``. The derivative's ``ID`` does not tell its releases
apart.

9. Eight copies
===============

9.1 Orientations
----------------

The floorplan assumes that the north edge faces the angle processor, the
samples arrive from the west and the map leaves to the east. The SoC may
use the orientations N and FN, as the table shows, and no other without
the checks of section 9.2. The abstract carries no symmetry statement, so
the SoC gives each copy its orientation as a fixed placement.

+--------------------+----------+-----------------------------------------------------+
| Orientation        | Use      | Effect                                              |
+====================+==========+=====================================================+
| N (R0)             | allowed  | as built and as the pin table gives it              |
+--------------------+----------+-----------------------------------------------------+
| FN (MY)            | allowed  | mirrored about the north-south axis. The sample     |
|                    |          | pins move to the east edge and the map pins to the  |
|                    |          | west edge, so the SoC's sample and map routing must |
|                    |          | swap sides. A pin at x in the table lies at         |
|                    |          | 2,044.32 - x. The south pins then span x 47.04 to   |
|                    |          | 907.20 and the north edge stays free.               |
+--------------------+----------+-----------------------------------------------------+
| S (R180), FS (MX)  | checks   | the pin-free edge faces south and the south pins    |
|                    | needed   | face north                                          |
+--------------------+----------+-----------------------------------------------------+
| W, E, FW, FE       | checks   | the south pins lie on a side edge, and the          |
| (R90, R270, MX90,  | needed   | TopMetal1 straps run east and west, parallel to     |
| MY90)              |          | west-east TopMetal2 straps, which then cross none   |
+--------------------+----------+-----------------------------------------------------+

In FN the TopMetal1 straps keep their pitch and alternate as before, with
a VDD strap first from the west at 29.40 um. The strap heights of section
4.2 are unchanged, so the IR-drop analysis holds for FN copies too.

9.2 Checks for other orientations
---------------------------------

A rotated or north-south mirrored copy breaks the floorplan's pin-side
rules and the north abutment, and the SoC must then check the following:

- The pin-free edge abuts the angle processor. In the reduced revision the
  strip given up lies at the block's north edge, so the angle processor
  grows into the space it leaves only where the north edge faces it.
- The pin sides. The sample and map pins must still face the SoC logic
  that drives and reads them within the budgets of section 5, and the
  south pins must be reachable from the clock, reset, register and test
  routing.
- The TopMetal2 crossings. The SoC's TopMetal2 straps must run across the
  block's TopMetal1 straps at the heights of section 4.2 in the block's own
  coordinates, or the IR-drop analysis must be run again with the points
  that the SoC's grid gives.
- Clock balancing. The insertion delays of section 5 do not depend on the
  orientation, but the clock pins move, so the SoC's trees to each copy are
  balanced for that copy's pin positions.

10. The 48-gate derivative
==========================

``bonito48`` is the same design built for a window of 48 range gates, with
nine SRAMs. It is a block of its own, with its own outline, views and
sign-off, and an SoC library can hold it beside ``bonito``, since every
view names its cell ``bonito48``. It has the same ports, modes, clocks,
resets, scan chains and register map as ``bonito``, and its ID register
gives 48 gates. Everything in sections 1 to 9 holds for it, except the
figures of this section.

10.1 Outline and views
----------------------

The two revisions of the derivative differ only in the height of the
outline, as those of ``bonito`` do. The table gives both outlines of
release 1.5, whose repaired netlist makes the outline 5.76 um narrower and
3.78 um lower than in releases 1.2 to 1.4; the pins, straps and supply
points below are where they were.

+-----------+-----------------------+-----------+-------------------------+
| Revision  | Die (um)              | Area      | Core (um), inset from   |
|           |                       | (mm2)     | the die edges           |
+===========+=======================+===========+=========================+
| base      | 2,153.28 x 1,345.68   | 2.898     | 2,130.24 x 1,323.00,    |
|           |                       |           | 11.52 west and east,    |
|           |                       |           | 11.34 south and north   |
+-----------+-----------------------+-----------+-------------------------+
| reduced   | 2,153.28 x 1,277.64   | 2.751     | 2,130.24 x 1,254.96,    |
|           |                       |           | same insets             |
+-----------+-----------------------+-----------+-------------------------+

``make views BLOCK=bonito48`` and ``make reduced-views BLOCK=bonito48``
write the views into ``build/bonito48/base/views`` and
``build/bonito48/reduced/views``. They are the views of section 2.2 with
``bonito48`` in place of ``bonito`` in each file name and cell name, and
one more: ``bonito48.gds``, the layout with its top cell renamed from
``bonito`` to ``bonito48``. The cells below the top are the kit's cells
and the via cells that the layout's GDS refers to by name.

10.2 Pins
---------

The pins keep the rules and the order of section 3 on each edge. Their
positions follow from the derivative's macro rows and die width, and both
revisions have them in the same places. The table gives the spans.

+-------+--------+-------+---------------------------------+--------------------------+
| Edge  | Layer  | Pins  | Ports                           | Span of the centres (um) |
+=======+========+=======+=================================+==========================+
| west  | Metal3 | 27    | ``smp_data``, ``smp_valid``,    | y 303.24 to 412.44,      |
|       |        |       | ``smp_pulse``, ``smp_frame``    | pitch 4.2                |
+-------+--------+-------+---------------------------------+--------------------------+
| east  | Metal3 | 45    | ``map_data``, ``map_gate``,     | y 619.50 to 804.30,      |
|       |        |       | ``map_bin``, ``map_valid``,     | pitch 4.2                |
|       |        |       | ``map_ready``                   |                          |
+-------+--------+-------+---------------------------------+--------------------------+
| south | Metal2 | 113   | clocks, resets, register port,  | x 1,137.12 to 2,104.80   |
|       |        |       | ``scan_en``, ``test_mode``,     |                          |
|       |        |       | ``scan_in``, ``scan_out``       |                          |
+-------+--------+-------+---------------------------------+--------------------------+
| north | none   | 0     | abuts the angle processor       |                          |
+-------+--------+-------+---------------------------------+--------------------------+

10.3 Power
----------

The supply straps are those of section 4.1 on the wider outline: 43 VSS
straps from x = 24.12 to 2,140.92 um and 42 VDD straps from 49.32 to
2,115.72 um, 3.0 um wide, each net every 50.4 um. The SoC's TopMetal2
straps keep the heights and pitch of section 4.2, so the block has these
supply points.

+-------+------------------------------+------------------------------+
| Net   | Straps and supply points,    | Straps and supply points,    |
|       | base                         | reduced                      |
+=======+==============================+==============================+
| VDD   | 14, at 25.2 to 1,335.6,      | 13, at 25.2 to 1,234.8,      |
|       | 588 points                   | 546 points                   |
+-------+------------------------------+------------------------------+
| VSS   | 13, at 75.6 to 1,285.2,      | 12, at 75.6 to 1,184.4,      |
|       | 559 points                   | 516 points                   |
+-------+------------------------------+------------------------------+

The block keeps the share of section 4.3, 0.5% of each rail for its own
grid and 1.5% for the SoC. The sign-off's static analysis of release 1.5
gives the drops below.

+-----------+-----+------------------+------------------+-------------+-------------+
| Revision  | Run | Drop, VDD        | Drop, VSS        | Left of the | Power at    |
|           |     |                  |                  | block share | workload    |
+===========+=====+==================+==================+=============+=============+
| base      | R22 | 0.052% (0.62 mV) | 0.047% (0.57 mV) | 0.45%       | 42.0 mW     |
+-----------+-----+------------------+------------------+-------------+-------------+
| reduced   | R22 | 0.050% (0.60 mV) | 0.045% (0.54 mV) | 0.45%       | 41.9 mW     |
+-----------+-----+------------------+------------------+-------------+-------------+

10.4 Clocks
-----------

The clocks are balanced as section 5 describes. The project's clock
report gives the insertion delay over the registers of each final layout
of release 1.5, SRAMs aside, from its own extraction (run R22).

+----------------+----------+--------------------------+-----------------------------+
| Clock          | Corner   | Base mean, spread (ns)   | Reduced mean, spread (ns)   |
+================+==========+==========================+=============================+
| ``clk_core``   | slow     | 1.767, 0.239             | 1.871, 0.389                |
+----------------+----------+--------------------------+-----------------------------+
| ``clk_core``   | fast     | 0.746, 0.116             | 0.774, 0.152                |
+----------------+----------+--------------------------+-----------------------------+
| ``clk_reg``    | slow     | 0.516, 0.007             | 0.531, 0.009                |
+----------------+----------+--------------------------+-----------------------------+
| ``clk_reg``    | fast     | 0.217, 0.003             | 0.224, 0.004                |
+----------------+----------+--------------------------+-----------------------------+

10.5 Placement
--------------

A copy of ``bonito48`` takes the place of a copy of ``bonito`` where the
SoC wants a window of 48 gates. Its base outline is 108.96 um wider and
68.04 um taller than that of ``bonito``, so the two do not share a slot.
The orientations of section 9 apply. In FN a pin at x in the pin table lies
at 2,153.28 - x, the south pins span x 48.48 to 1,016.16, and a VSS strap
comes first from the west at 12.36 um. The north edge abuts the angle
processor, and in the reduced revision the strip given up is 68.04 um.
