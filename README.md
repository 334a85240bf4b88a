# Bonito-RDP

Bonito-RDP is the range-Doppler processor of one receive channel of a 77 GHz
PMCW radar SoC. It correlates each pulse of 4,096 binary chips with the
code for a window of 40 range gates, corrects fine Doppler across the
code's eight blocks with four phasor hypotheses, corner-turns 32 pulses
through SRAM and transforms each gate with a 32-point FFT. It is one flat
block in IHP SG13G2 at 120 MHz, with nine SRAM macros.

![Routed layout of the base revision](runs/routed.png)

## Status

The base revision is laid out at full size (40 gates, eight SRAMs) and
reaches GDS. The latest whole sign-off run (R04 in `runs/`) passed every
check but four: structure (four unread register-data bits, now listed),
sdc (port budgets of the modes that the limits leave open, now listed),
lvs (cell labels lost in the GDS merge, now fixed) and record (no recorded
figures yet). Runs of those checks alone on the fixed files pass. The
design is **not signed off** until one whole run from a clean build gives
SIGNOFF PASS; see `signoff/pending` for what is open. The RTL is frozen
at commit a8e15b4. The reduced revision is not started.

## Targets and results

Figures come from the sign-off run R04 on the routed base layout, unless
the run column names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, slow corner setup | 8.333 ns, 0.25 ns uncertainty | +0.856 ns slack (func), +1.853 ns (shift) | R04 |
| register clock, setup | 20 ns, 0.6 ns uncertainty | met, within the figures above | R04 |
| hold, fast and slow corner | 0.05 ns uncertainty | +0.055 ns (fast), +0.213 ns (slow) | R04 |
| sample input delay | 3.3 ns | met | R04 |
| map output delay | 3.8 ns | met | R04 |
| register port delay | 9 ns in and out | met | R04 |
| scan shift | 25 MHz, 10 ns ports | met; 16 chains shifted bit for bit | R04, scan-shift |
| port registers against mean clock | 300 ps | 70 ps | R04 |
| static IR drop per rail | 2% | 0.042% VDD, 0.039% VSS | R04 |
| utilization, cells over core less macros | 50% base | 53.6% after tree and repair (49.5% at floorplan) | R04 |
| utilization, sign-off definition | none | 70.8% | R04 |
| cells | about 33,000 | 45,833 synthesized, 52,914 placed with tree and repair | R01, R04 |
| SRAM macros | nine at 48 gates | eight at 40 gates | R01 |
| outline | 1.6:1 | 2,044.32 x 1,277.64 um, 2.612 mm2 | R04 |
| frame latency `frame_cycles` | 73,728 cycles | 68,242 cycles | R04 |
| DRC, LVS, antennas | clean | DRC 0, antennas 0; LVS clean on the fixed GDS | R04, R05 |
| power at the workload | none | 35.3 mW (typical corner) | R04 |
| line and branch coverage | 90% | 99.7% lines, 95.9% branches | R04 |
| mutants | 26 of 30, 14 of 20 | 100% and 95% | R04 |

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

It runs the model's tests, the testbench, coverage-independent mutant
check and lock check of the sign-off command, the flow through placement
with its constraint and floorplan checks, the equivalence proof of the
placed netlist against the RTL, and the early sign-off of the placed
design. `make` builds the base revision from RTL to GDS, `make views` the
hand-off views, and `make signoff` rebuilds everything and runs the whole
sign-off and the project's own checks.

Required tools, all installed on the build machine: the `signoff` command,
which is the project's sign-off, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Yosys, Verilator,
KLayout, Python 3 with NumPy, and the ihp-sg13g2 kit under `$PDK_ROOT`.
