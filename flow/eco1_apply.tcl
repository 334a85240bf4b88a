# ==========================================================================
# eco1_apply.tcl
# ECO 1 patch and spare cells on the released layout
# ==========================================================================

source flow/setup.tcl

read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]

# Faults of the start's wiring, such as a ring that the release's router
# left, which the patch must not add to
set stream [open $results/eco1_start_wiring.txt w]
puts $stream [check_wiring -verbose]
close $stream

# --------------------------------------------------------------------------
# Patch and spares
# --------------------------------------------------------------------------

# Fill goes first, so that the new cells take its sites; the finish stage
# fills the rows again, and fill that keeps its site keeps its name.
set fill 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill
    }
}

# place_at(instance, x, y, orientation): puts the cell's box corner, not
# its origin, at x y, as DEF does
proc place_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    $inst setPlacementStatus PLACED
}

source $::env(ECO_PATCH_TCL)
source $::env(ECO_SPARE_TCL)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Start cells must not move, so every cell that the patch did not add is
# checked at its start place.
check_placement -verbose

# --------------------------------------------------------------------------
# Wires of the changed nets
# --------------------------------------------------------------------------

set changed 0
set stream [open $::env(ECO_NETS) r]
foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
close $stream

write_def $results/eco1_patched.def
append_status eco1_apply "$fill fill cells lifted, $changed nets to route" 0
