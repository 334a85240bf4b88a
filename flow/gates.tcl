# ==========================================================================
# gates.tcl
# Placed-design gates of the CI flow
# ==========================================================================

source flow/setup.tcl

read_db $results/3_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set faults {}

# --------------------------------------------------------------------------
# Constraints that match nothing
# --------------------------------------------------------------------------

# The object queries are wrapped while the constraints are read, so that
# every query that finds nothing, and was not asked to be quiet, is kept.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
    rename $query gate_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list gate_QUERY {*}$args]]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $sdc_file
foreach query $queries {
    rename $query {}
    rename gate_$query $query
}
foreach query $unmatched {
    lappend faults "constraint matches nothing: $query"
}

# --------------------------------------------------------------------------
# Unconstrained endpoints
# --------------------------------------------------------------------------

check_setup -verbose -unconstrained_endpoints -no_clock -loops > $reports/gates_setup.rpt
set channel [open $reports/gates_setup.rpt r]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
    lappend faults "constraints leave gaps ([lindex [split $findings \n] 0]), see $reports/gates_setup.rpt"
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# Each macro is fixed, inside the core, on the manufacturing grid, and
# clear of every other macro.
set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            break
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
}

# --------------------------------------------------------------------------
# Placement and supplies
# --------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    lappend faults "illegal placement: $message"
}

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
            if {$floating <= 5} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$floating > 5} {
    lappend faults "[expr {$floating - 5}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "supply grid of $net: $message"
    }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "GATE FAIL  $fault"
    }
    utl::error FLW 40 "Gates: [llength $faults] faults"
}
utl::report "Gates: constraints match and cover every endpoint, macros legal, supplies connected"
