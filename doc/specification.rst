.. ==========================================================================
.. specification.rst
.. Bonito-RDP block specification and implementation plan
.. ==========================================================================

==========================
Bonito-RDP specification
==========================

1. Design
=========

Bonito-RDP is the range-Doppler processor of one receive channel of a
77 GHz PMCW radar. It correlates each received pulse with a 4,096-chip
binary code for a window of ``GATES`` consecutive range gates, corrects the
phase drift of moving targets across the eight 512-chip blocks of the code
with four fine-Doppler hypotheses, and transforms 32 pulses per gate into a
range-Doppler map. Samples arrive at 240 Msps as two complex 6-bit samples
per 120 MHz core cycle, so a pulse lasts 2,048 core cycles and a frame of 32
pulses lasts 65,536. A frame may follow the previous one at once or any
time later, and no frame overruns while the map sink is ready.

The block is one flat level, ``bonito``, in IHP SG13G2. ``GATES`` is 40,
the value of the allowed 40, 48 and 56 whose synthesized size came nearest
the planned 33,000 cells (run record R01). The
SoC places eight copies, two range windows for each of four receive
channels. The ports, registers and arithmetic are specified in Bonito-RDP
interface, which is the reference for verification. This
document gives the structure, the budgets and the layout plan.

2. Data path
============

2.1 Units
---------

The units form one pipeline. The table lists them in the order of the data
flow.

+------------------------+-----------------------+------------------------------------------------+-----------------------+
| Unit                   | Module                | Function                                       | Memory                |
+========================+=======================+================================================+=======================+
| Sample and code        | bonito_broadcast      | registers each pair at the west pins and again | none                  |
| broadcast              |                       | for every group of eight gates, with the code  |                       |
|                        |                       | delay line and the block controls              |                       |
+------------------------+-----------------------+------------------------------------------------+-----------------------+
| Code store             | bonito_code_store     | holds the code, feeds two chips a cycle        | 1 x 256x16            |
+------------------------+-----------------------+------------------------------------------------+-----------------------+
| Correlator bank        | bonito_correlator_bank| ``GATES`` correlators, one-cycle accumulate,   | none                  |
|                        |                       | hold registers and their drain                 |                       |
+------------------------+-----------------------+------------------------------------------------+-----------------------+
| Partial-sum buffer     | bonito_psum_buffer    | ping-pong store of one pulse's block sums      | 2 x 512x32            |
+------------------------+-----------------------+------------------------------------------------+-----------------------+
| Derotator              | bonito_derotator      | four phasor-weighted profiles per gate         | none                  |
+------------------------+-----------------------+------------------------------------------------+-----------------------+
| Corner turn            | bonito_corner_turn    | one frame of profiles, written by pulse and    | ``GATES``/8 x 512x64  |
|                        |                       | read by gate                                   |                       |
+------------------------+-----------------------+------------------------------------------------+-----------------------+
| Doppler FFT            | bonito_fft            | 32-point transform, two points a cycle         | none                  |
+------------------------+-----------------------+------------------------------------------------+-----------------------+
| Map output             | bonito_map_output     | output buffer and tags                         | none                  |
+------------------------+-----------------------+------------------------------------------------+-----------------------+
| Registers and          | bonito_reg_front,     | register crossing, register file, start,       | none                  |
| sequencer              | bonito_reg_file,      | frame and pulse counting, aborts               |                       |
|                        | bonito_sequencer      |                                                |                       |
+------------------------+-----------------------+------------------------------------------------+-----------------------+

2.2 Correlation
---------------

Gate g correlates with delay d = ``RANGE_START`` + g chips, modulo 4,096.
Every gate covers the same samples in each block, so all gates finish a
block together, every 256 taken pairs. The code passes every gate on one
delay line that moves two chips per taken pair. Gate g reads the two chips
that apply to the pair at its own tap, so each gate needs only a select, a
negate and a 16-bit add of both samples per cycle. The plus-one of each
negation enters an adder's carry input. At a block end each accumulator is
copied into a hold register and reloaded by the first pair of the next
block, and the hold registers drain over ``GATES`` cycles into the
partial-sum bank of the pulse, at address ``8g + b``.

Because the code repeats, the delay line holds the end of the previous
pulse when a pulse starts, which is what circular correlation needs. After a
start or an abort the delay line is empty, so the start sequence reads
``GATES``/2 + 1 chip pairs ahead of the first pair of the frame.

A block sum has at most 512 samples of magnitude 32 or less, so it stays
within 16,384 and 16 bits suffice without saturation.

2.3 Partial sums and derotation
-------------------------------

The banks of the partial-sum buffer swap when the block-7 drain of a pulse
ends, which is ``GATES`` cycles after the pulse's last pair. The derotator
then reads the completed bank gate by gate. It spends four cycles on each
block sum, one per hypothesis, so a gate takes 32 cycles and a pulse
``32 GATES`` cycles, which is 1,280 cycles at 40 gates against 2,048 cycles
per pulse. Starting on the swap rather than on ``smp_pulse`` keeps the
derotator off the bank that the drain is still writing.

2.4 Corner turn and transform
-----------------------------

The corner-turn word of gate g, hypothesis h and pulses 2k and 2k+1 lies in
bank g/8 at address ``64 (g mod 8) + 16 h + k``. A profile is written as one
half of its word through the bit mask, so no read is needed before a write.
The FFT reads 16 words for each gate and hypothesis, one a cycle, so a gate
takes 64 cycles. Each bank serves one access a cycle and the derotator has
priority, so the reader loses a cycle now and then. The read data is
registered at each macro, and the bank mux follows those registers.

2.5 Frame timing
----------------

The corner turn holds exactly one frame. The FFT may start gate g of frame
f once the derotator has written gate g of pulse 31, and the derotator may
write gate g of pulse 0 of frame f+1 only once the FFT has read gate g of
frame f. With input back to back, the derotator reaches gate g of the next
frame no earlier than ``2,048 + 32 g`` cycles after it wrote gate g of pulse
31, while the FFT has finished that gate after ``64 (g + 1)`` cycles plus
its pipeline and the cycles lost to the writer. The margin is therefore
about ``1,984 - 32 g`` cycles less up to 36 lost cycles, or about 700 cycles
for the last gate at 40 gates. A reader at one point a cycle would need 128
cycles a gate and fail, which is why the FFT takes two points a cycle, with
no idle cycle between transforms, into an output buffer of at least four
beats.

The latency from a frame start to its last map beat is about
``65,536 + GATES + 32 + 64 GATES`` cycles plus the pipelines. The terms are
the frame's own cycles, the block-7 drain, the derotation of the first gate
of pulse 31, and the readout of all gates, which overlaps the rest of that
derotation. The sum is 68,168 cycles at 40 gates and 68,688 at 48. The
workload run measures the latency as ``frame_cycles``, 68,242 cycles at 40
gates against the limit of 73,728.

At 48 gates the same rule leaves about 1,984 - 32 x 47 - 36 = 444 cycles
for the last gate, so frames may still follow each other at once. The
workload run of the 48-gate build measures ``frame_cycles`` at 68,763
cycles, 4,965 below the limit.

2.6 Size
--------

The requirements give about 33,000 cells and nine SRAMs as an estimate
for 48 gates. At ``GATES`` = 40 the synthesized netlist holds 45,692
standard cells, as the sign-off counts them, and eight SRAMs: one 256x16 code store, two 512x32
partial-sum banks and five 512x64 corner-turn banks. This is the planned
size of the block. The design is neither padded nor cut to approach the
estimate, and every unit holds only the logic that its function needs.
The 48-gate derivative ``bonito48`` is the same RTL, with the derotator
repair of section 11, built with ``BONITO_GATES`` = 48. Its synthesized
netlist holds 49,253 cells, as the sign-off counts them, and 7,458
registers, with a sixth 512x64 bank for nine SRAMs.

The synthesized netlist is flat and names most of its cells by number, so
it cannot be split by unit. The split below comes from a second synthesis
of the same RTL, constraints and settings with the units kept as modules
(``make unit-sizes``), which optimizes across the module borders like the
first and then returns each cell to its unit. It gives 45,583 cells,
0.2% fewer than the flat netlist. Both figures are those of the RTL and
constraints of runs R10 to R12. The same synthesis at 48 gates
(``make unit-sizes BLOCK=bonito48``, with the RTL of release 1.2) gives
49,391 cells, 0.1% more than its flat netlist. The plan's estimate at 48
gates stands beside each unit.

+-----------------------------------+--------+-------+-----------+--------+-----------+-------------+
| Unit                              | Cells  | Share | Registers | Cells  | Registers | Plan at 48  |
|                                   | at 40  | at 40 | at 40     | at 48  | at 48     | gates       |
+===================================+========+=======+===========+========+===========+=============+
| Correlator bank                   | 16,501 | 36.2% | 2,560     | 20,045 | 3,072     | 13,500      |
+-----------------------------------+--------+-------+-----------+--------+-----------+-------------+
| Doppler FFT                       | 16,502 | 36.2% | 1,931     | 16,496 | 1,931     | 9,000       |
+-----------------------------------+--------+-------+-----------+--------+-----------+-------------+
| Derotator                         | 7,604  | 16.7% | 1,120     | 7,618  | 1,120     | 4,000       |
+-----------------------------------+--------+-------+-----------+--------+-----------+-------------+
| Corner turn, SRAMs aside          | 850    | 1.9%  | 440       | 992    | 515       | 1,100       |
+-----------------------------------+--------+-------+-----------+--------+-----------+-------------+
| Registers and sequencer           | 1,419  | 3.1%  | 200       | 1,414  | 200       | 2,500       |
+-----------------------------------+--------+-------+-----------+--------+-----------+-------------+
| Map output                        | 796    | 1.7%  | 180       | 787    | 180       | 200         |
+-----------------------------------+--------+-------+-----------+--------+-----------+-------------+
| Sample and code broadcast         | 597    | 1.3%  | 227       | 685    | 267       | 600         |
+-----------------------------------+--------+-------+-----------+--------+-----------+-------------+
| Partial-sum buffer, code store,   | 516    | 1.1%  | 168       | 518    | 169       | 700         |
| three SRAMs aside                 |        |       |           |        |           |             |
+-----------------------------------+--------+-------+-----------+--------+-----------+-------------+
| Top level, clock gates and reset  | 798    | 1.8%  | 4         | 836    | 4         |             |
| synchronizers                     |        |       |           |        |           |             |
+-----------------------------------+--------+-------+-----------+--------+-----------+-------------+
| Total                             | 45,583 | 100%  | 6,830     | 49,391 | 7,458     | 31,600      |
+-----------------------------------+--------+-------+-----------+--------+-----------+-------------+

Eight more gates add 3,544 cells and 512 registers to the correlator bank,
88 cells and 40 registers to the broadcast, and a sixth bank with its 64
capture flops and a wider bank mux to the corner turn. The FFT and the
derotator do not depend on the gate count.

The correlator bank is 40 copies of 407 cells, with 221 buffers and
gates that fan the samples and controls out to them. Each gate holds 64
flops (two 16-bit accumulators and a 32-bit hold register) and adds two
samples into each accumulator every cycle. The kit has no full-adder cell,
so each of these adds is built of simple gates. Every range gate adds one
such copy, which is why the number of gates moves the block's size most.

The FFT takes two points a cycle, because a reader at one point a cycle
misses the frame (section 2.5), so each of its five stages holds a complex
butterfly. Stage 0 applies any twiddle with three multipliers of 17 or 18
by 16 bits (5,674 cells in the synthesis of R08), stage 1 applies its
constant twiddles through a shared shift-and-add network (5,209 cells in
R08), and the delay commutators of the stages hold about 1,000 of the
1,931 flops.

The derotator keeps the 32-entry phasor table in flops, as the requirements
ask, which is 768 of its registers and a 24-bit read multiplexer of 32
inputs. Its complex multiply is four 16 x 12 multipliers, followed by two
32-bit profile accumulators and the rounding shift.

The corner turn is small in cells because its storage is in the five
512x64 SRAMs, which take 750,512 um2 of the 938,079 um2 of macro area.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The table lists the clocks and their targets. Both are asynchronous to each
other.

+--------------+-------------------+-------------+--------------------+-----------------------------+
| Clock        | Functional period | Shift period| Setup uncertainty  | Logic                       |
+==============+===================+=============+====================+=============================+
| ``clk_core`` | 8.333 ns          | 40 ns       | 0.25 ns            | all but the register front  |
+--------------+-------------------+-------------+--------------------+-----------------------------+
| ``clk_reg``  | 20 ns             | 40 ns       | 0.6 ns             | register capture and        |
|              |                   |             |                    | handshake                   |
+--------------+-------------------+-------------+--------------------+-----------------------------+

Hold uncertainty is 0.05 ns on both. Timing is signed off at the slow
corner (1.08 V, 125 C) with maximum RC and at the fast corner (1.32 V,
-40 C) with minimum RC, with 5% derates on cells and nets.

3.2 Clock gating
----------------

Clock gates are the kit's latch-based gate with a test enable, behind the
wrapper ``bonito_clock_gate``. There is one gate for each enable group: the
correlator accumulators on taken pairs, the hold registers on dump and
drain, the configuration and phasor table on writes, and the derotator,
corner-turn read path and FFT while they hold no frame. In shift mode every
gate is held open by ``scan_en``.

3.3 Register crossing
---------------------

The register file is in the core domain. The ``clk_reg`` front end holds
the address, data and direction of an access and raises a request level,
which reaches the core through a two-flop synchronizer. The core serves the
access when the synchronized request is high and its acknowledge is low,
raises its acknowledge with the read data held, and lowers it when the
request falls. The acknowledge returns through a second synchronizer. Both
levels reset low. The held values have no reset and are not loaded during
their domain's reset, so an access that is under way when one side is reset
completes with consistent values. The two levels and the reset releases are
the only crossings.

3.4 Modes
---------

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at
25 MHz, ``scan_en`` and ``test_mode`` are high, every clock gate is open and
both reset synchronizers pass their pins straight through. Every flop is a
scan flop, on one of 16 chains. Chain 0 holds the ``clk_reg`` flops and
chains 1 to 15 share the ``clk_core`` flops evenly, so no chain mixes
clocks and no lockup latch is needed. No chain ends on the first stage of a
synchronizer.

4. Memories
===========

All memories are single-port SRAM macros of the kit behind wrappers, which
park the BIST port and tie ``A_DLY`` high.

+----------------+---------------------------------+-------+------------------+
| Instance       | Macro                           | Count | Size (um)        |
+================+=================================+=======+==================+
| code store     | RM_IHPSG13_1P_256x16_c2_bm_bist | 1     | 236.8 x 118.8    |
+----------------+---------------------------------+-------+------------------+
| partial sums   | RM_IHPSG13_1P_512x32_c2_bm_bist | 2     | 416.6 x 191.3    |
+----------------+---------------------------------+-------+------------------+
| corner turn    | RM_IHPSG13_1P_512x64_c2_bm_bist | 5     | 784.5 x 191.3    |
+----------------+---------------------------------+-------+------------------+

The 48-gate derivative has six corner-turn banks, one for each eight gates.

The read access at the slow corner is about 6.4 ns, which leaves about
1.2 ns of the period after uncertainty and derate. Every read output is
therefore captured by a flop beside the macro, and nothing else lies on
that path.

5. Timing budgets
=================

The port budgets follow from the period and the locked port delays, so the
first and last flop of each port path stand next to the pins.

+----------------------------------+-------------------------------------------+
| Path                             | Budget                                    |
+==================================+===========================================+
| sample pin to first flop         | 8.333 - 3.3 - 0.25 = 4.78 ns, less derate |
+----------------------------------+-------------------------------------------+
| last flop to map pin, map_ready  | 8.333 - 3.8 - 0.25 = 4.28 ns, less derate |
+----------------------------------+-------------------------------------------+
| register port, each way          | 20 - 9 - 0.6 = 10.4 ns                    |
+----------------------------------+-------------------------------------------+
| scan ports in shift mode         | 40 - 10 - 0.6 = 29.4 ns                   |
+----------------------------------+-------------------------------------------+
| crossings and reset pins         | at most 8.333 ns by set_max_delay         |
+----------------------------------+-------------------------------------------+
| SRAM read to capture flop        | about 1.2 ns for wire and setup           |
+----------------------------------+-------------------------------------------+

The exceptions in the constraints are only those of the table above and the
scan ports in functional use, each with its reason beside it.

6. Floorplan
============

6.1 Outline
-----------

The outline is 1.6 times as wide as it is tall. Utilization is the
standard-cell area of the scan-inserted netlist over the core area that the
macros leave, with halos counted as free area, and the base starts at 50%.
The core is therefore the macro area plus twice the cell area. The table
gives the figures at RTL freeze.

+-------------------------------------+-----------------------------+
| Figure                              | Value                       |
+=====================================+=============================+
| macro area, eight SRAMs             | 938,079 um2                 |
+-------------------------------------+-----------------------------+
| cell area, flops as scan flops      | 791,824 um2                 |
+-------------------------------------+-----------------------------+
| core                                | 2,021.28 x 1,254.96 um      |
+-------------------------------------+-----------------------------+
| die                                 | 2,044.32 x 1,277.64 um,     |
|                                     | 2.612 mm2                   |
+-------------------------------------+-----------------------------+
| utilization at the floorplan        | 49.5%                       |
+-------------------------------------+-----------------------------+
| utilization after tree and repair   | 53.6%                       |
+-------------------------------------+-----------------------------+

The sign-off command's ``utilisation_pct`` counts the macros as used area
and reads about 71% for the same layout. The project's floorplan check
measures the figure defined here.

6.2 Macro rows
--------------

The macros take about 5,000 um of row length against a core width of about
2,020 um, so they stand in four rows, unrotated, flush with the west side.
Every SRAM has its pins on one long edge, which faces the logic that uses
them.

+--------------------+--------------------------------+---------------------------------+
| Row, north to      | Macros                         | Orientation                     |
| south              |                                |                                 |
+====================+================================+=================================+
| 1                  | corner-turn banks 0 and 1      | R0, pins down into channel A    |
+--------------------+--------------------------------+---------------------------------+
| 2                  | corner-turn banks 2 and 3      | MX, pins up into channel A      |
+--------------------+--------------------------------+---------------------------------+
| 3                  | corner-turn bank 4             | R0, pins down into the main     |
|                    |                                | band                            |
+--------------------+--------------------------------+---------------------------------+
| 4                  | code store, then the two       | MX, pins up into the main band  |
|                    | partial-sum banks, on the      |                                 |
|                    | south edge                     |                                 |
+--------------------+--------------------------------+---------------------------------+

Macros of one row abut with a gap of 1.92 um, which carries no pin and is
closed to routing below Metal5. Channel A, between rows 1 and 2, is sized
from the distinct nets on the pins of the four banks that face it, at 3.2
free horizontal tracks a micron on Metal3 and Metal5 with a third left to
the channel's own cells, which gives 158.76 um. The main band between rows
3 and 4 holds the correlator bank and is 234.90 um tall. The column east of
the rows holds the derotator, the FFT and the map output beside the map
pins, and carries every bus between channel A and the main band on its
vertical tracks. No macro or halo lies in the northern 5% of the outline.

Each SRAM's read-capture flops are held in a strip along its pin edge, so
that the 1.2 ns left after the read access is spent on the flop and not on
wire.

6.3 Pins
--------

Every pin has a fixed coordinate that follows from the macro rows and the
die width, never from the height. The samples enter on the west edge
centred on the main band, the map leaves on the east edge between rows 2
and 3, and the clocks, resets, register port and scan ports sit on the
south edge east of row 4. The north edge carries no pin.

6.4 The 48-gate derivative
--------------------------

The derivative ``bonito48`` follows the same outline rule from its own
synthesized netlist. The table gives the figures of the floorplan stage
of release 1.5 (run R22); the repaired netlist is 2,378 um2 smaller than
release 1.4's, so the outline is 5.76 um narrower and 3.78 um lower.

+-------------------------------------+-----------------------------+
| Figure                              | Value                       |
+=====================================+=============================+
| macro area, nine SRAMs              | 1,088,181 um2               |
+-------------------------------------+-----------------------------+
| cell area, flops as scan flops      | 857,894 um2                 |
+-------------------------------------+-----------------------------+
| core                                | 2,130.24 x 1,323.00 um      |
+-------------------------------------+-----------------------------+
| die                                 | 2,153.28 x 1,345.68 um,     |
|                                     | 2.898 mm2                   |
+-------------------------------------+-----------------------------+
| utilization at the floorplan        | 49.6%                       |
+-------------------------------------+-----------------------------+
| utilization after tree and repair   | 53.8%                       |
+-------------------------------------+-----------------------------+

The nine macros keep the four rows of section 6.2, with banks 4 and 5 in
row 3. Along the data flow, the samples enter the main band from the west,
the partial sums sit on the south edge under the correlators, the
derotator writes all six banks through one writer, and the reads of all
six meet in the bank mux in channel A beside the mouth of the slot
described below, from where the FFT runs east to the map pins. With two banks in row 3, rows 2 and 3 would form
one wall 1,570 um long between channel A and the main band. In a trial of
that arrangement the mux gates of banks 4 and 5 sat under row 3, and their
outputs ran round the east end of the wall to the FFT's input stage in
channel A, about 1.7 mm of detour (slow setup -1.636 ns at placement). The
buses between channel A and the main band crowded the west margin, where
the global-route probe found 1,147 of its 1,153 tracks of overflow.

Rows 2 and 3 are therefore split into a west pair (banks 2 and 4) and an
east pair (banks 3 and 5), with a slot between them under the middle of
channel A. The slot is closed to cells and open to routing. It carries the
buses of banks 4 and 5 and the profile bus from the derotator to the
writer, 222 distinct nets, at 2.5 free vertical tracks a micron on Metal2
and Metal4 with a third left spare, which gives 133.44 um. Row 1 is not
split, since channel A already lies below it.

+-------------------+-----------------------------+-------------+--------------------------------+
| Row, north to     | Macros, west to east        | Lower edge  | Orientation                    |
| south             |                             | (um)        |                                |
+===================+=============================+=============+================================+
| 1                 | banks 0 and 1, abutting     | 1,073.52    | R0, pins down into channel A   |
+-------------------+-----------------------------+-------------+--------------------------------+
| 2                 | bank 2, slot, bank 3        | 712.08      | MX, pins up into channel A     |
+-------------------+-----------------------------+-------------+--------------------------------+
| 3                 | bank 4, slot, bank 5        | 513.18      | R0, pins down into the main    |
|                   |                             |             | band                           |
+-------------------+-----------------------------+-------------+--------------------------------+
| 4                 | code store, partial sums 0  | 11.34       | MX, pins up into the main band |
|                   | and 1, on the south edge    |             |                                |
+-------------------+-----------------------------+-------------+--------------------------------+

The west pair starts 9.6 um inside the core edge, as in section 6.2, and
the east pair at x = 939.36 um. Channel A is sized as in section 6.2 from
the 339 nets of banks 0 to 3 and then gives up height to the main band
until the band holds its cells at 60%, which leaves 170.10 um against a
floor of 128.62 um. The main band is 287.82 um tall. Its free area, the
core's full width from the south edge to the foot of row 2 less the
macros, halos and slot, is 928,348 um2 for 555,779 um2 of cells, 59.9%.
The east column, 417.92 um wide beside rows 1 to 3, holds the rest of the
FFT and the map output. With the slot, the first placement met setup by
+0.541 ns at the slow corner and its probe overflowed by 20 tracks, at
the two mouths of the slot (run R15).

The pins follow the rules of section 6.3 and keep the 40-gate block's
order on each edge: the samples from y = 303.24 to 412.44 um on the west
edge, the map from y = 619.50 to 804.30 um on the east edge, and the south
pins from x = 1,137.12 to 2,104.80 um.

7. Clock tree, scan and power
=============================

7.1 Clock trees
---------------

Each clock enters on the south edge. The trees keep to the kit's fanout
limit of 8, and the clock-tree stage clocks every SRAM ahead of its
capture flops at the placement estimate, since the read path is the
tightest in the block. In run R12 the base's ``clk_core`` tree has a mean
insertion delay of 1.739 ns at the slow corner, and the registers at the
functional ports lie within 68 ps of the mean. After routing, bank 0 of
the reduced revision is clocked 0.20 ns after its capture flops, which
makes its read the worst setup path of that revision (+0.674 ns).

7.2 Scan
--------

Scan flops are swapped in after the floorplan and stitched by location
after a first global placement, into the 16 chains of section 3.4: chain 0
holds the 75 ``clk_reg`` flops, and chains 1 to 15 hold 450 or 451
``clk_core`` flops each. ``scan_en`` has its own buffer tree.

7.3 Power grid
--------------

The grid uses Metal1 rails, TopMetal1 straps 3 um wide running north and
south every 50.4 um for each net, and Metal5 straps over each macro row,
which join the SRAMs' Metal4 supply stripes. The TopMetal1 straps are the
block's supply pins. The SoC's TopMetal2 straps over the block are fixed in
the integration notes, and their crossings with the TopMetal1 straps feed
the static IR-drop analysis.

8. Reduced revision
===================

The reduced revision is the same level with the north edge moved south by
64.26 um, 17 rows and just over 5% of the base height, which leaves a die
of 2,044.32 x 1,213.38 um. RTL, constraints and clock targets are those of
the base. The revision starts from the base's scan-stitched placed
netlist, so the scan chains keep their order, and from the base's macro
and pin positions, which the northern strip of the base never held. Only
the standard cells are placed again, and the clock trees, routing and
repair are redone. At the plan's measure the cells fill about 54% of the
reduced core that the macros leave at the start and 58.6% after repair.
Its sign-off uses the same limits, with a frozen comparison of logic, pins
and pin order against the base's placed netlist, and the project's pin
comparison holds the west, east and south edges to the base's final
layout.

The derivative's reduced revision gives up 68.04 um, 18 rows, for a die
of 2,153.28 x 1,277.64 um (run R22). Its cells fill 54.1% of the reduced
core that the macros leave at the start and 58.5% after repair.

9. ECO 1
========

9.1 Change
----------

ECO 1 adds the ``INPUT`` register with its lane exchange and raises the
``ID`` revision to 0x02 (interface section 6.4) in the 40-gate block, both
revisions. It is made on the routed layouts of release 1.2, which make
rebuilds from the committed RTL and scripts and checks against the sha256
figures of run R17 before anything is built on them. The RTL, bench and
model changes are patches in ``eco/``, applied to a copy in the build
folder, and the patched RTL's synthesized netlist is the ECO's synthesized
netlist for the sign-off.

9.2 Patch
---------

``scripts/eco_patch.py`` computes the patch from the start layout and the
patched RTL's netlist. Registers, SRAM outputs and inputs carry the same
names in both, so each net of either netlist gets a signature from 2^18
random values of them, biased in parts towards 0 and towards 1 so that wide
AND and OR terms such as the idle condition take both values. Every
register, clock gate, SRAM input and output whose function differs is an
endpoint of the patch. Endpoints whose cones hold logic that random values
rarely reach are settled by a SAT solver. The endpoints of ECO 1 are the
24 sample registers, ``FLAGS.CONFIG``, bits 0, 8 and 9 of the read data,
the enable of the configuration clock gate, and the new register.

The fan-in cone of each endpoint is copied from the new netlist, gate by
gate, until it meets a net of the layout with the same function: a
register, an input or SRAM output, or a gate's output on a net of at most
four loads that keeps within the fanout limit of 8 with the new load. A
larger net is taken only where copying its gate finds no room further back,
since every pin of a net that gains a load is routed again among held
wires. Gates whose outputs the change leaves without a load are swept, and
the endpoints are rewired to their new cones. ``INPUT`` is a scan flop on
the configuration clock and joins a chain of 450 flops next to its
neighbour, so the 15 core chains stay within one flop of each other.
Once ``INPUT`` has its site, its clock pin goes on the branch of the
configuration clock's tree whose driver lies nearest it and that keeps
within the fanout limit: a leaf 42 um away in the base and 33 um away in
the reduced revision, at the same depth as the other configuration
registers. Chosen before placement, the clock gate's own net had served,
and in the reduced revision, where ``INPUT`` found room only about
180 um from the gate, it missed the clock slew limit (190 ps against
150 ps, run R18).

The new gates are placed at the middle of the pins they connect, in free
sites under no held Metal1 or Metal2 wire, with a site spare on either
side, because the cells' pins are on Metal1 and the router reaches them from
Metal2. Gates that drive more than four loads or 100 um of net get their
stronger twin where the library has one, and a net of more than 400 um gets
a buffer at its head and one more for every 700 um; the lane select, from
``INPUT`` in the register file to the sample registers at the west edge,
is the one that needs two.

9.3 Routing
-----------

The router also moves the wires of neighbours and clock trunks when it
routes a few new nets. The changed nets, those of the new gates and those
of the layout that gain or lose a pin, are therefore routed in a scratch
copy in which every other net's wires are turned into special wiring,
which the router keeps as it is. Their routes are then spliced into the
patched layout, whose other nets keep their signed-off wires, clock trees
included. Fill is placed again in the rows, and fill that keeps its site
keeps its name.

9.4 Spare cells
---------------

The same ECO places 24 clusters of spare cells on a grid of 6 by 4 over the
rows, each with two inverters, two buffers, two NAND2, two NOR2, an AOI21,
an OAI21, a mux and a flop, their inputs tied low by four tie cells of
their own and their outputs open. They are named ``spare_CC_KIND_N``, one
list for both revisions, and are kept by ``dont_touch``. The spare flops
are on no chain and no clock. ``scripts/spare_cells.py`` measures them on
the final layout (runs R18 and R19, with the same figures).

+------------------------------------------+-------------------+-------------------+
| Figure                                   | Base              | Reduced           |
+==========================================+===================+===================+
| spare cells (of them tie cells)          | 384 (96)          | 384 (96)          |
+------------------------------------------+-------------------+-------------------+
| share of the placed cells                | 0.72%             | 0.72%             |
+------------------------------------------+-------------------+-------------------+
| area                                     | 4,223.9 um2       | 4,223.9 um2       |
+------------------------------------------+-------------------+-------------------+
| leakage, typical corner                  | 52.2 nW           | 52.2 nW           |
+------------------------------------------+-------------------+-------------------+
| largest distance from the rows to a      | 486.4 um          | 573.4 um          |
| spare gate                               |                   |                   |
+------------------------------------------+-------------------+-------------------+

The flop of each cluster is placed first, in the nearest free sites clear
of held Metal1 and Metal2, and the rest of the cluster gathers round it.
Where no such sites lie near a grid point, the cluster lands further off,
which leaves the largest distances of the table.

10. ECO 2
=========

10.1 Change
-----------

ECO 2 adds ``SCALE.BIN_SHIFT`` in bit 16 of ``SCALE`` and raises the ``ID``
revision to 0x03 (interface section 6.4) in the 40-gate block, both
revisions. With ``BIN_SHIFT`` set, the port's ``map_bin[4]`` is inverted;
the beat counter's bit 4 keeps its internal loads. ECO 2 is made in metal
only on the routed layouts of release 1.3, which make rebuilds from the
committed files with ECO 1's stage unchanged. Before anything is built on
them, ``make eco2-start-check`` compares their final DEFs with the sha256
figures of run R19 in ``tests/cases/bonito_release_1.3.sha256``, taken
from R19's build folder. The RTL, bench and model changes are patches in
``eco/eco2/``, applied on top of ECO 1's patched copy, and the patched
RTL's synthesized netlist is ECO 2's synthesized netlist for the
sign-off.

Metal only means that no cell is added, removed, moved or resized, fill
and tie cells included: the change is built from the spare cells that
ECO 1 placed (section 9.4), and only the wiring and the nets on their pins
change. The sign-off's frozen check holds each revision to that, with the
start's ports, pins, outline, placement, base layers and clock trees.

10.2 Patch
----------

``scripts/eco2_patch.py`` finds the difference between the start layout
and the patched RTL's netlist as ECO 1's patch does (section 9.2): net
signatures from random values of the registers, SRAM outputs and inputs,
with a SAT solver for what random values rarely reach. The endpoints of
ECO 2 are the new register ``bin_shift_q``, bits 8 and 16 of the read
data register and the port ``map_bin[4]``.

Each endpoint's new function is mapped onto the spare kinds (inverter,
buffer, NAND2, NOR2, AOI21, OAI21, mux2 and the reset flop). The script
searches for forms of at most four spare gates over nets that the layout
already has, proves each form equal to the new netlist's cone with the
SAT solver, and takes the form of least cost: 100 for each gate plus the
distance in um from the endpoint to the nearest free spares of the form's
kinds. Each gate then takes the nearest free spare of its kind. No tool
computes the patch. A used spare's inputs leave their tie
nets; its unused inputs stay tied.

- The register is the spare flop of cluster 12. Its reset pin goes on the
  nearest net of the core reset's tree with room, proved equal to the new
  register's reset, and its load on the ``SCALE`` write is a spare mux2 of
  cluster 08 that keeps the flop's value unless the write enable is set.
- Its clock pin goes on a net of the configuration clock's tree, chosen
  with the flop before routing. For each net of that tree with room within
  the fanout limit of 8, the script estimates the slew at the flop's pin at
  the slow corner from the driver's transition table at its load and the
  branch's wire (Metal2 and Metal3, with resistance and capacitance 11%
  above the flow's values), and takes the net of lowest estimate among
  those at 120 ps or less, a margin below the limit of 150 ps. A spare buffer of the cluster would have become the flop's own
  leaf where no net served; none was needed (table below).
- Full scan stays: the spare flop has no scan input, so a spare mux2 on its
  D, selected by ``scan_en``'s tree, takes the scan data of the flop ahead
  of it. The flop joins chain 8 before ``read_data_q[16]``, which now
  takes the new flop's output as its scan input, so chain 8 holds 451
  flops and the 15 core chains stay within one flop of each other.
- The read-back at bit 16 of 0x05 and the ID revision's bit 8 are new
  forms on the D inputs of ``read_data_q[16]`` and ``read_data_q[8]``.
- ``map_bin[4]`` is inverted by a NAND2 and a mux2 (an exclusive OR of the
  counter's bit and ``BIN_SHIFT``) on the branch to the output port only.

The reduced revision uses the same ten spare instances and the same forms
as the base: the script takes the base's list first and replays the base's
forms, mapped onto the reduced layout's nets, and proves them again there.

+-----------------------------------+----------------------------+----------------------------+
| Figure (``make eco2``, run R20)   | Base                       | Reduced                    |
+===================================+============================+============================+
| spares used                       | 10: flop 1, mux2 3, NAND2  | the same 10 instances      |
|                                   | 2, inverter 2, AOI21 1,    |                            |
|                                   | OAI21 1                    |                            |
+-----------------------------------+----------------------------+----------------------------+
| clock net of the flop, estimated  | ``clknet_0__00781_``, the  | ``clknet_leaf_3__00781_``, |
| slew at the slow corner           | tree's root buffer, 63.0   | a leaf, 70.1 ps            |
|                                   | ps                         |                            |
+-----------------------------------+----------------------------+----------------------------+
| estimated length of the clock     | 141 um                     | 77 um                      |
| branch                            |                            |                            |
+-----------------------------------+----------------------------+----------------------------+
| nearest leaf with room, refused   | ``clknet_leaf_3__00781_``, | none refused               |
|                                   | 124 um, 189.4 ps           |                            |
+-----------------------------------+----------------------------+----------------------------+
| nets changed (of them tie nets)   | 30 (7)                     | 30 (7)                     |
+-----------------------------------+----------------------------+----------------------------+
| tie nets left without a load      | 2                          | 2                          |
+-----------------------------------+----------------------------+----------------------------+
| held nets released                | 0                          | 0                          |
+-----------------------------------+----------------------------+----------------------------+

10.3 Routing
------------

Only the changed nets are routed, in a scratch copy in which every other
net's wires are special wiring that the router keeps, as in ECO 1
(section 9.3), and their routes are spliced back; clock trees keep their
signed-off wiring. A metal-only change may add no antenna diode, so the
router cures antenna faults with metal bridges alone. Where the router
leaves markers beside held wires, the held nets within reach of them may
be released and routed again, and each is named in the sign-off's goal of
``nets_rerouted``; neither revision needed it. Fill is not touched, since
no cell moves.

10.4 Spares used
----------------

The table lists each used spare with its cluster and place, the nets on
its pins with the routed length of each whole net in the final layout
(for a net of the start that gains a pin, its held wires included), and
the worst setup (slow corner) and
hold (fast corner) slack of the paths through it in function and shift
mode, from ``runs/eco2_base_spares.tsv`` and
``runs/eco2_reduced_spares.tsv``, which ``make eco2-report`` writes from
the final layouts and ``make eco2-paths`` (run R20). ``runs/eco2_base.png``
and ``runs/eco2_reduced.png`` show them.

Base revision:

+----------------------+----------+---------------------+----------------------------------------------+------------+
| Spare                | Kind     | Cluster; place (um) | Pin, net, routed length (um)                 | Setup /    |
|                      |          |                     |                                              | hold (ns)  |
+======================+==========+=====================+==============================================+============+
| ``spare_12_flop_11`` | flop     | 12; 1,555.68, 37.80 | D ``eco2_scan_d`` 50.1; CLK                  | +1.600 /   |
|                      |          |                     | ``clknet_0__00781_`` 435.2; RESET_B          | +0.440     |
|                      |          |                     | ``net6414`` 56.5; Q                          |            |
|                      |          |                     | ``eco2_u_reg_file_bin_shift_q`` 1,316.5      |            |
+----------------------+----------+---------------------+----------------------------------------------+------------+
| ``spare_12_mux2_10`` | mux2     | 12; 1,584.00, 56.70 | A0 ``eco2_form_1_1`` 363.3; A1               | +1.333 /   |
|                      |          |                     | ``u_reg_file.read_data_q[13]`` 71.3; S       | +0.256     |
|                      |          |                     | ``scan_enable_tree_0_557_net`` 103.9; X      |            |
|                      |          |                     | ``eco2_scan_d`` 50.1                         |            |
+----------------------+----------+---------------------+----------------------------------------------+------------+
| ``spare_08_mux2_10`` | mux2     | 08; 1,269.60, 11.34 | A0 ``eco2_u_reg_file_bin_shift_q`` 1,316.5;  | +1.333 /   |
|                      |          |                     | A1 ``net9709`` 732.9; S ``_02641_`` 657.7; X | +0.731     |
|                      |          |                     | ``eco2_form_1_1`` 363.3                      |            |
+----------------------+----------+---------------------+----------------------------------------------+------------+
| ``spare_12_nand2_5`` | NAND2    | 12; 1,582.56, 37.80 | A ``eco2_u_reg_file_bin_shift_q`` 1,316.5; B | +5.653 /   |
|                      |          |                     | ``net10309`` 158.5; Y ``eco2_form_2_1`` 13.0 | +0.478     |
+----------------------+----------+---------------------+----------------------------------------------+------------+
| ``spare_12_inv_0``   | inverter | 12; 1,554.72, 26.46 | A ``_38775_`` 97.0; Y ``eco2_form_2_2`` 53.1 | +1.552 /   |
|                      |          |                     |                                              | +0.366     |
+----------------------+----------+---------------------+----------------------------------------------+------------+
| ``spare_12_oai21_9`` | OAI21    | 12; 1,585.92, 49.14 | A1 ``_01286_`` 273.7; A2 ``eco2_form_2_1``   | +1.552 /   |
|                      |          |                     | 13.0; B1 ``eco2_form_2_2`` 53.1; Y           | +0.366     |
|                      |          |                     | ``eco2_form_2_3`` 45.5                       |            |
+----------------------+----------+---------------------+----------------------------------------------+------------+
| ``spare_12_aoi21_8`` | AOI21    | 12; 1,548.48, 11.34 | A1 ``net10311`` 188.9; A2 ``net2855`` 268.9; | +0.879 /   |
|                      |          |                     | B1 ``eco1_21327`` 131.6; Y ``eco2_form_3_1`` | +0.449     |
|                      |          |                     | 30.9                                         |            |
+----------------------+----------+---------------------+----------------------------------------------+------------+
| ``spare_12_inv_1``   | inverter | 12; 1,543.20, 37.80 | A ``eco2_form_3_1`` 30.9; Y                  | +0.879 /   |
|                      |          |                     | ``eco2_form_3_2`` 75.5                       | +0.449     |
+----------------------+----------+---------------------+----------------------------------------------+------------+
| ``spare_17_nand2_5`` | NAND2    | 17; 1,761.60,       | A ``eco2_u_reg_file_bin_shift_q`` 1,316.5; B | +1.600 /   |
|                      |          | 793.80              | ``net75`` 413.0; Y ``eco2_form_4_1`` 24.3    | +0.552     |
+----------------------+----------+---------------------+----------------------------------------------+------------+
| ``spare_17_mux2_10`` | mux2     | 17; 1,763.04,       | A0 ``eco2_u_reg_file_bin_shift_q`` 1,316.5;  | +1.600 /   |
|                      |          | 816.48              | A1 ``eco2_form_4_1`` 24.3; S ``net75``       | +0.517     |
|                      |          |                     | 413.0; X ``eco2_form_4_2`` 373.9             |            |
+----------------------+----------+---------------------+----------------------------------------------+------------+

Reduced revision:

+----------------------+----------+---------------------+----------------------------------------------+------------+
| Spare                | Kind     | Cluster; place (um) | Pin, net, routed length (um)                 | Setup /    |
|                      |          |                     |                                              | hold (ns)  |
+======================+==========+=====================+==============================================+============+
| ``spare_12_flop_11`` | flop     | 12; 1,768.80, 30.24 | D ``eco2_scan_d`` 60.2; CLK                  | +1.213 /   |
|                      |          |                     | ``clknet_leaf_3__00781_`` 200.2; RESET_B     | +0.384     |
|                      |          |                     | ``net13983`` 144.9; Q                        |            |
|                      |          |                     | ``eco2_u_reg_file_bin_shift_q`` 728.5        |            |
+----------------------+----------+---------------------+----------------------------------------------+------------+
| ``spare_12_mux2_10`` | mux2     | 12; 1,725.60, 52.92 | A0 ``eco2_form_1_1`` 455.9; A1               | +0.843 /   |
|                      |          |                     | ``u_reg_file.read_data_q[13]`` 190.7; S      | +0.185     |
|                      |          |                     | ``net17945`` 111.9; X ``eco2_scan_d`` 60.2   |            |
+----------------------+----------+---------------------+----------------------------------------------+------------+
| ``spare_08_mux2_10`` | mux2     | 08; 1,274.88, 49.14 | A0 ``eco2_u_reg_file_bin_shift_q`` 728.5; A1 | +0.843 /   |
|                      |          |                     | ``net10514`` 724.2; S ``net3005`` 679.9; X   | +0.655     |
|                      |          |                     | ``eco2_form_1_1`` 455.9                      |            |
+----------------------+----------+---------------------+----------------------------------------------+------------+
| ``spare_12_nand2_5`` | NAND2    | 12; 1,729.92, 30.24 | A ``eco2_u_reg_file_bin_shift_q`` 728.5; B   | +4.277 /   |
|                      |          |                     | ``_38505_`` 163.7; Y ``eco2_form_2_1`` 87.2  | +0.525     |
+----------------------+----------+---------------------+----------------------------------------------+------------+
| ``spare_12_inv_0``   | inverter | 12; 1,783.68, 30.24 | A ``_38775_`` 34.4; Y ``eco2_form_2_2`` 30.5 | +2.565 /   |
|                      |          |                     |                                              | +0.358     |
+----------------------+----------+---------------------+----------------------------------------------+------------+
| ``spare_12_oai21_9`` | OAI21    | 12; 1,795.68, 11.34 | A1 ``_01286_`` 377.5; A2 ``eco2_form_2_1``   | +2.565 /   |
|                      |          |                     | 87.2; B1 ``eco2_form_2_2`` 30.5; Y           | +0.358     |
|                      |          |                     | ``eco2_form_2_3`` 34.9                       |            |
+----------------------+----------+---------------------+----------------------------------------------+------------+
| ``spare_12_aoi21_8`` | AOI21    | 12; 1,810.08, 26.46 | A1 ``net10676`` 401.1; A2 ``_23047_`` 636.7; | +1.020 /   |
|                      |          |                     | B1 ``eco1_21327`` 344.0; Y ``eco2_form_3_1`` | +0.532     |
|                      |          |                     | 19.3                                         |            |
+----------------------+----------+---------------------+----------------------------------------------+------------+
| ``spare_12_inv_1``   | inverter | 12; 1,793.76, 30.24 | A ``eco2_form_3_1`` 19.3; Y                  | +1.020 /   |
|                      |          |                     | ``eco2_form_3_2`` 324.8                      | +0.532     |
+----------------------+----------+---------------------+----------------------------------------------+------------+
| ``spare_17_nand2_5`` | NAND2    | 17; 1,949.28, 30.24 | A ``eco2_u_reg_file_bin_shift_q`` 728.5; B   | +0.723 /   |
|                      |          |                     | ``net19266`` 909.1; Y ``eco2_form_4_1``      | +0.824     |
|                      |          |                     | 122.8                                        |            |
+----------------------+----------+---------------------+----------------------------------------------+------------+
| ``spare_17_mux2_10`` | mux2     | 17; 1,838.88, 15.12 | A0 ``eco2_u_reg_file_bin_shift_q`` 728.5; A1 | +0.723 /   |
|                      |          |                     | ``eco2_form_4_1`` 122.8; S ``net19266``      | +0.697     |
|                      |          |                     | 909.1; X ``eco2_form_4_2`` 895.9             |            |
+----------------------+----------+---------------------+----------------------------------------------+------------+

The spare check (``make eco2-spares``) counts the spares that remain and
their largest distance from the rows: 374 spares remain in both revisions (23 flops, 21 mux2, 46 inverters,
46 NAND2, 48 NOR2, 48 buffers, 23 AOI21, 23 OAI21 and the 96 tie cells),
and the largest distance from a point of the rows to a free spare of any
kind stays 486.4 um (base) and 573.4 um (reduced), as in release 1.3
(design review, finding R-2). Taken kind by kind the distances are larger:
up to 758.2 um (base) and 699.3 um (reduced) to the nearest free mux2, and
about 490 to 610 um for the other kinds (run R20).

10.5 Timing of the new paths
----------------------------

``make eco2-paths`` times each path that ECO 2 makes on the final layout
with the sign-off's copy of the cell Liberty and its extraction, in both
modes at the slow corner (setup) and the fast corner (hold). The table
gives the worst slack of each in ns, setup / hold, from run R20. In shift
mode the data input of the new flop sees both the scan data and the write
path through the load mux, since ``scan_en`` is not held there; the row
"into ``BIN_SHIFT``, shift" gives the worst of both and the row below it
the scan path alone.

+--------------------------------------------+-------+-------------------+-------------------+
| Path                                       | Mode  | Base              | Reduced           |
+============================================+=======+===================+===================+
| beat counter bit 4 to ``map_bin[4]``       | func  | +2.342 / +0.517   | +0.723 / +0.858   |
| (3.8 ns output budget)                     |       |                   |                   |
+--------------------------------------------+-------+-------------------+-------------------+
| ``BIN_SHIFT`` to ``map_bin[4]``            | func  | +1.600 / +0.671   | +1.213 / +0.697   |
+--------------------------------------------+-------+-------------------+-------------------+
| write of ``BIN_SHIFT``                     | func  | +1.333 / +0.731   | +0.843 / +0.655   |
+--------------------------------------------+-------+-------------------+-------------------+
| ``BIN_SHIFT`` to its read-back, bit 16     | func  | +5.700 / +0.478   | +5.570 / +0.525   |
+--------------------------------------------+-------+-------------------+-------------------+
| ``ID`` revision bit 8 to the read data     | func  | +0.879 / +0.449   | +1.020 / +0.532   |
+--------------------------------------------+-------+-------------------+-------------------+
| both paths to ``map_bin[4]``               | shift | +32.917 / +0.517  | +32.040 / +0.697  |
+--------------------------------------------+-------+-------------------+-------------------+
| into ``BIN_SHIFT``, shift                  | shift | +2.224 / +0.256   | +0.843 / +0.185   |
+--------------------------------------------+-------+-------------------+-------------------+
| scan into ``BIN_SHIFT``                    | shift | +38.286 / +0.256  | +38.336 / +0.185  |
+--------------------------------------------+-------+-------------------+-------------------+
| out of ``BIN_SHIFT``, shift                | shift | +37.017 / +0.440  | +36.887 / +0.384  |
+--------------------------------------------+-------+-------------------+-------------------+
| scan out of ``BIN_SHIFT``                  | shift | +37.402 / +0.440  | +37.654 / +0.384  |
+--------------------------------------------+-------+-------------------+-------------------+

The write of ``BIN_SHIFT`` and the read of ``ID`` are register crossings
from ``clk_reg``, held to the 8.333 ns maximum delay of the crossing
(section 5); the base's worst shift-mode setup, +0.879 ns, is the ``ID``
bit's path through the two spares of cluster 12, and the reduced
revision's, +0.843 ns, the write of ``BIN_SHIFT``.

The same run gives the clock slew at the new flop's clock pin and the
worst slack into the 31 registers of the configuration clock. Before the
change the figures are those of the same script on the release 1.3
layouts with the extraction of R19's sign-off, over the 30 registers of
that clock then.

+----------------------------------------------+-------------------+-------------------+
| Figure                                       | Base              | Reduced           |
+==============================================+===================+===================+
| clock slew at ``spare_12_flop_11/CLK``,      | 60.4 ps / 27.0 ps | 58.4 ps / 25.1 ps |
| slow / fast corner (limit 150 ps)            |                   |                   |
+----------------------------------------------+-------------------+-------------------+
| hold into the configuration registers,       | +0.165 / +0.158   | +0.122 / +0.122   |
| shift mode, fast corner, before / after (ns) |                   |                   |
+----------------------------------------------+-------------------+-------------------+
| setup into the configuration registers,      | +1.206 / +1.150   | +1.631 / +0.843   |
| shift mode, slow corner, before / after (ns) |                   |                   |
+----------------------------------------------+-------------------+-------------------+

The base's hold into the configuration registers is 7 ps lower after
the change, at ``range_start_q[8]``, whose worst path runs through no
spare. The new flop is one more load on the root buffer of that clock's
tree, which is the likely cause; it was not measured apart. The sign-off's clock
check measures the worst clock slew of each layout at the typical corner,
86.6 ps (base) and 69.4 ps (reduced), both at pins that ECO 2 does not
touch, as in release 1.3.

11. ECO 3
=========

11.1 Change
-----------

ECO 3 repairs the overrun decision of the derotator and sets the ``ID``
revision to 0x06 (interface sections 6.3 and 6.4) in the 40-gate block,
both revisions, which makes stepping 4. The derivative takes the same
repair of its RTL and is laid out again (section 6.4).

A pass of the derotator issues its slots to a pipeline of six stages, and
the corner turn takes the pulse of each profile that it writes from the
pass that is running at that moment. Up to stepping 3 the pass of pulse 0
ended when its last slot was issued. When pulse 1 became ready before that
slot's profile was written, the pass of pulse 1 started, the frame was
kept, and the last profile of pulse 0 went into pulse 1's half of its
corner-turn word, where pulse 1 overwrote it. The repaired derotator
counts a pass as busy while its slots are in the pipeline: the drop, the
start of the next pass and the commit of a frame take the OR of the pass
flag and the enable of the derotator's clock gate, which is high while a
slot is issued or in flight. Pulse 1 found with pulse 0's pass busy drops
the frame, as section 6.3 of the interface states. No other pass can
start while slots of the one before are in flight: only the pass of pulse
0 waits for the reader, and every other pass starts at least 2,048 cycles
after the one before, which ends within 32 x ``GATES`` cycles and six
more for its pipeline. The gate, hypothesis and data of a write come down
the pipeline with the slot, so every value of a corner-turn write now
belongs to the slot that made the profile. With the map sink
ready the pass of pulse 0 ends about 1,480 cycles (40 gates) and 1,000
cycles (48 gates) before pulse 1, so a few more cycles of pass change no
timing of the frame.

The repair is ``eco/eco3/derotator.patch``. It applies to ``rtl/`` as it
is, since ECO 1 and ECO 2 leave the derotator alone; the 40-gate block
takes it on top of ECO 2's patched copy, with ``eco/eco3/rtl.patch`` for
the revision, and the derivative takes it alone. ``rtl/`` keeps release
1.2's content, because the 40-gate block's steppings are made from its
layouts. An earlier form of the repair (the pipeline's valid flags
instead of the clock-gate enable) synthesized the derivative to 49,512
cells, 12 over the sign-off's bound of 1.5 times the estimate; the form
taken gives 49,262.

The revision is 0x06, not 0x04, so that the change stays near the register
file. From 0x03, revision 0x06 returns bit 8 to ECO 1's read-back net and
sets bit 10 with the AOI21 and inverter that ECO 2 had used for bit 8.
Revision 0x04 also needs bit 9 cleared on the register crossing's read
path, which no free spare near the register file could carry; the patch
put it on mux2s of clusters 20 and 21 and the crossing missed its 8.333 ns
by 0.315 ns.

ECO 3 is made in metal only on the routed layouts of release 1.4, which
``make`` rebuilds with the stages of ECO 1 and ECO 2 unchanged.
``make eco3-start-check`` compares their final DEFs with the sha256 of run
R21 in ``tests/cases/bonito_release_1.4.sha256`` before anything is built
on them.

11.2 Patch
----------

``scripts/eco2_patch.py`` takes the difference between the start layout
and the patched RTL's netlist as for ECO 2 (section 10.2), with four
additions that ECO 3 passes to it:

- The register that ECO 2 put on a spare flop (``bin_shift_q`` on
  ``spare_12_flop_11``) takes the spare's name in the new netlist, so
  that both netlists see the same register.
- The flag ``pass_active_q`` is widened by an OR with the net on the
  clock gate's enable pin. The script follows the flag through buffers
  and inverters to the logic inputs that it reaches, and tries these
  inputs in sets, smallest first, until every register input behind them
  has the new netlist's function with the OR on that set. Each of those
  21 register inputs is then proved equal by the SAT solver. The set is
  three inputs in both revisions, and the OR is a NOR2 and an inverter of
  the cluster nearest them, fed by the flag's buffered copy at the loads.
- The nets that ECO 2's forms read are offered to every form search.
- ECO 2's two gates of bit 8 go back to the stock, since bit 8 returns to
  ECO 1's net, and the search finds them nearest for bit 10.

+---------------------------------+----------------------------------------------+----------------------------------------------+
| Figure (``make eco3``, run R22) | Base                                         | Reduced                                      |
+=================================+==============================================+==============================================+
| spares                          | ``spare_16_nor2_6``, ``spare_16_inv_0`` new; | the same four instances                      |
|                                 | ``spare_12_aoi21_8``, ``spare_12_inv_1``     |                                              |
|                                 | taken over from ECO 2                        |                                              |
+---------------------------------+----------------------------------------------+----------------------------------------------+
| OR-in loads                     | ``_42681_/B_N``, ``_78244_/A``,              | the same three pins                          |
|                                 | ``_42676_/A``                                |                                              |
+---------------------------------+----------------------------------------------+----------------------------------------------+
| bit 10 of the read data         | inv(aoi21(``net10312``, ``net2855``, old D)) | inv(aoi21(``net10676``, ``net11601``, old D))|
+---------------------------------+----------------------------------------------+----------------------------------------------+
| bit 8 of the read data          | ``eco1_21327``, ECO 1's net                  | ``eco1_21327``                               |
+---------------------------------+----------------------------------------------+----------------------------------------------+
| nets routed, ties included      | 13                                           | 13                                           |
+---------------------------------+----------------------------------------------+----------------------------------------------+
| nets left without a load        | 2 (ECO 2's outputs of the two gates)         | 2                                            |
+---------------------------------+----------------------------------------------+----------------------------------------------+
| held nets released by the route | 15                                           | 0                                            |
+---------------------------------+----------------------------------------------+----------------------------------------------+

11.3 Routing
------------

The changed nets are routed with every other wire held, as in section
10.3. In the base one marker stayed in the derotator's region, and the
route released the 15 held nets within 2 um of it, among them the root
net of the derotator's gated clock (``clknet_0__00783_``) and the leaf
``clknet_leaf_2_clk_core``; they count in the base's ``nets_rerouted``
goal of 30. The frozen check keeps the clock trees' cells, places and
sinks, and the sign-off times the layout with the clock nets as routed.
The reduced revision's route released none.
