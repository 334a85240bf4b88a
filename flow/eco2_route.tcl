# ==========================================================================
# eco2_route.tcl
# Routing of the changed nets with every other wire held
# ==========================================================================

source flow/setup.tcl

read_def $results/eco2_patched.def
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# --------------------------------------------------------------------------
# Held wires
# --------------------------------------------------------------------------

# The router moves wires of other nets to make way, the clock trunks
# included, and keeps only special wiring in place. In this scratch copy
# every net outside the change becomes special with its shapes as special
# wires, and only the changed nets' wiring is taken back into the layout.
# Nets that the patch makes carry its prefix (ECO_NET_PREFIX, eco2_ unless
# set), and the layout's own changed nets are routed first.
set new_prefix eco2_
if {[info exists ::env(ECO_NET_PREFIX)]} {
    set new_prefix $::env(ECO_NET_PREFIX)
}
set changed_nets [dict create]
set layout_nets {}
set stream [open $::env(ECO_NETS) r]
foreach name [split [string trim [read $stream]] \n] {
    dict set changed_nets $name 1
    if {![string match ${new_prefix}* $name]} {
        lappend layout_nets $name
    }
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

# The layout's own nets among them reach pins that held wires crowd, so
# they are routed first and give way last. A metal-only change may not
# cure an antenna with a diode, so the router's hook keeps to wire.
proc route_changed_nets {} {
    set ::route_first_nets $::layout_nets
    set ::route_drc_report $::reports/eco2_route_drc.rpt
    if {![run_hook eco2_detailed_route]} {
        detailed_route \
            -bottom_routing_layer Metal1 \
            -top_routing_layer Metal5 \
            -first_nets $::layout_nets \
            -output_drc $::reports/eco2_route_drc.rpt \
            -verbose 1
    }
}
route_changed_nets

# --------------------------------------------------------------------------
# Release of held neighbours
# --------------------------------------------------------------------------

# Where a marker is left, the held nets that it names or that have wires
# within 2 um of it become ordinary nets again, without their wires, and
# the router goes on from the first pass. They are spliced back with the
# changed nets and count among the rerouted nets.
proc marker_boxes {file} {
    set boxes {}
    set names {}
    set stream [open $file r]
    foreach line [split [read $stream] \n] {
        if {[regexp {srcs: (.*)} $line -> sources]} {
            set names {}
            foreach source $sources {
                if {[string match net:* $source]} {
                    lappend names [string map {\\ {}} [string range $source 4 end]]
                }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [list $x1 $y1 $x2 $y2 $names]
        }
    }
    close $stream
    return $boxes
}

set released {}
if {[report_markers $reports/eco2_route_drc.rpt] > 0} {
    set units [$block getDbUnitsPerMicron]
    set reach [expr {2 * $units}]
    set held_set [dict create]
    foreach net $held_nets {
        dict set held_set [$net getName] $net
    }
    foreach box [marker_boxes $reports/eco2_route_drc.rpt] {
        lassign $box x1 y1 x2 y2 names
        foreach name $names {
            if {[dict exists $held_set $name] && $name ni $released} {
                lappend released $name
            }
        }
        set left   [expr {round($x1 * $units) - $reach}]
        set bottom [expr {round($y1 * $units) - $reach}]
        set right  [expr {round($x2 * $units) + $reach}]
        set top    [expr {round($y2 * $units) + $reach}]
        foreach net $held_nets {
            if {[$net getName] in $released} {
                continue
            }
            foreach special [$net getSWires] {
                foreach shape [$special getWires] {
                    if {[$shape xMax] >= $left && [$shape xMin] <= $right && [$shape yMax] >= $bottom && [$shape yMin] <= $top} {
                        lappend released [$net getName]
                        break
                    }
                }
                if {[$net getName] in $released} {
                    break
                }
            }
        }
    }
    foreach name $released {
        set net [dict get $held_set $name]
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
        set held_nets [lsearch -all -inline -not -exact $held_nets $net]
    }
    puts "released held nets: [llength $released] $released"
    if {[llength $released] > 0} {
        route_changed_nets
    }
}
# The router may leave a ring of wire on a net, which it does not count as
# a violation; opening it keeps the spliced wiring free of loops.
finish_route

set stream [open $results/eco2_released.txt w]
foreach name $released {
    puts $stream $name
}
close $stream

# Only the changed nets' wiring leaves this copy, so the held nets lose
# their special wires before the DEF is written.
foreach net $held_nets {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $results/eco2_scratch.def
append_status eco2_route [format "%d nets held, %d released; router violations %d" \
    $held [llength $released] [report_markers $reports/eco2_route_drc.rpt]] 0
