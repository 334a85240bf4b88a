# ==========================================================================
# eco2_apply.tcl
# ECO 2 connections on the spare cells of the layout
# ==========================================================================

source flow/setup.tcl

read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

# Faults of the start's wiring, which the patch must not add to
set stream [open $results/eco2_start_wiring.txt w]
puts $stream [check_wiring -verbose]
close $stream

# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------

source $::env(ECO_PATCH_TCL)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The patch is made in metal, so every cell stays where it was.
if {[llength [$block getInsts]] != $cells} {
    error "the patch changed the cell count from $cells to [llength [$block getInsts]]"
}
check_placement -verbose

# --------------------------------------------------------------------------
# Wires of the changed nets
# --------------------------------------------------------------------------

# Nets left with their driver alone lose their wiring and are not routed.
set changed 0
foreach list [list $::env(ECO_NETS) $::env(ECO_UNLOADED)] {
    set stream [open $list r]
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
}

write_def $results/eco2_patched.def
append_status eco2_apply "$changed nets to route, $cells cells as in the start" 0
