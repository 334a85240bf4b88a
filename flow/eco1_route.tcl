# ==========================================================================
# eco1_route.tcl
# Routing of the changed nets with every other wire held
# ==========================================================================

source flow/setup.tcl

read_def $results/eco1_patched.def
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# --------------------------------------------------------------------------
# Held wires
# --------------------------------------------------------------------------

# The router moves wires of other nets to make way, the clock trunks
# included, and keeps only special wiring in place. In this scratch copy
# every net outside the change becomes special with its shapes as special
# wires, and only the changed nets' wiring is taken back into the layout.
set changed_nets [dict create]
set stream [open $::env(ECO_NETS) r]
foreach name [split [string trim [read $stream]] \n] {
    dict set changed_nets $name 1
}
close $stream

set held 0
set held_nets {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
    incr held
}
puts "held nets: $held"

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose

detailed_route \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    -output_drc $reports/eco1_route_drc.rpt \
    -verbose 1

# A second call goes on from the first one's wires and reroutes only the
# nets at its markers.
if {[report_markers $reports/eco1_route_drc.rpt] > 0 && [info exists ::env(ECO_SECOND_ROUTE)]} {
    detailed_route \
        -bottom_routing_layer Metal1 \
        -top_routing_layer Metal5 \
        -output_drc $reports/eco1_route_drc.rpt \
        -or_seed 1 \
        -verbose 1
}

# Only the changed nets' wiring leaves this copy, so the held nets lose
# their special wires before the DEF is written.
foreach net $held_nets {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $results/eco1_scratch.def
append_status eco1_route [format "%d nets held; router violations %d" $held [report_markers $reports/eco1_route_drc.rpt]] 0
