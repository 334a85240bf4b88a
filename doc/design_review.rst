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
hazards. A second reading added cases R2-1 to R2-3. Findings F-1 to F-5
concern the implementation, its sign-off configuration and its documents,
and were entered after the base revision's sign-off. Findings H-1 to H-3
concern the hand-off views and the test program, and were entered after
release 1.0, when its views were read as the SoC's tools read them. The table gives each
failing case, its severity, the fix and the testbench run or flow run that
covers it. Names in code font are the testbench's ``+test`` values, and R
with a number names a run record.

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
| F-1   | medium   | Sign-off held ``scan_en`` at 0 in     | Shift mode holds only ``test_mode``   | run R10, figures in section |
|       |          | func and at 1 in shift, so the change | by case analysis and gives            | 2                           |
|       |          | between shift and capture was never   | ``scan_en`` an input budget of 10 ns  |                             |
|       |          | timed. The flow timed ``scan_en``     | of the 40 ns period against the mean  |                             |
|       |          | against ``clk_core`` with the sample  | arrival of ``clk_core``, for setup    |                             |
|       |          | budget of 3.3 ns from the port's      | and hold. The flow builds the tree    |                             |
|       |          | clock edge, so hold needed delay      | for that hold requirement and a 30 ns |                             |
|       |          | cells at its root, and repair built a | setup bound                           |                             |
|       |          | tree of 26 buffer levels (1,236       |                                       |                             |
|       |          | cells, 9,226 um2)                     |                                       |                             |
+-------+----------+---------------------------------------+---------------------------------------+-----------------------------+
| F-2   | low      | The port-clock script                 | The script, now                       | clocks check of the         |
|       |          | (``scripts/port_clocks.tcl``) judged  | ``scripts/clock_report.tcl``, only    | sign-off, R12               |
|       |          | the skew of the port registers again, | reports the insertion delay and skew  |                             |
|       |          | which the sign-off already judges     | of each clock at each corner. The     |                             |
|       |          |                                       | README row takes the sign-off's       |                             |
|       |          |                                       | figure                                |                             |
+-------+----------+---------------------------------------+---------------------------------------+-----------------------------+
| F-3   | low      | The README gave the register clock    | The README gives the worst slack of   | sign-off reports of R12     |
|       |          | and the interface budgets as met,     | each interface from the sign-off      |                             |
|       |          | with no figure                        | report, for both revisions            |                             |
+-------+----------+---------------------------------------+---------------------------------------+-----------------------------+
| F-4   | low      | The size was given as the estimate of | The specification restates the size   | synthesis of R12 and the    |
|       |          | about 33,000 cells, and the README    | per unit as measured at 40 gates, and | unit count of a synthesis   |
|       |          | gave nine SRAMs, where 40 gates give  | the README gives eight SRAMs          | with the units kept;        |
|       |          | 45,833 cells and eight SRAMs          |                                       | specification, section 2.6  |
+-------+----------+---------------------------------------+---------------------------------------+-----------------------------+
| F-5   | medium   | The integration notes gave the whole  | The notes share the limit: 0.5% of    | IR check of the sign-off,   |
|       |          | 2% static drop to the block, although | VDD for the block and 1.5% for the    | R12; integration            |
|       |          | the drops of the block's grid and the | SoC's grid down to the TopMetal2      | notes, section 4.3          |
|       |          | SoC's grid add                        | straps, with the block's measured     |                             |
|       |          |                                       | drop against its share                |                             |
+-------+----------+---------------------------------------+---------------------------------------+-----------------------------+
| H-1   | high     | The hand-off SDCs were copies of the  | The views stage writes each mode's    | views check, parts          |
|       |          | committed constraints. A timer        | SDC as plain SDC from the committed   | ``constraints`` (plain SDC) |
|       |          | without the sign-off installed stops  | one, read as the sign-off reads it:   | and ``handoff`` (nine       |
|       |          | at their first line, which sources    | no source, condition or variable;     | interface slacks in a plain |
|       |          | the sign-off's helper; without it no  | port budgets against a named register | OpenSTA session against the |
|       |          | port gets a delay, and the functional | clock pin; case analysis, propagated  | sign-off's, within          |
|       |          | file gives the layout flow's          | clocks, derate and every exception    | max(50 ps, 3%)); run R14.   |
|       |          | constraints with ideal clocks and     | with its reason. ``bonito.sdc`` is no | Both parts fail on the 1.0  |
|       |          | ``scan_en`` free                      | longer a view                         | SDCs                        |
+-------+----------+---------------------------------------+---------------------------------------+-----------------------------+
| H-2   | high     | The abstract obstructed Metal1 to     | Obstructions derived from the final   | views check, part           |
|       |          | TopMetal1 over the whole outline, so  | database: Metal1 to Metal5 blocked    | ``abstract`` (clearance of  |
|       |          | every signal pin and every supply     | except a window of the layer's widest | each pin and access strip,  |
|       |          | strap lay under an obstruction of its | spacing around each signal pin and    | cover, TopMetal1 wiring,    |
|       |          | own layer                             | its strip to the edge; TopMetal1      | nothing on TopMetal2); run  |
|       |          |                                       | blocked only where the block wires    | R14. Fails on the 1.0       |
|       |          |                                       | it besides the straps                 | abstract                    |
+-------+----------+---------------------------------------+---------------------------------------+-----------------------------+
| H-3   | medium   | In shift mode both clocks come from   | The integration notes (section 7.2)   | no check of the test        |
|       |          | one tester source and the crossings   | state the capture rule: one clock a   | program here; the sign-off  |
|       |          | have no hold check, yet nothing said  | capture cycle, or the crossing        | checks that the exception   |
|       |          | how the test program captures across  | captures masked. The comment above    | carries its reason (R14)    |
|       |          | the domains; a capture with both      | the exception in ``shift.sdc`` names  |                             |
|       |          | clocks would launch ``clk_reg`` data  | the rule, and the notes list what     |                             |
|       |          | about 0.5 ns before ``clk_core``      | shift mode leaves untimed. The        |                             |
|       |          | captures it                           | constraint is unchanged               |                             |
+-------+----------+---------------------------------------+---------------------------------------+-----------------------------+

2. The 48-gate derivative
=========================

The plan of the derivative ``bonito48`` was reviewed before any of its
files were written, and its floorplan and macro arrangement once more
before its first layout, by a reader who had only the requirements and
the floorplan plan. The first table gives the findings on the plan (DV),
the second those on the floorplan (FR). Each check that the first table
names was seen to fail once on a bad input, as its last column says.

+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| No.  | Severity | Failing case                      | Fix                               | Covered by, and seen to fail      |
+======+==========+===================================+===================================+===================================+
| DV-1 | high     | The gate count is a parameter     | A design file of the derivative,  | The 48-gate bench on a copy of    |
|      |          | with a default of 40, and no      | ``designs/bonito48.json``, with   | the RTL fixed at 40 gates stops   |
|      |          | bench or sign-off run overrides   | ``BONITO_GATES`` = 48 for RTL and | with "ID gives 40 gates, the      |
|      |          | it. The derivative's bench,       | bench. The top's default comes    | bench was built for 48". CI's     |
|      |          | coverage, mutants and RTL proof   | from the define, 40 when unset.   | comparison shows the 40-gate      |
|      |          | would all run on 40 gates.        | Cases, equivalence references and | synthesized netlist unchanged     |
|      |          |                                   | synthesis take the same define.   | (sha256 8e3299f1...40d4).         |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| DV-2 | high     | Per-revision files named by       | Every file of the derivative is   | ``make checkout-unchanged`` at    |
|      |          | revision alone: the derivative    | named by its block                | the end of ``make signoff``.      |
|      |          | would read the 40-gate reduced    | (``bonito48_reduced.toml``,       | A derivative feed-point run       |
|      |          | goal and frozen start, and its    | ``bonito48_base.power.toml``),    | writing ``signoff/base.power.     |
|      |          | feed points would overwrite the   | builds in ``build/bonito48``, and | toml`` failed it with             |
|      |          | 40-gate block's.                  | its views name the cell bonito48. | "committed files changed".        |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| DV-3 | high     | The 40-gate outline has 95 um2    | Choices for nine macros in        | ``make release-1.1-hashes`` in    |
|      |          | of margin to its goal, and a      | branches that the 40-gate build   | CI. A pin pitch of 4.62 um in     |
|      |          | shared flow edit could move it    | does not take. CI compares the    | place of 4.2 failed it on         |
|      |          | unseen until a release run.       | 40-gate synthesized netlist and   | ``3_place.def``.                  |
|      |          |                                   | placed DEF with release 1.1's     |                                   |
|      |          |                                   | sha256 figures.                   |                                   |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| DV-4 | medium   | CI covering the derivative only   | CI runs the 40-gate list for the  | CI's list and time in run R17.    |
|      |          | through synthesis and its lock    | derivative, with both placements  |                                   |
|      |          | and design checks.                | side by side.                     |                                   |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| DV-5 | medium   | No outline goal, and a floorplan  | ``die_area_um2`` at most          | The sign-off's goals check, and   |
|      |          | check of 45 to 56% that a 45%     | 2,914,000 um2 in the locked       | the floorplan check: an outline   |
|      |          | start (about 3.3 mm2) passes.     | limits. The floorplan check holds | sized with 2.25 times the cell    |
|      |          |                                   | the base to the outline rule and  | area started at 43.9% and failed  |
|      |          |                                   | a start of 49 to 51%.             | it, though it read 46.1% after    |
|      |          |                                   |                                   | repair.                           |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+

The floorplan findings refer to the plan of specification section 6.4 as
it stood before the fixes, with a slot of 74.88 um sized from the nets of
banks 4 and 5 alone.

+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| No.  | Severity | Failing case                      | Fix                               | Covered by                        |
+======+==========+===================================+===================================+===================================+
| FR-1 | high     | The slot's 187 tracks were all    | The slot also counts the 38 nets  | R15: the probe overflows by 20    |
|      |          | taken by the 187 nets of banks 4  | between the derotator and the     | tracks at the slot's mouths and   |
|      |          | and 5, while the profile bus from | corner turn (222 nets in all) and | none on the west margin; R16:     |
|      |          | the derotator to the writer also  | leaves a third of its tracks      | routing with no violation.        |
|      |          | crosses it: at least 220 nets.    | spare, like channel A: 133.44 um. |                                   |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| FR-2 | medium   | The main band's free area could   | The band box is stated: the       | The floorplan stage's report      |
|      |          | not be reproduced; as drawn, the  | core's width from the south edge  | (932,363 um2 for 557,276 um2 of   |
|      |          | band alone held its cells at 68%. | to the foot of row 2, less        | cells, 59.8%) and the placement   |
|      |          |                                   | macros, halos and slot, east      | of R15.                           |
|      |          |                                   | column included.                  |                                   |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| FR-3 | medium   | Bank 1 at x = 807.52 um would lie | None needed: the floorplan script | The final DEF of R16.             |
|      |          | off the 0.48 um track grid.       | rounds every macro origin up to   |                                   |
|      |          |                                   | the site grid, and bank 1 stands  |                                   |
|      |          |                                   | at 807.84 um.                     |                                   |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| FR-4 | medium   | The six banks hold one frame, so  | None needed: interface section    | The bench's ``overrun`` run at    |
|      |          | a map held low too long overwrites| 6.3 drops the next frame whole,   | both gate counts.                 |
|      |          | unread data.                      | sets ``FLAGS.OVERRUN`` and counts |                                   |
|      |          |                                   | it in ``FRAMES``.                 |                                   |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| FR-5 | low      | The bank select drives 384 mux    | No RTL change. With the slot the  | R15 (+0.719 ns on the bank-4      |
|      |          | inputs, and a weak driver, not    | path met before repair, and the   | read to stage 0, ideal clocks)    |
|      |          | the detour alone, made the        | repair after the tree sizes the   | and the sign-off of R16.          |
|      |          | trial's -1.636 ns.                | drivers.                          |                                   |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| FR-6 | low      | With 0.42 um vertical pitches,    | None needed: the floorplan script | R16 routing.                      |
|      |          | as one flow setup has them,       | makes 0.48 x 0.42 um tracks on    |                                   |
|      |          | channel A would need 203.6 um.    | Metal1 to Metal5, the pitches the |                                   |
|      |          |                                   | channel sizes assume.             |                                   |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| FR-7 | low      | The reduced revision's            | Stated in specification section   | The reduced floorplan check's     |
|      |          | utilization (53.7% at the start)  | 8: 53.7% at the start and 58.3%   | utilization note.                 |
|      |          | was not stated.                   | after repair.                     |                                   |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| FR-8 | low      | The die area is 2,913,538 um2,    | Figure corrected. It lies 462 um2 | The sign-off's goals check.       |
|      |          | not 2,913,518 as the plan gave.   | under the goal of 2,914,000 um2.  |                                   |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+

3. ECO 1
========

The plan of ECO 1 (specification section 9) was reviewed before its files
were written, against the requirements and the released layouts. Each
check that the table names was seen to fail once on a bad input, as its
last column says.

+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| No.  | Severity | Failing case                      | Fix                               | Covered by, and seen to fail      |
+======+==========+===================================+===================================+===================================+
| E-1  | high     | Spare flops and the new flop      | The chain tracer and the          | Scan-shift simulation, floorplan  |
|      |          | against the scan checks: the      | floorplan check accept a          | check, spare check and proof of   |
|      |          | tracer and the floorplan check    | ``spare*`` cell only once its     | both ECO revisions. A spare with  |
|      |          | fail on an unchained spare, the   | inputs are seen on spare tie nets | an output on a net, or an input   |
|      |          | balance rule fails if ``INPUT``   | and its outputs open. ``INPUT``   | off its tie net, failed both      |
|      |          | joins a 451-flop chain, and the   | joins a 450-flop chain. One spare | checks; the new flop moved to a   |
|      |          | reduced-to-base proof fails on    | list serves both revisions, held  | 451-flop chain failed the tracer  |
|      |          | differently named spares.         | to a committed table by the spare | ("450 to 452"); a layout without  |
|      |          |                                   | check.                            | cluster 00 failed the spare check |
|      |          |                                   |                                   | on 16 missing names.              |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| E-2  | high     | An incomplete patch: nothing      | The patch takes every endpoint    | Bench runs ``input_config`` and   |
|      |          | decodes 0x09 as a configuration   | whose function changed, with the  | ``iq_swap`` on the routed netlist |
|      |          | address, so a write while running | ones that random values cannot    | (gate simulation), and the        |
|      |          | would load ``INPUT`` and never    | reach settled by a SAT solver.    | proofs against the patched RTL.   |
|      |          | set ``FLAGS.CONFIG``, or the      | It found the configuration clock  | A first patch from random values  |
|      |          | clock gate would never open for   | gate's enable in this way.        | alone missed the clock gate's     |
|      |          | it.                               |                                   | enable. The base's final netlist  |
|      |          |                                   |                                   | with ``INPUT``'s D tied to its Q  |
|      |          |                                   |                                   | was not equivalent (at            |
|      |          |                                   |                                   | ``reg_rdata[0]``).                |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| E-3  | medium   | The router rewires neighbours and | Only the patch's nets are routed, | The frozen check's goals and      |
|      |          | clock trunks: ``nets_rerouted``   | in a copy in which every other    | ``clock_tree``. The base with one |
|      |          | over its goal, and fast-corner    | net is held as special wiring,    | held wire lengthened read 465     |
|      |          | hold (+79 to +83 ps) moved.       | and their wires are spliced back. | rerouted nets against the goal's  |
|      |          |                                   | Where markers remain, the held    | 464 and failed.                   |
|      |          |                                   | nets beside them are released and |                                   |
|      |          |                                   | counted in the goal.              |                                   |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| E-4  | medium   | CI past its time: the routed ECO  | The routed ECO and its frozen     | CI's measured time (not a         |
|      |          | and its frozen check (about nine  | check run in ``make signoff``     | pass-or-fail check).              |
|      |          | minutes alone) in CI.             | only.                             |                                   |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| E-5  | medium   | No recorded start: R17's final    | ``tests/cases/bonito_release_1.2. | ``make eco1-start-check``; a copy |
|      |          | DEF figures were committed        | sha256`` holds them, and the ECO  | of the start with one cell moved  |
|      |          | nowhere, so the start could drift | stage stops unless the rebuilt    | by a site failed it.              |
|      |          | unseen.                           | start equals them.                |                                   |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+

Two more were found once the ECO was laid out and signed off (runs R18
and R19):

+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| No.  | Severity | Failing case                      | Fix                               | Covered by, and seen to fail      |
+======+==========+===================================+===================================+===================================+
| E-6  | high     | ``INPUT``'s clock branch was      | The branch is chosen once the     | The sign-off's clock check, which |
|      |          | chosen before the register had a  | register has its site: the branch | failed the reduced revision in    |
|      |          | site. The clock gate's own net    | of the same clock tree whose      | R18 (190.35 ps at ``INPUT``'s     |
|      |          | won, and in the reduced revision, | driver lies nearest, within the   | clock pin against 150 ps) and     |
|      |          | where ``INPUT`` found room only   | fanout limit: a leaf 33 um away   | passed it after the fix (69.4 ps  |
|      |          | about 180 um from the gate, the   | in the reduced revision and 42 um | at the worst clock pin of the     |
|      |          | clock slew at its pin missed the  | in the base.                      | block).                           |
|      |          | limit.                            |                                   |                                   |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| E-7  | medium   | The spares' ``dont_touch`` was    | The join stage sets it again on   | ``scripts/check_dont_touch.tcl``  |
|      |          | set when the patch was applied    | every spare and tie net from the  | in ``make eco1-spares`` reads it  |
|      |          | and lost when the routed layout   | patch's own list.                 | from the final database; on the   |
|      |          | came back through DEF, which does |                                   | R18 databases it failed with 480  |
|      |          | not carry it, so no final         |                                   | faults (384 spares, 96 tie nets). |
|      |          | database had it.                  |                                   |                                   |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+

4. ECO 2
========

The plan of ECO 2 (specification section 10) was reviewed before its files
were written, against the requirements and the release 1.3 layouts. Each
check that the table names was seen to fail once on a bad input, as its
last column says.

+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| No.  | Severity | Failing case                      | Fix                               | Covered by, and seen to fail      |
+======+==========+===================================+===================================+===================================+
| M-1  | high     | Every spare-aware own check       | The patch writes a list of the    | make eco2-check-faults: on copies |
|      |          | rejects a used spare. The         | spares it uses with the net on    | of the release 1.3 layouts with a |
|      |          | floorplan check finds the flop's  | each pin. The four checks hold a  | spare flop and mux2 wired onto    |
|      |          | D off a tie net and no SCD pin,   | listed spare to exactly those     | chain 8, the right copy passed    |
|      |          | so the chain ends and every flop  | nets and take a listed mux2,      | all four checks and each of eight |
|      |          | behind it is on no chain; the     | selected by scan_en and driving a | wrong copies (select on a tie     |
|      |          | scan tracer stops at a flop with  | listed flop's D, as one scan      | net, D on the wrong net, a listed |
|      |          | no scan output; the spare check   | stage. An unlisted spare keeps    | pin left tied, an unlisted spare  |
|      |          | finds a driven net; the           | ECO 1's tie-off rules.            | wired, and so on) failed the      |
|      |          | dont_touch check wants dont_touch |                                   | checks that can see its fault.    |
|      |          | on the clock leaf, the reset and  |                                   | All four passed on both ECO 2     |
|      |          | scan_en.                          |                                   | layouts.                          |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| M-2  | medium   | A clock branch to a flop that     | The spare flop and its clock      | The choice tables of the patch    |
|      |          | cannot move. INPUT missed the     | driver are chosen together,       | (clock_choice.tsv): in the base   |
|      |          | slew limit at about 180 um from   | before routing, with the slew at  | the nearest leaf with room,       |
|      |          | its driver (190.35 ps, R18), and  | the clock pin estimated from the  | clknet_leaf_3__00781_ 124 um      |
|      |          | the spare clusters nearest the    | driver's transition table at its  | away, estimated 189 ps and was    |
|      |          | register file lie about 240 to    | load and the branch's wire. A     | refused, and the tree's root net  |
|      |          | 380 um from it.                   | direct branch must estimate 120   | was taken (63 ps). On the routed  |
|      |          |                                   | ps or less, else the cluster's    | layouts the flop's clock pin sees |
|      |          |                                   | spare buffer becomes the flop's   | 60.4 ps (base) and 58.4 ps        |
|      |          |                                   | own leaf.                         | (reduced) at the slow corner      |
|      |          |                                   |                                   | (make eco2-paths, R20), and the   |
|      |          |                                   |                                   | sign-off's clock check passed.    |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| M-3  | medium   | Only one release attempt fits a   | Both ECO 2 revisions are signed   | The wall times of the working-    |
|      |          | session: R19 alone took 3 h 23    | off on the working build with the | build sign-offs and of the        |
|      |          | min, and ECO 2's stage adds to    | release bars before the release   | release run, in the run records   |
|      |          | it.                               | run, which starts early in a      | (a schedule, not a pass-or-fail   |
|      |          |                                   | session, and make signoff runs    | check).                           |
|      |          |                                   | the four sign-offs two at a time. |                                   |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| M-4  | medium   | nets_rerouted without the held    | scripts/eco2_targets.py writes    | The sign-off's goals check: a     |
|      |          | nets that the router must         | the goal after the route from the | copy of the base's configuration  |
|      |          | release: ECO 1's reduced route    | nets that the patch routes, the   | with the goal one below the       |
|      |          | passed only after releasing nine. | nets that it leaves without a     | route's 30 nets failed it.        |
|      |          |                                   | load and each released net by     |                                   |
|      |          |                                   | name. make signoff checks the     |                                   |
|      |          |                                   | committed goal against the        |                                   |
|      |          |                                   | rebuilt route (eco2-targets-      |                                   |
|      |          |                                   | check).                           |                                   |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| M-5  | low      | The bench already has its twelve  | ECO 2's bench patch extends       | The sign-off's design check: a    |
|      |          | runs, so new runs would fail the  | existing runs and keeps the       | copy of the design file with a    |
|      |          | design check.                     | twelve.                           | thirteenth run failed it (13      |
|      |          |                                   |                                   | runs, at most 12).                |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+

Two findings of the review of release 1.3 bear on ECO 2:

+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| No.  | Severity | Failing case                      | Fix                               | Covered by, and seen to fail      |
+======+==========+===================================+===================================+===================================+
| R-2  | medium   | The spare clusters lie up to      | A metal-only change cannot add    | The spare check on the ECO 2      |
|      |          | 486.4 um (base) and 573.4 um      | spares, so ECO 2 shows whether    | layouts (374 spares left, largest |
|      |          | (reduced) from parts of the rows, | they serve: the spare report      | distance 486.4 um and 573.4 um,   |
|      |          | and make runs the spare check at  | gives each used spare's routed    | unchanged); a layout without      |
|      |          | 600 um against its own default of | lengths and worst slacks. The gap | cluster 00 failed it in ECO 1.    |
|      |          | 300 um.                           | stays listed.                     |                                   |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| R-3  | medium   | Release 1.3's ECO final DEFs had  | tests/cases/bonito_release_1.3.sh | make eco2-start-check; a copy of  |
|      |          | no committed sha256, so ECO 2's   | a256 holds them, taken from R19's | the base's final DEF with one     |
|      |          | start could drift unseen.         | build folder, and ECO 2's stage   | character added to its DESIGN     |
|      |          |                                   | stops unless the rebuilt start    | line failed it (FAILED, exit 1),  |
|      |          |                                   | equals them.                      | and the unchanged copy passed.    |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+

5. Scan enable tree
===================

The table gives the ``scan_en`` tree of each final layout, counted from the
port through its buffers and inverters by ``scripts/port_tree.tcl``, and
the timing of ``scan_en`` in shift mode, before and after the fix of F-1.
Run R10 gives the rest of the figures and the cause of each change.

+---------------------------------+-----------+-----------+-----------+-----------+
| Figure                          | R08, base | R09,      | R10, base | R10,      |
|                                 |           | reduced   |           | reduced   |
+=================================+===========+===========+===========+===========+
| levels of the tree              | 26        | 24        | 20        | 23        |
+---------------------------------+-----------+-----------+-----------+-----------+
| cells of the tree               | 1,236     | 1,248     | 1,155     | 1,146     |
+---------------------------------+-----------+-----------+-----------+-----------+
| delay cells in the tree         | 54        | 29        | 0         | 0         |
+---------------------------------+-----------+-----------+-----------+-----------+
| area of the tree (um2)          | 9,226     | 8,998     | 7,777     | 7,735     |
+---------------------------------+-----------+-----------+-----------+-----------+
| ``scan_en`` setup slack, shift, | not timed | not timed | +20.703   | +18.787   |
| slow corner (ns)                |           |           |           |           |
+---------------------------------+-----------+-----------+-----------+-----------+
| ``scan_en`` hold slack, shift,  | not timed | not timed | +0.431    | +0.430    |
| fast corner (ns)                |           |           |           |           |
+---------------------------------+-----------+-----------+-----------+-----------+

6. Open points
==============

The testbench cannot disturb the code memory during a core reset, because
it does not reach inside the design. R2-2 is therefore covered only by the
rule in the interface document and by the reload that every run performs
after a core reset.

The sign-off judges the static drop against the whole 2% of the locked
limits, so the block's share of F-5 is compared with the sign-off's figures
in the integration notes and not by a check.

5. ECO 3
========

The trial runs of ECO 3 (specification section 11) on the release 1.4
layouts gave the findings below. Each was fixed before the layouts that
the sign-off judged, and the last column names the check that shows it.

+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| No.  | Severity | Failing case                      | Fix                               | Covered by                        |
+======+==========+===================================+===================================+===================================+
| N-1  | high     | Forms for each changed register   | The pass flag is widened by an OR | The layout stage's timing of the  |
|      |          | input: the repair changes the     | with the clock-gate enable at the | trial: 58 spares, 167 nets and    |
|      |          | start term of 21 registers of the | smallest set of its logic loads   | -11.043 ns of setup. With the     |
|      |          | derotator's control, and the      | that gives every register behind  | OR-in, 2 spares and the sign-off's|
|      |          | patch built 42 spare gates for    | them the new function, each       | slack check in R22.               |
|      |          | them across 18 clusters.          | register proved by SAT.           |                                   |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| N-2  | high     | Revision 0x04 needs bit 9 of      | Revision 0x06: bit 8 returns to   | The layout stage's timing of the  |
|      |          | ``ID`` cleared and bit 10 set.    | ECO 1's net, and ECO 2's two      | trial with 0x04 (-0.315 ns on the |
|      |          | The free spares near the register | bit-8 gates in cluster 12, freed  | crossing into ``read_data_q[10]``)|
|      |          | file are too few, so the forms    | by that, make bit 10.             | and the sign-off's slack check in |
|      |          | took mux2s of clusters 20 and 21  |                                   | R22.                              |
|      |          | and the register crossing missed  |                                   |                                   |
|      |          | its 8.333 ns.                     |                                   |                                   |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| N-3  | high     | In the reduced revision the       | The search follows the flag       | The layout stage's timing of the  |
|      |          | smallest set of loads was one     | through buffers and inverters to  | trial (-1.114 ns, 161.8 ns total) |
|      |          | inverter of the flag's tree, which| logic inputs only, with the       | and the sign-off's slack check in |
|      |          | also feeds the idle term of every | polarity at each, and finds the   | R22.                              |
|      |          | configuration register; the OR    | same three inputs as in the base. |                                   |
|      |          | put them behind two far gates.    |                                   |                                   |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| N-4  | medium   | The first form of the repair      | The repair ORs the existing clock | The sign-off's size check in R22  |
|      |          | synthesized the derivative to     | gate enable, which synthesizes to | (49,253 cells).                   |
|      |          | 49,512 cells, over the 49,500 of  | 49,262 cells.                     |                                   |
|      |          | the sign-off's size check.        |                                   |                                   |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
| N-5  | low      | The bench has twelve runs, so a   | The sweep is a variant of the     | The sign-off's design check, which|
|      |          | deadline run would be a           | ``overrun`` run (``+deadline=1``).| passed with twelve runs in R22.   |
|      |          | thirteenth.                       |                                   |                                   |
+------+----------+-----------------------------------+-----------------------------------+-----------------------------------+
