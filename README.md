# Bonito-RDP

Bonito-RDP is the range-Doppler processor of one receive channel of a 77 GHz
PMCW radar SoC. It correlates each pulse of 4,096 binary chips with the
code for a window of 40 range gates, corrects fine Doppler across the
code's eight blocks with four phasor hypotheses, corner-turns 32 pulses
through SRAM and transforms each gate with a 32-point FFT. It is one flat
block in IHP SG13G2 at 120 MHz, with eight SRAM macros at 40 gates.

![Routed layout of the base revision](runs/routed.png)

## Status

The base revision is **signed off**: `make signoff` in a clean checkout
(run R08 in `runs/`) rebuilt the design from RTL to GDS and views, and the
sign-off command gave `SIGNOFF PASS bonito-base: 30 passed`, with every
own check passing after it. The window is 40 gates, so the block has
eight SRAMs (run record R01 gives the choice). The RTL is frozen at commit
a8e15b4. The reduced revision, with the north edge moved south by 64.26 um
(just over 5%), also passed a whole sign-off (`SIGNOFF PASS bonito-reduced:
30 passed`, run R09) on a layout built by `make reduced-views` from the
base, with its frozen logic, pins and pin order held to the base and the
project's pin comparison passing. It was signed off in the working build,
not yet from a clean checkout (`make reduced-signoff`).

## Targets and results

The figures come from the sign-off run R08 unless the run column names
another. Utilization follows the specification's definition (cells over
the core left by the macros).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock setup, slow corner | 8.333 ns, 0.25 ns uncertainty | +0.802 ns (func), +1.306 ns (shift) | R08 |
| register clock setup | 20 ns, 0.6 ns uncertainty | met, inside the figures above | R08 |
| hold, fast and slow corner | 0.05 ns uncertainty | +0.059 ns (fast), +0.243 ns (slow) | R08 |
| sample input delay | 3.3 ns | met | R08 |
| map output delay | 3.8 ns | met | R08 |
| register port delay | 9 ns in and out | met | R08 |
| scan shift | 25 MHz, 10 ns ports | met; all 16 chains shift bit for bit | R08 |
| port registers against mean clock | 300 ps | 75 ps | R08 |
| static IR drop per rail | 2% | 0.050% VDD, 0.047% VSS | R08 |
| utilization | 50% base | 49.5% at floorplan, 53.6% after tree and repair | R08 |
| utilization, sign-off's measure (macros counted) | none | 70.8% | R08 |
| cells | about 33,000 | 45,833 synthesized, 53,105 placed with tree and repair | R01, R08 |
| SRAM macros | nine at 48 gates | eight at 40 gates | R01 |
| outline | 1.6:1 | 2,044.32 x 1,277.64 um, 2.612 mm2 | R06, R08 |
| `frame_cycles` | 73,728 cycles | 68,242 cycles | R08 |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS 12 of 12, 0 antenna faults | R08 |
| equivalence, routed netlist to RTL | proved | proved | R08 |
| power at the workload | none | 35.5 mW, typical corner | R08 |
| line and branch coverage | 90% | 99.7% lines, 95.9% branches | R08 |
| mutants caught | 26 of 30 and 14 of 20 | 100% and 95% | R08 |
| reduced revision, clean sign-off | same limits | SIGNOFF PASS; setup +0.734 ns, hold +0.068 ns | R09 |
| reduced revision, utilization | about 56% | 53.9% at the start, 58.6% after repair | R09 |
| reduced revision, pins west, east, south | unchanged | all 185 unchanged in layer, position and order | R09 |

The table leaves two points to the run records: the placement-stage
estimate of the final flow is -0.87 ns on register paths before repair,
where the earlier floorplan of R03 met the -0.42 ns goal at that stage;
and one control mutant survives that no test at the ports can reach
(R06).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/files.f` lists them in order |
| `tb/` | top-level testbench, four-state check and scan-shift bench |
| `model/` | bit-exact reference model and its tests |
| `tests/cases/` | generated test cases (register values, samples, expected maps) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Tcl layout flow, one file per stage |
| `scripts/` | floorplan, scan-chain and port-clock checks |
| `tools/` | tool-specific scripts and commands, see `tools/README.rst` |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, review, verification plan |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the lock, design, testbench, coverage and
mutant checks of the sign-off command, the flow through placement with its
constraint, floorplan and scan-chain checks, the equivalence proof of the
placed netlist against the RTL, and the early sign-off of the placed
design. `make` builds the base revision from RTL to GDS and the hand-off views
(`doc/integration.rst` lists them), and `make signoff` rebuilds everything
and runs the whole sign-off and then the project's own checks: the
four-state reset check, the scan-shift simulation of every chain, the
port-clock report, the floorplan check of the final layout and the
equivalence proof of the routed netlist. The block is one flat level, so
there is no timing across a hierarchy to check and no script for it.

Required tools, all installed on the build machine: the `signoff` command,
which is the project's sign-off, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Yosys, Verilator,
KLayout, Python 3 with NumPy, and the ihp-sg13g2 kit under `$PDK_ROOT`.
