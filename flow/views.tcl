# ==========================================================================
# views.tcl
# Hand-off views of the final layout
# ==========================================================================

# Run once for each corner with CORNERS naming it, which writes that
# corner's Liberty model and SPEF, and once with VIEW_SHARED set, which
# writes the abstract, netlist and pin list. flow/handoff.tcl writes the
# constraints of each mode.

source flow/setup.tcl

read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

set views $results/views
file mkdir $views

# The derivative's views carry its own cell name, so that one library can
# hold both blocks.
set cell [expr {[info exists ::env(VIEW_CELL)] ? $::env(VIEW_CELL) : "bonito"}]

proc rename_cell {path pattern replacement} {
    if {$::cell eq "bonito"} {
        return
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    regsub -line $pattern $text $replacement text
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# --------------------------------------------------------------------------
# Timing model and parasitics of one corner
# --------------------------------------------------------------------------

# A model written with several corners loaded takes the slow clock-to-
# output into the fast view, so each corner has a session of its own.
if {![info exists ::env(VIEW_SHARED)]} {
    set corner [lindex $corners 0]
    extract_corners $views/$cell
    file rename -force $views/$cell.$corner.spef $views/${cell}_$corner.spef
    file delete $views/$cell.spef
    rename_cell $views/${cell}_$corner.spef {^\*DESIGN "bonito"$} "*DESIGN \"$cell\""
    write_timing_model -corner $corner -library_name ${cell}_$corner -cell_name $cell $views/${cell}_$corner.lib
    exit
}

# --------------------------------------------------------------------------
# Abstract, netlist and constraints
# --------------------------------------------------------------------------

# The layout tool writes the pins of the abstract, and flow/abstract.py
# replaces its obstructions, which cover every layer whole, by ones built
# from the shapes that write_abstract_shapes queries here.
proc write_abstract_shapes {path} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set die   [$block getDieArea]
    set channel [open $path w]
    puts $channel "# shapes of the final layout for flow/abstract.py, in database units"
    puts $channel "units [$block getDbUnitsPerMicron]"
    puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

    # minimum spacing, and the spacing at the widest width and longest run
    set width [expr {max([$die dx], [$die dy])}]
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        set layer [$tech findLayer $name]
        puts $channel "layer $name [$layer getSpacing] [$layer getSpacing $width $width]"
    }

    # pin shapes
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $channel [join [list pin [$bterm getName] [$bterm getSigType] \
                    [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
    }

    # every TopMetal1 shape of a net, special wiring and routing alike
    set top [$tech findLayer TopMetal1]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $top} {
                    puts $channel [join [list shape [$net getName] TopMetal1 \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia] && [$shape getTechLayer] eq $top} {
                puts $channel [join [list shape [$net getName] TopMetal1 \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            }
        }
    }
    close $channel
}

set work $results/abstract
file mkdir $work
write_abstract_lef -bloat_occupied_layers $work/tool_abstract.lef
write_abstract_shapes $work/shapes.tsv
puts [exec python3 flow/abstract.py $work/tool_abstract.lef $work/shapes.tsv $views/$cell.lef $cell]
write_verilog $views/$cell.v
rename_cell $views/$cell.v {^module bonito\M} "module $cell"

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
set channel [open $views/${cell}_pins.tsv w]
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
