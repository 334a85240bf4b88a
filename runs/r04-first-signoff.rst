.. ==========================================================================
.. r04-first-signoff.rst
.. First whole sign-off of the base revision
.. ==========================================================================

====================================
R04 First whole sign-off, base
====================================

1. Run
======

The whole sign-off ran on the routed layout of R03 (DEF, GDS and netlist
copied at 00:14 to a snapshot folder), in both modes at the slow, typical
and fast corners. The verdict was SIGNOFF FAIL with 26 checks passed and
four failed::

    FAIL  structure    5 of 6 items passed
          fail unread_input: 4 unread inputs not listed under [[allow]]
          what = "unread_input": reg_wdata[28], reg_wdata[29], reg_wdata[30], reg_wdata[31]
    FAIL  sdc          19 of 23 items passed
          fail input_delay/func: scan_in[0]: no [[timing.port]] gives input_ns
    FAIL  lvs          9 of 67 items passed
          fail gds/macros: 3 macros differ from their own GDS files
          fail cell_pins: 301 LEF pins have no label in their cell's layout
    ERROR record       runs/signoff.csv has no row for bonito-base

Setup slack was +0.856 ns in func and +1.853 ns in shift at the slow
corner, hold +0.055 ns at the fast corner, the static drop 0.042% on VDD,
DRC, routing and antennas clean, and the workload drew 35.3 mW.

2. Diagnosis and fixes
======================

- No register holds bits 31 to 28 of a write. The bits are listed as
  unread inputs with that reason, and the port keeps its 32-bit width.
- The limits give the scan ports a budget only in shift and the functional
  ports only in func. The configuration now states the budgets that the
  constraints apply in the other mode, the same as those of the interface
  that each port belongs to.
- The GDS merge handed the kit's layouts to the DEF reader as macro
  layouts, which dropped their text labels, so every cell pin lost its
  label and the extraction joined nets inside the cells. The merge now
  reads the cell library over the abstracts and copies each SRAM's tree on
  its own, since the SRAM layouts share subcell names with different
  contents. Each merged SRAM was compared with its own GDS by XOR on every
  layer, with no difference.

3. Check of the fixes
=====================

``signoff run --only lvs,structure,sdc`` on the same DEF with the new GDS
(R05) passed all three: structure 7 of 7, sdc 23 of 23 and lvs 12 of 12
items. The record check needs a run with ``--record``.
