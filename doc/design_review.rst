.. ==========================================================================
.. design_review.rst
.. Review findings of the plan and their coverage
.. ==========================================================================

==============================
Bonito-RDP design review
==============================

1. Findings
===========

The plan was reviewed against the requirements before design work, with
concrete cases worked through it: area and pin counts against the
floorplan, timing budgets, clock and power plans, and the design's own
hazards. A second reading added cases R2-1 to R2-3. The table gives each
failing case, its severity, the fix and the testbench run or flow run that
covers it. Run names are the testbench's ``+test`` values.

+-------+----------+---------------------------------------+---------------------------------------+-----------------------------+
| No.   | Severity | Failing case                          | Fix                                   | Covered by                  |
+=======+==========+=======================================+=======================================+=============================+
| DR-1  | high     | A toggle handshake across the         | Level four-phase request and          | ``reset_core``,             |
|       |          | register crossing left the sides out  | acknowledge, each synchronized and    | ``reset_reg``               |
|       |          | of step after a reset of one side     | reset low                             |                             |
|       |          | alone, losing or repeating accesses   |                                       |                             |
+-------+----------+---------------------------------------+---------------------------------------+-----------------------------+
| DR-2  | high     | The outline assumed 14.5 um2 a cell;  | Core sized as macro area plus twice   | synthesis and floorplan     |
|       |          | with scan flops at 63.5 um2 the base  | the measured scan-inserted cell area  | runs, utilization check     |
|       |          | would start at 68% utilization        |                                       |                             |
+-------+----------+---------------------------------------+---------------------------------------+-----------------------------+
| DR-3  | high     | The east column could not hold the    | Column of about 460 um, bank mux and  | placement and global route  |
|       |          | FFT and every bus from channel A      | FFT input stage in channel A, tracks  | runs with congestion map    |
|       |          |                                       | reserved                              |                             |
+-------+----------+---------------------------------------+---------------------------------------+-----------------------------+
| DR-4  | high     | A configuration write just after a    | Configuration applied only while      | ``config``                  |
|       |          | stop changed the frame still in the   | stopped and idle, otherwise rejected  |                             |
|       |          | back end                              | and flagged; idle status bit          |                             |
+-------+----------+---------------------------------------+---------------------------------------+-----------------------------+
| DR-5  | high     | After an abort the delay line stayed  | Every abort runs the start sequence   | ``sync``                    |
|       |          | out of phase for all later frames     | again                                 |                             |
+-------+----------+---------------------------------------+---------------------------------------+-----------------------------+
| DR-6  | medium   | The frame figure with all idle cycles | Figure taken with the idle cycles     | ``workload``, ``worst``     |
|       |          | inside the frame read about 77,000    | after the frame; separate no-overrun  |                             |
|       |          |                                       | run with them inside                  |                             |
+-------+----------+---------------------------------------+---------------------------------------+-----------------------------+
| DR-7  | medium   | Swapping banks on the pulse strobe    | Banks swap and the derotator starts   | ``workload``, ``edges``     |
|       |          | sent block 7 to the wrong bank at 56  | when the block-7 drain ends           |                             |
|       |          | gates                                 |                                       |                             |
+-------+----------+---------------------------------------+---------------------------------------+-----------------------------+
| DR-8  | medium   | An idle cycle per transform or a      | No idle cycle between transforms,     | ``worst``, ``stalls``       |
|       |          | one-beat output turned the reader's   | output buffer of four beats or more,  |                             |
|       |          | margin negative                       | pulse-0 writer waits for the reader   |                             |
+-------+----------+---------------------------------------+---------------------------------------+-----------------------------+
| DR-9  | medium   | At 56 gates a seventh bank fitted in  | Seventh bank joins row 4, code store  | not applicable at 40 gates  |
|       |          | no macro row                          | moves to the main band                |                             |
+-------+----------+---------------------------------------+---------------------------------------+-----------------------------+
| DR-10 | medium   | The plan's utilization and the        | Definition stated; own script         | floorplan check in CI       |
|       |          | sign-off figure differ by the macros  | measures it; both figures reported    |                             |
+-------+----------+---------------------------------------+---------------------------------------+-----------------------------+
| R2-1  | high     | A reset of one side cleared the held  | Held address, data, direction and     | reset sweeps in             |
|       |          | read data or address while the other  | read data have no reset and are not   | ``reset_core`` and          |
|       |          | side still used it                    | loaded during reset                   | ``reset_reg``               |
+-------+----------+---------------------------------------+---------------------------------------+-----------------------------+
| R2-2  | medium   | A core reset during a code read can   | Code undefined after every core       | ``reset_core`` reloads the  |
|       |          | disturb the code memory, and nothing  | reset; software reloads it before     | code; see section 2         |
|       |          | required a reload                     | start                                 |                             |
+-------+----------+---------------------------------------+---------------------------------------+-----------------------------+
| R2-3  | medium   | A stop just after the last sample     | The last pair commits the frame;      | ``edges``                   |
|       |          | could halt the block-7 drain and lose | later stops and aborts leave its      |                             |
|       |          | a complete frame                      | drain and bank swap running           |                             |
+-------+----------+---------------------------------------+---------------------------------------+-----------------------------+

2. Open points
==============

The testbench cannot disturb the code memory during a core reset, because
it does not reach inside the design. R2-2 is therefore covered only by the
rule in the interface document and by the reload that every run performs
after a core reset.
