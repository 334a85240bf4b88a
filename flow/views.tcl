# ==========================================================================
# views.tcl
# Hand-off views of the final layout
# ==========================================================================

# Run once for each corner with CORNERS naming it, which writes that
# corner's Liberty model and SPEF, and once with VIEW_SHARED set, which
# writes the abstract, netlist, constraints and pin list.

source flow/setup.tcl

read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

set views $results/views
file mkdir $views

# --------------------------------------------------------------------------
# Timing model and parasitics of one corner
# --------------------------------------------------------------------------

# A model written with several corners loaded takes the slow clock-to-
# output into the fast view, so each corner has a session of its own.
if {![info exists ::env(VIEW_SHARED)]} {
    set corner [lindex $corners 0]
    extract_corners $views/bonito
    file rename -force $views/bonito.$corner.spef $views/bonito_$corner.spef
    file delete $views/bonito.spef
    write_timing_model -corner $corner -library_name bonito_$corner -cell_name bonito $views/bonito_$corner.lib
    exit
}

# --------------------------------------------------------------------------
# Abstract, netlist and constraints
# --------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views/bonito.lef
write_verilog $views/bonito.v
file copy -force $::env(VIEW_SDC) $views/bonito.sdc

# constraints of each mode, byte for byte
foreach mode {func shift} {
    file copy -force constraints/$mode.sdc $views/bonito_$mode.sdc
}

# --------------------------------------------------------------------------
# Pin list
# --------------------------------------------------------------------------

# One line a pin shape: port, direction, edge, layer and the centre in
# microns, west and east edges south to north, the south edge west to east.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[$box xMin] == [$die xMin]} {
                set edge west
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
            } elseif {[$box yMax] == [$die yMax]} {
                set edge north
            } else {
                set edge top
            }
            lappend pins [list [$bterm getName] [string tolower [$bterm getIoType]] $edge \
                [[$box getTechLayer] getName] $x $y]
        }
    }
}
set channel [open $views/bonito_pins.tsv w]
puts $channel "port\tdirection\tedge\tlayer\tx_um\ty_um"
foreach edge {west east south north top} {
    set on_edge [lsearch -all -inline -index 2 $pins $edge]
    set order [expr {$edge in {west east} ? 5 : 4}]
    foreach pin [lsort -real -index $order $on_edge] {
        lassign $pin name direction side layer x y
        puts $channel [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $name $direction $side $layer $x $y]
    }
}
close $channel

append_status views "abstract, netlist, constraints, pin list; Liberty and SPEF of slow, typ and fast" 0
