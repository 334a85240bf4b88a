.. ==========================================================================
.. r18-eco1.rst
.. ECO 1 on the routed 40-gate layouts
.. ==========================================================================

=======================================
R18 ECO 1 on the routed 40-gate layouts
=======================================

1. Runs
=======

``make eco1`` rebuilt the release 1.2 layouts of the 40-gate block as the
starts, which equalled R17's sha256, and applied ECO 1 to both revisions
in the development build. The patch stage takes about four minutes a
revision (most of it the signatures and about a thousand SAT problems),
and apply, route, splice and join about two minutes on the base and nine
on the reduced revision, at 8 threads. The table gives the flow's own
figures on its extraction.

+---------------------------------+-------------------+-------------------+
| Figure                          | Base              | Reduced           |
+=================================+===================+===================+
| changed endpoints               | 29 and ``INPUT``  | the base's patch  |
+---------------------------------+-------------------+-------------------+
| cells added (patch, spares)     | 144, 384          | 144, 384          |
+---------------------------------+-------------------+-------------------+
| gates swept                     | 96                | 98                |
+---------------------------------+-------------------+-------------------+
| pins rewired                    | 30                | 30                |
+---------------------------------+-------------------+-------------------+
| nets routed (patch, spare ties) | 272, 96           | 276, 96           |
+---------------------------------+-------------------+-------------------+
| held nets released              | 0                 | 9                 |
+---------------------------------+-------------------+-------------------+
| router violations               | 0                 | 0                 |
+---------------------------------+-------------------+-------------------+
| slow setup / fast hold (ns)     | +0.706 / +0.042   | +0.438 / +0.050   |
+---------------------------------+-------------------+-------------------+

``runs/eco1_base_cells.tsv`` and ``runs/eco1_reduced_cells.tsv`` list
every cell added or removed and every pin rewired, with its reason, and
``runs/eco1_reduced.png`` shows them on the reduced layout: added cells
red, removed cells blue and spares black.

2. Findings on the way
======================

The first routes held every other net and left 1,408 violations: new
cells sat in fill sites under the held Metal1 and Metal2 wires, which
pass freely over fill. Sites under no held Metal1 or Metal2 wire, with a
site spare on either side, brought the count to 0; the sites of the
swept gates count as free.

Gates copied with the patched netlist's sizes drove 250 to 1,700 um of
wire, and slow setup read -2.30 ns on the sample input and the
configuration enable. Stronger twins for gates on wide nets, and
repeaters on nets over 400 um, brought it to +0.052 ns. A repeater on
every net over 250 um put three in series on the sample path and lost
0.2 ns again.

A whole sign-off of that layout failed only its equivalence check::

    FAIL  equiv        5 of 6 items passed, 839 s
            fail registers: 2 of 6831 registers' next states differ from the synthesised netlist: u_reg_file.read_data_q[0], u_reg_file.read_data_q[9]

The patch had taken ``_39155_`` for ``u_reg_file.range_start_q[0]``: the
two had equal signatures but differed in a term that no random value
reached. Every cut point is now proved by the SAT solver before it is
taken (103 proofs on the base). With the right cut points the read path
met slow setup by +0.706 ns, where the wrong one had left +0.052 ns.

The reduced revision's own patch chose other cut points and came out with
other cells, so it now takes the base's patch cell for cell and finds its
own nets for the cut points. Its first route left one or two markers at
the register port's flops on the south edge, with every neighbour held.
The layout's own changed nets are routed first, and held nets within 2 um
of a remaining marker are released and routed with the patch: nine on the
reduced revision, none on the base. The reduced start's wiring already
holds one ring of wire (net ``_35926_``), so the join stage compares the
faults of the spliced wiring with the start's rather than with zero.

3. Sign-off
===========

Each revision was signed off on its own with the release bars,
``signoff run signoff/bonito_eco1.toml -D variant=REVISION --release``,
after its rows had been added to ``runs/signoff.csv`` by a ``--record``
run of the checks that give the recorded figures. The base gave, in 31
minutes beside CI::

    SIGNOFF PASS bonito-eco1-base: 31 passed; not applicable: rebuilt, levels, faults

The reduced revision, in 25 minutes, failed one check::

    FAIL  clocks       14 of 16 items passed, 497 s
            fail slew/func/typ_1p20V_25C: 190.35 ps (at most 150), u_reg_file.iq_swap_q$_DFFE_PP0P_/CLK; 1 of 6831 pins over
    SIGNOFF FAIL bonito-eco1-reduced (not signed off): 30 passed; failed: clocks; not applicable: rebuilt, levels, faults

The patch connects ``INPUT``'s clock to the configuration clock net with
room for a load nearest the register's first estimate; in the reduced
layout ``INPUT`` lies far from that net's driver, and the branch is too
slow at the typical corner. The miss stands in ``signoff/pending``. A
replay that took the nearest branch of the clock and put the register
beside its driver changed nothing: no leaf of that clock has room, and
the nearest free flop site lies about 140 um from the gate. The fix needs
a leaf buffer for ``INPUT`` or a freed site beside the gate, and then a
new sign-off of the reduced revision. Its frozen figures met their
goals (the goals check passed 13 of 13).

The base's first run with the release bars had passed 30 checks and
failed only the record, which had no row yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bonito-eco1-base: run once with --record, and commit it
    figures: ... setup_slack_ns=0.80718 hold_slack_ns=0.077121 ...

+----------------------------------+-------------------+-------------------+
| Figure (sign-off)                | Base              | Reduced           |
+==================================+===================+===================+
| setup, func, slow (ns)           | +0.807            | +0.616            |
+----------------------------------+-------------------+-------------------+
| hold, fast (ns)                  | +0.077            | +0.062            |
+----------------------------------+-------------------+-------------------+
| setup, shift, slow (ns)          | +1.275            | +1.628            |
+----------------------------------+-------------------+-------------------+
| static IR drop, VDD              | 0.042%            |                   |
+----------------------------------+-------------------+-------------------+
| ``cells_added`` / goal           | 528 / 528         | see below         |
+----------------------------------+-------------------+-------------------+
| ``cells_removed`` / goal         | 96 / 96           |                   |
+----------------------------------+-------------------+-------------------+
| ``cells_moved``, ``resized``     | 0, 0              |                   |
+----------------------------------+-------------------+-------------------+
| ``nets_rerouted`` / goal         | 464 / at most 464 |                   |
+----------------------------------+-------------------+-------------------+

The reduced figures of setup and hold are those of its ``--record`` run;
its shift setup is from ``make eco1-paths`` on the same extraction. The
worst hold of the reduced revision, +0.062 ns, is the scan path into
``u_reg_file.fft_mask_q[1]``, a register on the configuration clock,
which now also clocks ``INPUT``; in release 1.2 it was +0.079 ns.

4. Own checks
=============

On the development build, for both revisions: the four-state reset check
on the patched sources, the scan-shift simulation of all 16 chains
(lengths 75 and 450 or 451, ``INPUT`` on chain 1), the floorplan check
with the 384 spares accepted, the spare check (limit 600 um), the pin
comparisons (reduced against base, and each against its release 1.2
start), the clock report, the proofs of each final netlist against the
patched RTL and of the reduced against the base, the proof of the
surviving mutant on the patched sources, and the report of the added
paths all passed, and so did the Liberty copies and the views check. The
views check first stopped on the 288 open outputs of the spare gates,
which have no parasitics; those alone may now lack them.

The signed-off base layout was built before the route stage opened rings
of wire and the apply stage recorded the start's wiring faults. Its start
has no ring and its route left no marker, so neither step has anything to
do there, but a rebuild of the base from the committed scripts has not
been compared with it; its views were built from it as it stands.

5. CI
=====

``.ci/run`` in a fresh clone of commit 8754ed9, with the ECO
steps (the ECO's bench, coverage and mutant checks and the proof of its
synthesized netlist added to both blocks' list) passed in 1,315 s. It ran
beside the base's sign-off, which took most of the machine, so the figure
is high; the list alone was 661 to 763 s before ECO 1.

6. Not run
==========

The release run of ``make signoff`` from a clean checkout, which makes
release 1.3, has not been run. The extra DRC rules of the kit were
not run on either ECO layout: the base's first full run was stopped in
them when the patch had to change.
