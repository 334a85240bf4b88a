# ==========================================================================
# port_tree.tcl
# Report of the buffer tree behind an input port of a layout
# ==========================================================================

# Usage: env TREE_DEF=DEF TREE_PORTS="scan_en test_mode" openroad -exit scripts/port_tree.tcl
# Reads the technology and cell views, then the DEF, and walks from each
# port through buffers and inverters. It prints the tree's depth (the most
# buffers or inverters between the port and a sink), its cell count and
# area, its delay cells and the number of sinks. A port that the DEF lacks
# is an error.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef] { read_lef $lef }
read_def $::env(TREE_DEF)

set block [ord::get_db_block]

proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    return [regexp {^sg13g2_(buf|inv|dlygate)} $name]
}

foreach port $::env(TREE_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "port $port is not in the layout" }
    set frontier [list [$bterm getNet]]
    set depth 0
    set cells 0
    set area 0.0
    set sinks 0
    set delay_cells 0
    set seen [dict create]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_repeater $inst]} {
                    if {[dict exists $seen [$inst getName]]} continue
                    dict set seen [$inst getName] 1
                    incr cells
                    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} { incr delay_cells }
                    set master [$inst getMaster]
                    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                } else {
                    incr sinks
                }
            }
        }
        if {[llength $next]} { incr depth }
        set frontier $next
    }
    puts [format "tree %-10s depth %3d  cells %6d  delay cells %4d  area %10.1f um2  sinks %6d" \
        $port $depth $cells $delay_cells $area $sinks]
}

# Placed cells and their area, fill and taps aside
set count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_SPACER" || [$master isEndCap]} continue
    if {[regexp {fill|decap} [$master getName]]} continue
    incr count
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
puts [format "placed cells %d  cell area %.1f um2" $count $cell_area]
