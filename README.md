# Bonito-RDP

Bonito-RDP is the range-Doppler processor of one receive channel of a 77 GHz
PMCW radar SoC. It correlates each pulse of 4,096 binary chips with the
code for a window of range gates, corrects fine Doppler across the code's
eight blocks with four phasor hypotheses, corner-turns 32 pulses through
SRAM and transforms each gate with a 32-point FFT. It is one flat block in
IHP SG13G2 at 120 MHz. Two blocks are built from the same RTL: `bonito`,
with a window of 40 gates and eight SRAM macros, and the derivative
`bonito48`, with 48 gates and nine SRAM macros.

![Routed layout of the 40-gate base revision](runs/routed.png)

## Status

**Release 1.5** is commit 3777612. It repairs the overrun decision of the
derotator, which up to release 1.4 could keep a frame with wrong bins 24
to 31 in its last gate when the map sink stalled to within a few cycles
of the overrun deadline (interface section 6.4). Stepping 4 of the
40-gate block is made by ECO 3 in metal only on release 1.4's layouts
(section below), and the derivative is laid out again from its repaired
RTL. Run R23 built it from a clean checkout with one `make signoff`:
release 1.2's 40-gate layouts, ECO 1 and ECO 2 rebuilt and checked
against the sha256 of R17, R19 and R21, ECO 3 applied to both revisions,
the derivative's layouts from RTL to GDS and views, the whole sign-off
of each of the four layouts with the release bars, two at a time, every
own check of each, the function checks of ECO 1 and ECO 2, the deadline
sweep, and a final check that no committed file had changed, in 6,189 s
(1 h 43 min). The sign-off gave

    SIGNOFF PASS bonito-eco3-base: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bonito-eco3-reduced: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bonito48-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bonito48-reduced: 31 passed; not applicable: rebuilt, levels, faults

and every own check passed (`runs/r23-release-1.5.rst`). Its four final
DEFs are byte-identical to those of the working build's run R22
(`runs/r22-eco3.rst`), which signed them off with `--record` and the
kit's extra DRC rules, and their sha256 are in
`tests/cases/bonito_release_1.5.sha256`. CI (`.ci/run` in a fresh clone
with an empty home folder) passed in 707 s beside R23's sign-offs.

Release 1.4 is commit d2c2e06, run R21, which signed off stepping 3
(`bonito-eco2-base`, `bonito-eco2-reduced`, made by ECO 2 on ten spare
cells of stepping 2) and the derivative of release 1.2; its ECO 2 final
DEFs are the starts of ECO 3, and their sha256 are in
`tests/cases/bonito_release_1.4.sha256`.
Release 1.3 is commit cc9da0a, run R19, which signed off stepping 2
(`bonito-eco1-base`, `bonito-eco1-reduced`) and the derivative.
Release 1.2 is commit 90d33bd, run R17, which signed off the 40-gate
block's stepping 1 (`bonito-base`, `bonito-reduced`) and the derivative;
its 40-gate layouts are byte-identical to release 1.1's (R14), but for
the GDS files' write dates. Release 1.1 is commit f56914c, run R14, and
release 1.0 commit 0d461d9, run R12. The 40-gate figures of the next
section are stepping 1's, from R17; the ECOs' are in their own sections.

Each block has two revisions. The reduced revision keeps the base's
width, pins, macros and scan-stitched logic, its north edge lies 5% of
the base's height further south, and its routed netlist is proved equal
to the base's. `doc/release.rst` lists the views and the known
limitations, and `doc/integration.rst` tells the SoC team how to place
the copies.

## Targets and results, 40 gates

The 40-gate base is 2,044.32 x 1,277.64 um and its reduced revision
2,044.32 x 1,213.38 um, 64.26 um (5.03%) lower. Utilization follows the
specification's definition (cells over the core left by the macros).
Setup is at the slow corner and hold at the fast
corner unless stated.

| Target | Limit | Base | Reduced | Run |
|---|---|---|---|---|
| core clock setup, func | 8.333 ns, 0.25 ns uncertainty | +0.814 ns | +0.674 ns | R17 |
| setup, shift (40 ns) | 0.6 ns uncertainty | +2.040 ns | +2.049 ns | R17 |
| hold, both modes | 0.05 ns uncertainty | +0.083 ns (fast), +0.234 ns (slow) | +0.079 ns (fast), +0.265 ns (slow) | R17 |
| port registers against mean clock | 500 ps func, 1.2 ns shift (sign-off's bars with macros) | 68 ps func, 181 ps shift | 99 ps func, 138 ps shift | R17 |
| static IR drop per rail | 2% (block's share 0.5%) | 0.038% VDD, 0.039% VSS | 0.041% VDD, 0.062% VSS | R17 |
| utilization after repair | 50% base, about 56% reduced | 53.5% | 58.5% | R17 |
| utilization, sign-off's measure (macros counted) | none | 70.7% | 74.7% | R17 |
| outline | 1.6:1; reduced 5% less height | 2,044.32 x 1,277.64 um | 2,044.32 x 1,213.38 um | R17 |
| die area goal | at most 2,612,000 um2; reduced its own outline | 2,611,905 um2 | 2,480,537 um2 | R17 |
| pins west, east, south | reduced: unchanged | 185 signal pins | all 185 unchanged in layer, position and order | R17 |
| cells | about 33,000 (estimate) | 45,692 synthesized, 52,851 placed | 45,692 synthesized, 53,207 placed | R17 |
| SRAM macros | nine at 48 gates | eight at 40 gates | eight | R01 |
| `frame_cycles` | 73,728 cycles | 68,242 cycles | 68,242 cycles | R17 |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS 12 of 12, 0 antenna faults | 0 markers, LVS 12 of 12, 0 antenna faults | R17 |
| equivalence | proved | routed netlist to RTL | routed netlist to RTL and to the base's routed netlist | R17 |
| power at the workload | none | 35.3 mW, typical corner | 36.0 mW | R17 |
| line and branch coverage | 90% | 99.7% lines, 95.9% branches | same | R17 |
| mutants caught | 26 of 30 and 14 of 20 | 100% and 95% (the one survivor shown unable to reach a port) | same | R17 |
| hand-off views | agree with the layout and the sign-off | abstract with every pin reachable; plain SDCs give each interface slack of the sign-off within 73 ps; models within 35 ps of flat timing | within 47 ps; models within 31 ps | R17 |

The worst slack of each interface, from the sign-off's timing tables of
R17 (`scripts/interface_slacks.py`), in ns. The views check times the
hand-off SDCs alone and gets each figure back within 73 ps (base) and
47 ps (reduced):

| Interface | Mode | Base setup | Base hold | Reduced setup | Reduced hold |
|---|---|---|---|---|---|
| samples in (3.3 ns budget) | func | +2.959 | +0.141 | +2.968 | +0.138 |
| `map_ready` in (3.8 ns) | func | +1.236 | +0.220 | +1.477 | +0.148 |
| map out (3.8 ns) | func | +2.968 | +0.178 | +2.868 | +0.276 |
| register port in (9 ns) | func | +8.895 | +0.131 | +8.868 | +0.129 |
| register port out (9 ns) | func | +9.718 | +0.157 | +9.575 | +0.165 |
| `clk_reg` register to register (20 ns) | func | +16.067 | +0.174 | +16.976 | +0.175 |
| `scan_in` in (10 ns) | shift | +27.109 | +0.083 | +27.895 | +0.097 |
| `scan_en` in (10 ns) | shift | +20.697 | +0.431 | +19.218 | +0.250 |
| `scan_out` out (10 ns) | shift | +27.495 | +0.180 | +27.478 | +0.194 |

Clock insertion delay is the sign-off's mean arrival at the registers, and
skew the spread of the registers' late arrivals from the project's clock
report (SRAMs aside), in ns:

| Clock | Corner | Base insertion | Base skew | Reduced insertion | Reduced skew |
|---|---|---|---|---|---|
| `clk_core` | slow | 1.739 | 0.285 | 1.832 | 0.241 |
| `clk_core` | fast | 0.718 | 0.158 | 0.765 | 0.135 |
| `clk_reg` | slow | 0.497 | 0.008 | 0.481 | 0.011 |
| `clk_reg` | fast | 0.211 | 0.006 | 0.202 | 0.008 |

## ECO 1 on the 40-gate block

ECO 1 makes stepping 2 of the 40-gate block: the `INPUT` register at 0x09,
whose `IQ_SWAP` bit exchanges I and Q at the sample input, and `ID`
revision 0x02 (`doc/interface.rst`, section 6.4). It is an ECO on the
routed layouts of release 1.2, both revisions, and adds 24 clusters of
spare cells. `make eco1-base` and `make eco1-reduced` rebuild it: the
release 1.2 layouts are rebuilt and checked against R17's sha256, the
patch is computed from the patched RTL's netlist, placed into free sites,
routed with every other wire held and spliced back (specification,
section 9). Release 1.3 kept the derivative of release 1.2. Both
revisions are signed off in release 1.3 (run R19):

    SIGNOFF PASS bonito-eco1-base: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bonito-eco1-reduced: 31 passed; not applicable: rebuilt, levels, faults

The ECO's own targets, set in `signoff/eco1_base.toml` and
`signoff/eco1_reduced.toml` from each revision's patch before the run,
and the figures that the sign-off's frozen check measured in R19:

| Figure | Goal, base | Base | Goal, reduced | Reduced | Run |
|---|---|---|---|---|---|
| `cells_moved` | 0 | 0 | 0 | 0 | R19 |
| `cells_resized` | 0 | 0 | 0 | 0 | R19 |
| `cells_added` | 528 (144 patch, 384 spare) | 528 | 529 (145 patch, 384 spare) | 529 | R19 |
| `cells_removed` | 96 swept gates | 96 | 98 swept gates | 98 | R19 |
| `nets_rerouted` | at most 464 (368 patch and spare ties, 96 swept gates' nets) | 464 | at most 480 (373, 98, and 9 held nets released) | 479 | R19 |

Timing of the ECO layouts against release 1.2 (slow-corner setup, fast
hold, in ns, sign-off's figures), and the worst clock slew at the
typical corner (limit 150 ps):

| Layout | Setup, func | Hold | Setup, shift | Clock slew | Run |
|---|---|---|---|---|---|
| release 1.2 base | +0.814 | +0.083 | +2.040 | 86.6 ps | R17 |
| ECO 1 base | +0.815 | +0.085 | +1.206 | 86.6 ps | R19 |
| release 1.2 reduced | +0.674 | +0.079 | +2.049 | 69.4 ps | R17 |
| ECO 1 reduced | +0.624 | +0.079 | +1.631 | 69.4 ps | R19 |

The shift-mode setup of both ECO revisions is the write of `INPUT`: the
crossing from the register port's address register to `INPUT`'s data
input, held to the 8.333 ns maximum delay of the register crossing,
through the patch's address decode. Under the kit's own copy of the cell
Liberty (`make eco1-liberty-copies`, R19) the base reads +0.726 ns setup
and +0.056 ns hold, and the reduced revision +0.548 and +0.067 ns.

The paths that the ECO adds, from `make eco1-paths` on the sign-off's
extraction (R19), worst of both modes and both corners, setup / hold in
ns; in shift the write of `INPUT` reads as in func, and the other paths
have the 40 ns shift clock's slack:

| Path | Base | Reduced |
|---|---|---|
| samples to the pin registers through the exchange (3.3 ns input budget) | +2.598 / +0.137 | +2.852 / +0.152 |
| `INPUT` to the exchange's select | +4.381 / +0.717 | +3.493 / +0.929 |
| `INPUT` to its read-back | +4.473 / +0.882 | +3.998 / +1.067 |
| write of `INPUT` | +1.206 / +0.186 | +1.631 / +0.266 |

The reduced revision failed one check in R18: the clock slew at `INPUT`'s
clock pin was 190.35 ps at the typical corner against 150 ps, because the
patch had hung `INPUT` on the configuration clock gate's own net, chosen
before the register had a site, and in the reduced layout the only free
flop site lay about 180 um from the gate. The patch now chooses the
register's clock branch once it has its site: the branch of that clock
tree whose driver lies nearest, a leaf 33 um away in the reduced revision
and 42 um in the base (design review, finding E-6). A second finding of
the layouts, E-7: the spares' `dont_touch` was lost when the routed
layout came back through DEF; the join stage sets it again, and the spare
check reads it from the final database.

The patch adds 144 cells to both revisions (1,460.6 um2): the cones of
29 changed endpoints and `INPUT`, 31 of them sized up and 4 repeaters on
the lane select. The reduced revision adds one gate of its own, whose
net was full there. It removes 96 (base) and 98 (reduced) gates that the
change leaves without a load. `runs/eco1_base_cells.tsv` and
`runs/eco1_reduced_cells.tsv` list every cell with its reason, and
`runs/eco1_reduced.png` shows them. The spare cells are 384 (0.72% of
the placed cells), 4,223.9 um2 and 52.2 nW of leakage at the typical
corner; the largest distance from the standard-cell area to a spare is
486.4 um (base) and 573.4 um (reduced). In R19 the ECO stage of both
revisions, from the start check and the patched RTL's synthesis to the
views and the targets check, took 1,128 s at 8 threads.

![ECO 1 on the reduced revision: added cells red, removed blue, spares black](runs/eco1_reduced.png)

CI (`.ci/run` in a fresh clone of the release commit cc9da0a with an
empty home folder, the ECO's lock, design, bench, coverage and mutant
checks and its synthesized-netlist proof included) passed in 1,071 s on
an otherwise idle build machine, after the release run (R19); in R18 it
took 1,315 s beside a whole sign-off.

## ECO 2 on the 40-gate block

ECO 2 makes stepping 3 of the 40-gate block: bit 16 of `SCALE`,
`BIN_SHIFT`, which inverts bit 4 of every beat's `map_bin` so that zero
Doppler is bin 16, and `ID` revision 0x03 (`doc/interface.rst`, section
6.4). It is made in metal only on the routed layouts of release 1.3, both
revisions: no cell is added, removed, moved or resized, fill and tie
cells included, and ten of ECO 1's spare cells carry the change with
their new wiring. `make eco2-base` and `make eco2-reduced` rebuild it: the
release 1.3 layouts are rebuilt, checked against R19's sha256
(`tests/cases/bonito_release_1.3.sha256`), the netlist difference of the
patched RTL is mapped onto spare kinds with forms that a SAT solver
proves, each gate takes the nearest free spare of its kind, and only the
changed nets are routed, with every other wire held, and spliced back
(specification, section 10). The RTL, bench and model changes are
patches in `eco/eco2/`, applied on top of ECO 1's patched copy, so
`rtl/`, `model/` and ECO 1's files keep release 1.3's content; `tb/` has
since gained the deadline sweep, which the design files of steppings 1
to 3 do not select. Release 1.4 kept the derivative of release 1.2.

On the working build, run R20 signed off both revisions with the release
bars (`signoff run signoff/bonito_eco2.toml --release`, with
`-D variant=reduced` for the reduced revision), and the release run R21
repeated it on byte-identical layouts:

    SIGNOFF PASS bonito-eco2-base: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bonito-eco2-reduced: 31 passed; not applicable: rebuilt, levels, faults

The ECO's own targets, written into `signoff/eco2_base.toml` and
`signoff/eco2_reduced.toml` by `scripts/eco2_targets.py` from each
revision's patch and route before the sign-off, beside ECO 1's figures,
and the figures that the sign-off's frozen check measured:

| Figure | ECO 1, base (R19) | ECO 2 goal, base | ECO 2, base (R20) | ECO 1, reduced (R19) | ECO 2 goal, reduced | ECO 2, reduced (R20) |
|---|---|---|---|---|---|---|
| `cells_added` | 528 | 0 | 0 | 529 | 0 | 0 |
| `cells_removed` | 96 | 0 | 0 | 98 | 0 | 0 |
| `cells_moved` | 0 | 0 | 0 | 0 | 0 | 0 |
| `cells_resized` | 0 | 0 | 0 | 0 | 0 | 0 |
| `nets_rerouted` | 464 | at most 30 (28 routed nets, spare ties included, and 2 tie nets left without a load; no held net released) | 30 | 479 | at most 30 (the same) | 30 |

The frozen start keeps ports, pins, pin order, outline, placement, base
layers and clock trees; its one exception is the spare flop
`spare_12_flop_11`, a new sink of the configuration clock. Timing against
release 1.3 (slow-corner setup, fast hold, in ns, sign-off's figures),
with the worst clock slew at the typical corner (limit 150 ps):

| Layout | Setup, func | Hold | Setup, shift | Clock slew | Power | Run |
|---|---|---|---|---|---|---|
| ECO 1 base (release 1.3) | +0.815 | +0.085 | +1.206 | 86.6 ps | 35.4 mW | R19 |
| ECO 2 base | +0.815 | +0.085 | +0.879 | 86.6 ps | 35.4 mW | R20 |
| ECO 1 reduced (release 1.3) | +0.624 | +0.079 | +1.631 | 69.4 ps | 36.1 mW | R19 |
| ECO 2 reduced | +0.624 | +0.079 | +0.843 | 69.4 ps | 36.1 mW | R20 |

The worst shift-mode setup is now an ECO 2 path in both revisions, a
register crossing from `clk_reg` under its 8.333 ns maximum delay: the
read of the `ID` bit through two spares in the base, the write of
`BIN_SHIFT` in the reduced revision. The port's `map_bin[4]` keeps
+0.723 ns (reduced) and +2.342 ns (base) against its 3.8 ns output
budget. The clock slew at the new flop is 60.4 ps (base) and 58.4 ps
(reduced) at the slow corner; its clock branch was chosen with the flop
before routing from the slew estimate (design review, finding M-2). The
shift-mode hold into the configuration registers moves from +0.165 to
+0.158 ns (base) and stays at +0.122 ns (reduced). Every path is in
`doc/specification.rst`, section 10.5 (`make eco2-paths`, R20).

The spares used, the same ten instances in both revisions (each one's
pins, nets, routed lengths and slacks are in `runs/eco2_base_spares.tsv`
and `runs/eco2_reduced_spares.tsv`, written by `make eco2-report`):

| Spare | Kind | Does | Longest net but the flop's output, base / reduced |
|---|---|---|---|
| `spare_12_flop_11` | reset flop | holds `BIN_SHIFT`, on the core reset, chain 8 | its clock branch, 435.2 / 200.2 um; its output 1,316.5 / 728.5 um |
| `spare_12_mux2_10` | mux2 | scan stage of the flop, selected by `scan_en` | its load input, 363.3 / 455.9 um |
| `spare_08_mux2_10` | mux2 | load on the `SCALE` write | the write data bit, 732.9 / 724.2 um |
| `spare_12_nand2_5`, `spare_12_inv_0`, `spare_12_oai21_9` | NAND2, inverter, OAI21 | read-back at bit 16 of 0x05 | 273.7 / 377.5 um (OAI21 input) |
| `spare_12_aoi21_8`, `spare_12_inv_1` | AOI21, inverter | `ID` revision bit 8 | 268.9 / 636.7 um (AOI21 input) |
| `spare_17_nand2_5`, `spare_17_mux2_10` | NAND2, mux2 | `map_bin[4]` exclusive OR, port branch only | the counter's bit, 413.0 / 909.1 um |

374 spares remain in each revision, and the largest distance from the
rows to a free spare stays 486.4 um (base) and 573.4 um (reduced), as in
release 1.3; to the nearest free mux2 it is 758.2 um and 699.3 um (design
review, finding R-2, which stays open). In R20 the ECO 2 stage of both
revisions, from the start check and the patched RTL's synthesis to the
views and the targets check, took 593 s at 8 threads, after 833 s for
ECO 1 and 351 s for the release 1.2 layouts.

![ECO 2 on the base revision: used spares red, their nets blue, free spares black](runs/eco2_base.png)

CI (`.ci/run` in a fresh clone of the release commit d2c2e06 with an
empty home folder, with ECO 2's case check, its lock, design, bench,
coverage and mutant checks and its synthesized-netlist proof in place of
ECO 1's) passed in 1,164 s beside the release run's own checks (R21).
The kit's extra DRC rules, which a release run leaves out, passed with 0
violations on the GDS files of both ECO 2 layouts (R20, whose final DEFs
the release run rebuilt byte for byte).

## ECO 3 on the 40-gate block

ECO 3 makes stepping 4 of the 40-gate block. It repairs the overrun
decision: up to stepping 3 a frame whose pulse 1 was ready in the few
cycles between the last slot of pulse 0's pass and the write of its
profile was kept, with bins 24 to 31 of the last gate wrong and no
`FLAGS.OVERRUN`; stepping 4 keeps the pass busy until that write and drops
the frame, as interface section 6.3 states. `ID` reads 0x5244_0628
(interface section 6.4; the revision is 0x06 so that the change stays
near the register file, specification section 11.1). ECO 3 is made in
metal only on the routed layouts of release 1.4, both revisions, checked
against R21's sha256 (`tests/cases/bonito_release_1.4.sha256`); `make
eco3-base` and `make eco3-reduced` rebuild it. The repair is
`eco/eco3/derotator.patch`, which the derivative takes too, and the
stepping's RTL, bench and model are ECO 2's patched copy with the patches
of `eco/eco3/` on top.

The patch takes two new spares of cluster 16, a NOR2 and an inverter,
which OR the pass flag with the enable of the derotator's clock gate and
feed it to three logic inputs of the derotator's control, found and
proved by the patch script (specification section 11.2). ECO 2's AOI21
and inverter of cluster 12 move from bit 8 of `ID` to bit 10, and bit 8
returns to ECO 1's net. The same four instances serve both revisions;
372 spares stay free.

On the working build, run R22 signed off both revisions (with `--record`,
which writes `runs/signoff.csv`):

    SIGNOFF PASS bonito-eco3-base: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS bonito-eco3-reduced: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's own targets, written into `signoff/eco3_base.toml` and
`signoff/eco3_reduced.toml` by `scripts/eco2_targets.py` from each
revision's patch and route, and the figures that the sign-off's frozen
check measured:

| Figure | Goal, base | Base (R22) | Goal, reduced | Reduced (R22) |
|---|---|---|---|---|
| `cells_added`, `cells_removed`, `cells_moved`, `cells_resized` | 0 | 0, 0, 0, 0 | 0 | 0, 0, 0, 0 |
| `nets_rerouted` | at most 30 (13 routed nets, ties included, 2 left without a load, 15 held nets released) | 30 | at most 15 (13 routed, 2 without a load) | 15 |

The base's route released the 15 held nets within 2 um of its last marker
in the derotator's region, among them the root net of the derotator's
gated clock, and routed them again; the reduced route released none.
Timing against release 1.4 (slow-corner setup, fast hold, in ns,
sign-off's figures), with the worst clock slew at the typical corner
(limit 150 ps):

| Layout | Setup, func | Hold | Setup, shift | Clock slew | Power | Run |
|---|---|---|---|---|---|---|
| ECO 2 base (release 1.4) | +0.815 | +0.085 | +0.879 | 86.6 ps | 35.4 mW | R20 |
| ECO 3 base | +0.435 | +0.086 | +1.150 | 86.6 ps | 35.4 mW | R22 |
| ECO 2 reduced (release 1.4) | +0.624 | +0.079 | +0.843 | 69.4 ps | 36.1 mW | R20 |
| ECO 3 reduced | +0.320 | +0.079 | +0.844 | 69.4 ps | 36.1 mW | R22 |

The worst setup in func of both revisions is now a path through ECO 3's
two spares: from `slot_valid_q` through the clock-gate enable, the OR of
cluster 16 and the derotator's start logic to `hyp_q[1]`, 380 ps (base)
and 304 ps (reduced) below release 1.4's worst. The worst shift-mode setup
is the write of `INPUT` in the base (+1.150 ns; ECO 2's `ID` path, its
worst before, is gone with bit 8) and the write of `BIN_SHIFT` in the
reduced revision (+0.844 ns, as in release 1.4). The kit's extra DRC
rules (862 rules), which a release run leaves out, passed with 0 markers
on both ECO 3 layouts in R22.

The slack through each used spare, worst of both modes at the slow
corner for setup and the fast corner for hold (`make eco3-paths`, R22;
each spare's pins, nets, lengths and slacks are in
`runs/eco3_base_spares.tsv` and `runs/eco3_reduced_spares.tsv`, written
by `make eco3-report`), in ns:

| Spares | Does | Base setup / hold | Reduced setup / hold |
|---|---|---|---|
| `spare_16_nor2_6`, `spare_16_inv_0` | OR of the pass flag and the clock-gate enable | +0.435 / +0.636 | +0.320 / +0.566 |
| `spare_12_aoi21_8`, `spare_12_inv_1` | `ID` revision bit 10 | +1.586 / +0.460 | +2.092 / +0.360 |

The free-spare figures of release 1.4 hold: 372 spares stay free,
the largest distance from the rows to one is 486.4 um (base) and 573.4 um
(reduced), and to a free mux2 758.2 um (base) and 699.3 um (reduced).

![ECO 3 on the base revision: used spares of ECO 2 and ECO 3 red, their nets blue, free spares black](runs/eco3_base.png)

## The 48-gate derivative

`bonito48` is the same RTL built with `BONITO_GATES` = 48, the window that
the requirements plan, with six corner-turn banks for nine SRAMs. Since
release 1.5 it is built from a copy of `rtl/` with ECO 3's repair of the
derotator (section above) and laid out from RTL. Its base is 2,153.28 x
1,345.68 um and its reduced revision 2,153.28 x 1,277.64 um, 68.04 um
(5.06%) lower; the repaired netlist is smaller, so the sizing rule gives
an outline 5.76 um narrower and 3.78 um lower than release 1.4's. Its
floorplan keeps the 40-gate block's four macro rows, and a slot through
rows 2 and 3 lets the reads of banks 4 and 5 reach the bank mux in
channel A (specification, section 6.4; run R15).

![Routed layout of the 48-gate base revision](runs/bonito48_routed.png)

Every figure comes from the working build's sign-off R22.

| Target | Limit | Base | Reduced | Run |
|---|---|---|---|---|
| core clock setup, func | 8.333 ns, 0.25 ns uncertainty | +0.764 ns | +0.755 ns | R22 |
| setup, shift (40 ns) | 0.6 ns uncertainty | +2.117 ns | +2.579 ns | R22 |
| hold, both modes | 0.05 ns uncertainty | +0.077 ns (fast), +0.285 ns (slow) | +0.075 ns (fast), +0.299 ns (slow) | R22 |
| port registers against mean clock | 500 ps func, 1.2 ns shift | 62 ps func, 147 ps shift | 61 ps func, 288 ps shift | R22 |
| static IR drop per rail | 2% (block's share 0.5%) | 0.052% VDD, 0.047% VSS | 0.050% VDD, 0.045% VSS | R22 |
| utilization at the floorplan | 50% base | 49.6% | 54.1% | R22 |
| utilization after repair | 50% base, about 56% reduced | 53.8% | 58.5% | R22 |
| utilization, sign-off's measure (macros counted) | none | 71.7% | 75.4% | R22 |
| outline | 1.6:1; reduced 5% less height | 2,153.28 x 1,345.68 um | 2,153.28 x 1,277.64 um | R22 |
| die area goal | at most 2,914,000 um2; reduced its own outline | 2,897,626 um2 | 2,751,117 um2 | R22 |
| pins west, east, south | reduced: unchanged | 185 signal pins | all 185 unchanged in layer, position and order | R22 |
| cells | about 33,000 (estimate); the sign-off allows 49,500 | 49,253 synthesized (46,473 without buffers and ties), 57,371 placed | 49,253 synthesized, 57,015 placed | R22 |
| SRAM macros | nine at 48 gates | nine | nine | R22 |
| `frame_cycles` | 73,728 cycles | 68,763 cycles | 68,763 cycles | R22 |
| DRC, LVS, antennas, routing | clean | 0 markers with the kit's extra rules, LVS 12 of 12, 0 antenna faults | the same | R22 |
| equivalence | proved | routed netlist to the repaired 48-gate RTL | routed netlist to the repaired RTL and to the base's routed netlist | R22 |
| power at the workload | none | 42.0 mW, typical corner | 41.9 mW | R22 |
| line and branch coverage | 90% | 99.7% lines, 95.9% branches | same | R22 |
| mutants caught | 26 of 30 and 14 of 20 | 100% and 100% | same | R22 |
| hand-off views | agree with the layout and the sign-off | plain SDCs give each interface slack of the sign-off within 36 ps; models within 35 ps of flat timing | within 199 ps (the `clk_reg` register-to-register setup of +17.140 ns, inside its 3% tolerance), the rest within 26 ps; models within 30 ps | R22 |

The worst slack of each interface of the derivative, from the sign-off's
timing tables of R22 (`scripts/interface_slacks.py`), in ns:

| Interface | Mode | Base setup | Base hold | Reduced setup | Reduced hold |
|---|---|---|---|---|---|
| samples in (3.3 ns budget) | func | +2.963 | +0.102 | +2.604 | +0.106 |
| `map_ready` in (3.8 ns) | func | +1.330 | +0.181 | +1.353 | +0.141 |
| map out (3.8 ns) | func | +3.029 | +0.187 | +3.351 | +0.165 |
| register port in (9 ns) | func | +8.701 | +0.123 | +8.631 | +0.121 |
| register port out (9 ns) | func | +9.724 | +0.159 | +9.592 | +0.156 |
| `clk_reg` register to register (20 ns) | func | +16.678 | +0.163 | +17.140 | +0.171 |
| `scan_in` in (10 ns) | shift | +27.908 | +0.077 | +27.368 | +0.117 |
| `scan_en` in (10 ns) | shift | +22.608 | +0.694 | +22.838 | +0.626 |
| `scan_out` out (10 ns) | shift | +28.018 | +0.196 | +27.438 | +0.213 |

Clock insertion delay of the derivative, the sign-off's mean arrival at
the registers, and skew, the spread of the registers' late arrivals from
the project's clock report (SRAMs aside), in ns (R22):

| Clock | Corner | Base insertion | Base skew | Reduced insertion | Reduced skew |
|---|---|---|---|---|---|
| `clk_core` | slow | 1.654 | 0.239 | 1.757 | 0.389 |
| `clk_core` | fast | 0.707 | 0.116 | 0.732 | 0.152 |
| `clk_reg` | slow | 0.484 | 0.007 | 0.498 | 0.009 |
| `clk_reg` | fast | 0.205 | 0.003 | 0.211 | 0.004 |

## Both copies of the cell Liberty

The sign-off reads the layout flow platform's copy of the cell Liberty,
while the layout flow and the timing models read the kit's own copy. The
table gives the worst slack of each final layout in both modes, setup at
the slow corner and hold at the fast corner, under each copy, timed on the
layout with the mode SDCs and the sign-off's extraction
(`make liberty-copies` and its ECO forms; stepping 1 from R17, the
layouts of release 1.5 from R22). The figures under the platform's copy
equal the sign-off's own to the printed digit. No slack is negative under
either copy. The kit's copy takes 136 ps (base) and 142 ps (reduced) off
the worst setup of stepping 4, a path through ECO 3's two spares, where
the layouts of release 1.2 lost at most 41 ps.

| Layout | Setup, sign-off's copy | Setup, kit's copy | Hold, sign-off's copy | Hold, kit's copy |
|---|---|---|---|---|
| `bonito` base, stepping 1 | +0.814 ns | +0.782 ns | +0.083 ns | +0.055 ns |
| `bonito` reduced, stepping 1 | +0.674 ns | +0.639 ns | +0.079 ns | +0.067 ns |
| `bonito` base, stepping 4 | +0.435 ns | +0.300 ns | +0.086 ns | +0.057 ns |
| `bonito` reduced, stepping 4 | +0.320 ns | +0.178 ns | +0.079 ns | +0.067 ns |
| `bonito48` base | +0.764 ns | +0.731 ns | +0.077 ns | +0.049 ns |
| `bonito48` reduced | +0.755 ns | +0.729 ns | +0.075 ns | +0.059 ns |

## Closed and open

Closed in release 1.2: the 48-gate derivative with nine SRAMs, both
revisions signed off beside the unchanged 40-gate block. Its gate count
reaches the sign-off through its own design file (finding DV-1), every
file of it is named by its block (DV-2), CI compares the 40-gate netlist
and placed DEF with release 1.1's (DV-3), CI runs the same list for both
blocks (DV-4), and the floorplan check holds the base's start to the
outline rule (DV-5). Closed in release 1.1: the hand-off constraints are
plain SDC (finding H-1), the abstract keeps every pin and strap reachable
(H-2), and the integration notes state the capture rule of shift mode
(H-3). Closed in release 1.0: the scan enable is timed at the shift clock
in both directions (F-1, run R10), the reduced revision has its own
floorplan check, outline goal and direct equivalence proof, the hand-off
views are checked against their layout, and the testbench's listed
weaknesses are closed as `doc/verification.rst` describes.

Open, each with its reason in `doc/release.rst`: both blocks are above the
requirements' estimate of about 33,000 cells; the 40-gate reduced
revision's worst setup path lost 60 ps against R09 because one SRAM is
clocked after its capture flops; DRC runs without density rules and no
fill is added, and a release run leaves out the kit's extra rules; the
extraction corners are scaled nominal rules; the scan-shift simulation
has no delays; the testbench cannot disturb the code memory during a core
reset (review case R2-2); the proof that the one surviving control mutant
changes no port comes from a model check, because the equivalence tool
gives no answer on it; the layout flow and the timing models use the
kit's own copy of the cell Liberty while the sign-off reads the flow
platform's, under which each layout's worst setup slack is up to 41 ps
and its worst hold slack up to 28 ps higher (the shift mode's worst setup
up to 173 ps, and single interfaces up to 0.35 ns, as release 1.1 found); the derivative's layout and sign-off files keep the
top cell name `bonito`, and only its views are named `bonito48`; and the
capture rule binds a test program that no check here covers.

Closed in release 1.3: ECO 1 on both revisions of the 40-gate block,
with findings E-1 to E-7 of the design review (`doc/design_review.rst`,
section 3), among them the clock slew at `INPUT` that the reduced
revision missed in R18 (E-6) and the spares' `dont_touch` (E-7). The
kit's extra DRC rules, which a release run leaves out, passed with 0
violations on the GDS files of both ECO layouts of the release run, as a
check of its own beside it (R19).

Open in ECO 1: the reduced revision adds one gate of its own
(`eco1_49966`) beside the base's 144, because the base's cut net has no
room for its loads there, so the two patches are not cell for cell the
same; the reduced route releases nine held nets beside its last markers,
so its `nets_rerouted` goal counts them with the patch's nets;
`cells_removed` counts the gates that the patch sweeps, not fill, since
fill that keeps its site keeps its name; the spare clusters lie up to
486.4 um (base) and 573.4 um (reduced) from parts of the rows, and the
spare check holds them to 600 um.

Closed in release 1.4: ECO 2 on both revisions of the 40-gate block in
metal only, with findings M-1 to M-5 and R-3 of the design review
(`doc/design_review.rst`, section 4): the spare-aware checks take the
list of used spares and each was seen to fail on wrongly wired spares
(M-1), the flop and its clock branch were chosen together from a slew
estimate (M-2), both revisions were signed off on the working build
before the release run (M-3), the `nets_rerouted` goals are written from
the route (M-4), the bench keeps its twelve runs (M-5), and ECO 2's stage
stops unless the rebuilt release 1.3 layouts equal R19's sha256 (R-3).

Closed in release 1.5: the overrun decision of both blocks (ECO 3 on the
40-gate block, a new layout of the derivative), with the deadline sweep
in the bench of both and `make deadline-sweep`, which shows the sweep
failing on the derotator of releases 1.2 to 1.4. Findings N-1 to N-5 of
the design review (section 5) were met on the way.

Open in release 1.5: the derivative's `ID` does not tell its release 1.5
views from earlier ones, since its revision field stayed 0x01; ECO 3's
revision is 0x06, not 0x04, because a spare for bit 9 near the register
file was missing; the base's ECO 3 route released 15 held nets, two of
them clock nets, and routed them again; the deadline sweep's window is
fixed at each gate count; the derivative's outline moved by 5.76 um in
width and 3.78 um in height with its smaller netlist, so an SoC that
placed release 1.4's derivative must place it again (integration notes,
section 10).

Open in ECO 2: finding R-2 stays open, since a metal-only change cannot
add spares: the free spares lie up to 486.4 um (base) and 573.4 um
(reduced) from parts of the rows, and a free mux2 up to 758.2 um; the
spare check holds the first figure to 600 um, not to its own default of
300 um. The before-figures of the configuration registers' timing
(specification, section 10.5) come from the same script on R19's
extraction, which make does not rebuild, since the sign-off no longer
runs on the release 1.3 layouts. The bench does not check the beat at
which a change of `BIN_SHIFT` takes effect, nor `BIN_SHIFT` with the
wrap, saturate and mixed cases, gaps in the sample stream or an overrun
(`doc/verification.rst`, section 13.6).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/files.f` lists them in order |
| `tb/` | top-level testbench, four-state check and scan-shift bench |
| `model/` | bit-exact reference model and its tests |
| `tests/cases/` | generated test cases (register values, samples, expected maps), those of 48 gates in `gates48/` and of the ECOs in `eco1/` and `eco2/`, and the releases' sha256 figures |
| `eco/` | ECO 1's patches of the RTL, bench and model and its case generator; ECO 2's in `eco/eco2/` and ECO 3's in `eco/eco3/`, whose derotator patch the derivative takes too |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Tcl layout flow, one file per stage, and the reduced revision's stages |
| `scripts/` | floorplan, scan-chain, pin, view and clock checks and reports |
| `tools/` | tool-specific scripts and commands, see `tools/README.rst` |
| `designs/` | design files of the 48-gate derivative and of the three ECOs |
| `signoff/` | sign-off configuration of each block and revision, and the locked limits |
| `doc/` | specification, interface, integration notes, review, verification plan, release notes |
| `runs/` | run table, run records, layout picture and report excerpts |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests and then, for each block, the lock, design,
testbench, coverage and mutant checks of the sign-off command, the flow
through placement with its constraint, floorplan and scan-chain checks,
the equivalence proof of the placed netlist against the RTL, and the
early sign-off of the placed design. The two blocks' placements run side
by side, and the 40-gate block's synthesized netlist and placed DEF must
equal those of release 1.1 by their sha256 figures
(`tests/cases/bonito_release_1.1.sha256`). For ECO 3 it adds the lock,
design, testbench, coverage and mutant checks on ECO 3's patched sources
and the proof of their synthesized netlist against that RTL. The function
checks of ECO 1 and ECO 2 (ECO 2's case check, each one's bench, coverage
and mutant checks and synthesized-netlist proof) do not fit beside ECO
3's in about 20 minutes, so they run in `make signoff` (`make
eco1-function eco2-function`).

`make` builds the 40-gate block's base revision from RTL to GDS and the
hand-off views in `build/bonito/base/`, and `make reduced-views` its
reduced revision in `build/bonito/reduced/`. `BLOCK=bonito48` does the same
for the derivative in `build/bonito48/`, from a copy of `rtl/` with ECO
3's repair of the derotator (`eco/eco3/derotator.patch`). `make signoff`
rebuilds the 40-gate block's release 1.2 layouts as the starts of ECO 1
and checks them against R17's sha256, applies ECO 1 and ECO 2 to both
revisions and checks their results against the sha256 of R19 and R21,
applies ECO 3 to both revisions, lays out the derivative's two revisions,
runs the whole sign-off on the four layouts (`bonito-eco3-base`,
`bonito-eco3-reduced`, `bonito48-base`, `bonito48-reduced`;
`SIGNOFF_FLAGS=--release` for the release bars), two at a time at 7
threads each, with each run's output in `build/signoff_logs/`, then the
function checks of ECO 1 and ECO 2, the overrun deadline sweep on its own
(`make deadline-sweep`: it must fail on the derotator of ECO 2's sources
and of `rtl/` at 48 gates, and pass on both repaired blocks), and each
revision's own checks: the four-state reset check, the scan-shift
simulation of every chain, the floorplan check of the final layout, the
equivalence proofs, the views check (abstract, netlist, plain hand-off
SDCs timed in OpenSTA alone against the sign-off's interface slacks, and
timing models against flat timing), the clock report and the timing of
the final layout under both copies of the cell Liberty, and for the
reduced revision the pin comparison and the proof against the base's
routed netlist; for the ECO revisions also the spare check (count, ties,
open outputs, distance and `dont_touch`), the pin comparison against the
ECO's starts and the slack through each spare that ECO 3 uses, where the
spare checks hold each spare that ECO 2 or ECO 3 uses to the nets that
the revision's list gives. It fails when any committed file has changed,
and writes the wall time of each part to `build/signoff_times.txt`. Each
block is one flat level, so there is no timing across a hierarchy to
check and no script for it.

Required tools, all installed on the build machine: the `signoff` command,
which is the project's sign-off, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD with OpenSTA, Yosys, Verilator,
KLayout, Python 3 with NumPy, and the ihp-sg13g2 kit under `$PDK_ROOT`.
