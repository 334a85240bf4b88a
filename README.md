# Bonito-RDP

Bonito-RDP is the range-Doppler processor of one receive channel of a 77 GHz
PMCW radar SoC. It correlates each pulse of 4,096 binary chips with the
code for a window of 40 range gates, corrects fine Doppler across the
code's eight blocks with four phasor hypotheses, corner-turns 32 pulses
through SRAM and transforms each gate with a 32-point FFT. It is one flat
block in IHP SG13G2 at 120 MHz, with eight SRAM macros at 40 gates.

![Routed layout of the base revision](runs/routed.png)

## Status

**Release 1.1** is commit f56914c. Run R14 built it from a clean
checkout with one `make signoff`: both revisions from RTL to GDS and
views, the whole sign-off of each with the release bars, and then every
own check of each. The sign-off gave

    SIGNOFF PASS bonito-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bonito-reduced: 31 passed; not applicable: rebuilt, levels, faults

and every own check passed, the new checks of the hand-off views included
(`runs/r14-release-1.1.rst`). Release 1.1 changes only the hand-off views
and the integration notes: the constraints of each mode are plain SDC that
a timer reads without the sign-off installed, and the abstract leaves
every pin and supply strap reachable (`doc/release.rst`, section 2). The
layouts are release 1.0's: the final DEFs of R14 are byte-identical to a
rebuild of release 1.0's layout inputs (commit 2820ab1, which differs
from 0d461d9 in documents only), and the GDS files identical but for
their write dates. A first run of this release, R13, failed on a fault of
the new views check alone (`runs/r13-release-attempt.rst`). Release 1.0
is commit 0d461d9, run R12. The figures below come from R14 unless the
run column names another; every one equals R12's.

The block has two revisions. The base is 2,044.32 x 1,277.64 um. The
reduced revision keeps the base's width, pins, macros and scan-stitched
logic, and its north edge lies 64.26 um (5.03%) further south. Its routed
netlist is proved equal to the base's. `doc/release.rst` lists the views
and the known limitations, and `doc/integration.rst` tells the SoC team
how to place the eight copies.

## Targets and results

Utilization follows the specification's definition (cells over the core
left by the macros). Setup is at the slow corner and hold at the fast
corner unless stated.

| Target | Limit | Base | Reduced | Run |
|---|---|---|---|---|
| core clock setup, func | 8.333 ns, 0.25 ns uncertainty | +0.814 ns | +0.674 ns | R14 |
| setup, shift (40 ns) | 0.6 ns uncertainty | +2.040 ns | +2.049 ns | R14 |
| hold, both modes | 0.05 ns uncertainty | +0.083 ns (fast), +0.234 ns (slow) | +0.079 ns (fast), +0.265 ns (slow) | R14 |
| port registers against mean clock | 500 ps func, 1.2 ns shift (sign-off's bars with macros) | 68 ps func, 181 ps shift | 99 ps func, 138 ps shift | R14 |
| static IR drop per rail | 2% (block's share 0.5%) | 0.038% VDD, 0.039% VSS | 0.041% VDD, 0.062% VSS | R14 |
| utilization after repair | 50% base, about 56% reduced | 53.5% | 58.5% | R14 |
| utilization, sign-off's measure (macros counted) | none | 70.7% | 74.7% | R14 |
| outline | 1.6:1; reduced 5% less height | 2,044.32 x 1,277.64 um | 2,044.32 x 1,213.38 um | R14 |
| die area goal | at most 2,612,000 um2; reduced its own outline | 2,611,905 um2 | 2,480,537 um2 | R14 |
| pins west, east, south | reduced: unchanged | 185 signal pins | all 185 unchanged in layer, position and order | R14 |
| cells | about 33,000 (estimate) | 45,692 synthesized, 52,851 placed | 45,692 synthesized, 53,207 placed | R14 |
| SRAM macros | nine at 48 gates | eight at 40 gates | eight | R01 |
| `frame_cycles` | 73,728 cycles | 68,242 cycles | 68,242 cycles | R14 |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS 12 of 12, 0 antenna faults | 0 markers, LVS 12 of 12, 0 antenna faults | R14 |
| equivalence | proved | routed netlist to RTL | routed netlist to RTL and to the base's routed netlist | R14 |
| power at the workload | none | 35.3 mW, typical corner | 36.0 mW | R14 |
| line and branch coverage | 90% | 99.7% lines, 95.9% branches | same | R14 |
| mutants caught | 26 of 30 and 14 of 20 | 100% and 95% (the one survivor shown unable to reach a port) | same | R14 |
| hand-off views | agree with the layout and the sign-off | abstract with every pin reachable; plain SDCs give each interface slack of the sign-off within 73 ps; models within 35 ps of flat timing | within 47 ps; models within 31 ps | R14 |

The worst slack of each interface, from the sign-off's timing tables of
R14 (`scripts/interface_slacks.py`), in ns. The views check times the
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

## Closed and open

Closed in release 1.1: the hand-off constraints are plain SDC that state
what the sign-off timed, and a timer without the sign-off installed reads
them (finding H-1); the abstract keeps every signal pin and its strip to
the edge clear and every supply strap clear (H-2); the integration notes
state the capture rule that the shift mode's untimed hold between the
clock domains relies on (H-3). Closed in release 1.0: the scan enable is
timed at the shift clock in both directions (finding F-1, run R10), the
reduced revision has its own floorplan check, outline goal and direct
equivalence proof, the hand-off views are checked against their layout,
and the testbench's listed weaknesses are closed as
`doc/verification.rst` describes.

Open, each with its reason in `doc/release.rst`: the size is above the
requirements' estimate because the window is 40 gates; the reduced
revision's worst setup path lost 60 ps against R09 because one SRAM is
clocked after its capture flops; DRC runs without density rules and no
fill is added; the extraction corners are scaled nominal rules; the
scan-shift simulation has no delays; the testbench cannot disturb the code memory during a core reset (review case R2-2); the proof that the one surviving control mutant changes no port comes from a model check, because the equivalence tool gives no answer on it; the layout flow and the timing models use the kit's own copy of the cell Liberty while the sign-off reads the flow platform's, under which the interfaces show up to 0.35 ns more setup slack; and the capture rule binds a test program that no check here covers.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/files.f` lists them in order |
| `tb/` | top-level testbench, four-state check and scan-shift bench |
| `model/` | bit-exact reference model and its tests |
| `tests/cases/` | generated test cases (register values, samples, expected maps) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Tcl layout flow, one file per stage, and the reduced revision's stages |
| `scripts/` | floorplan, scan-chain, pin, view and clock checks and reports |
| `tools/` | tool-specific scripts and commands, see `tools/README.rst` |
| `signoff/` | sign-off configuration of each revision and the locked limits |
| `doc/` | specification, interface, integration notes, review, verification plan, release notes |
| `runs/` | run table, run records, layout picture and report excerpts |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the lock, design, testbench, coverage and
mutant checks of the sign-off command, the flow through placement with its
constraint, floorplan and scan-chain checks, the equivalence proof of the
placed netlist against the RTL, and the early sign-off of the placed
design.

`make` builds the base revision from RTL to GDS and the hand-off views in
`build/bonito/base/`, and `make reduced-views` the reduced revision in
`build/bonito/reduced/`. `make signoff` builds both, runs the whole
sign-off on each (`SIGNOFF_FLAGS=--release` for the release bars) and then
each revision's own checks: the four-state reset check, the scan-shift
simulation of every chain, the floorplan check of the final layout, the
equivalence proofs, the views check (abstract, netlist, plain hand-off
SDCs timed in OpenSTA alone against the sign-off's interface slacks, and
timing models against flat timing) and the clock report, and for the
reduced revision the pin comparison and the proof against the base's
routed netlist. It writes the wall time of each part to
`build/signoff_times.txt`. The block is one flat level, so there is no
timing across a hierarchy to check and no script for it.

Required tools, all installed on the build machine: the `signoff` command,
which is the project's sign-off, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD with OpenSTA, Yosys, Verilator,
KLayout, Python 3 with NumPy, and the ihp-sg13g2 kit under `$PDK_ROOT`.
