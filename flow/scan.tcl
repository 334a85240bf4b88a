# ==========================================================================
# scan.tcl
# Scan flop swap and chain stitching
# ==========================================================================

set scan_chain_count 16
set scan_enable_port scan_en

# --------------------------------------------------------------------------
# Scan twin of a flop master
# --------------------------------------------------------------------------

# The kit names the twin of sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1. A master
# without a twin returns NULL.
proc scan_twin {master} {
    if {![regexp {^sg13g2_(df[a-z]+_[0-9]+)$} [$master getName] -> base]} {
        return NULL
    }
    return [[ord::get_db] findMaster sg13g2_s$base]
}

# --------------------------------------------------------------------------
# Clock port behind a clock pin
# --------------------------------------------------------------------------

# Walks back through clock gates and buffers to the port that drives the
# net, and returns its name, or an empty string for an undriven net.
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next NULL
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------

# odb cannot swap masters whose pin lists differ, so each flop is rebuilt
# under its own name with the twin master and the same connections. The
# scan enable is joined at once and the scan data at stitching.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm $::scan_enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq "NULL"} {
            continue
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isSpecial]} {
                continue
            }
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        $inst rename ${name}__plain
        set flop [odb::dbInst_create $block $twin $name]
        odb::dbInst_destroy $inst
        foreach {pin net} $connections {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SCE] connect $scan_enable
        incr swapped
    }
    utl::report "Scan: $swapped flops swapped for their scan twins"
    return $swapped
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------

# Macro rows block every vertical layer, so north-south wires can only
# pass in the east column. The flops are therefore ordered region by
# region, and the order turns from one region to the next in the east
# column: the main band below row 2, the east column from south to north,
# channel A, then the northern band. Inside a band the order runs west
# along its lower half and back east along its upper half.
proc scan_order {flops} {
    set bottoms {}
    set row_east 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
            set box [$inst getBBox]
            dict set bottoms [$box yMin] [$box yMax]
            set row_east [expr {max($row_east, [$box xMax])}]
        }
    }
    set bottoms [lsort -integer [dict keys $bottoms]]
    set row1_bottom [lindex $bottoms end]
    set row2_bottom [lindex $bottoms end-1]

    set bands [dict create main {} column {} channel {} north {}]
    foreach flop $flops {
        lassign [$flop getLocation] x y
        if {$x >= $row_east} {
            set band column
        } elseif {$y < $row2_bottom} {
            set band main
        } elseif {$y < $row1_bottom} {
            set band channel
        } else {
            set band north
        }
        dict lappend bands $band [list $x $y $flop]
    }

    set order {}
    foreach band {main column channel north} {
        set members [dict get $bands $band]
        if {$band eq "column"} {
            foreach entry [lsort -integer -index 1 $members] {
                lappend order [lindex $entry 2]
            }
            continue
        }
        set ys [lsort -integer [lmap entry $members {lindex $entry 1}]]
        set middle [lindex $ys [expr {[llength $ys] / 2}]]
        set lower {}
        set upper {}
        foreach entry $members {
            if {[lindex $entry 1] < $middle} {
                lappend lower $entry
            } else {
                lappend upper $entry
            }
        }
        foreach entry [lsort -integer -decreasing -index 0 $lower] {
            lappend order [lindex $entry 2]
        }
        foreach entry [lsort -integer -index 0 $upper] {
            lappend order [lindex $entry 2]
        }
    }
    return $order
}

# Cuts an ordered list into pieces of equal count.
proc split_even {items count} {
    set total [llength $items]
    set pieces {}
    for {set piece 0} {$piece < $count} {incr piece} {
        set first [expr {$piece * $total / $count}]
        set last [expr {($piece + 1) * $total / $count - 1}]
        lappend pieces [lrange $items $first $last]
    }
    return $pieces
}

# A chain must not end on the first stage of a synchronizer, which would
# leave a crossing with a scan output as its only reader. Such a tail
# changes places with the flop before it.
proc fix_chain_tail {chain} {
    while {[llength $chain] > 1 && [string match *stage0_q* [[lindex $chain end] getName]]} {
        set tail [lindex $chain end]
        set chain [linsert [lreplace $chain end end] end-1 $tail]
    }
    return $chain
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Removes a cell that no longer drives anything, then does the same for
# the cells that fed it (the tie cell behind a scan_out buffer).
proc remove_unloaded {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isSpecial] || $net eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_unloaded [$iterm getInst]
            }
        }
    }
}

proc add_scan_buffer {name input output near} {
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    lassign [$near getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set reg_flops {}
    set core_flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} {
            continue
        }
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        switch -- $clock {
            clk_reg  { lappend reg_flops $inst }
            clk_core { lappend core_flops $inst }
            default  { utl::error FLW 10 "Scan: [$inst getName] has no clock from clk_core or clk_reg" }
        }
    }

    set chains [concat [list [scan_order $reg_flops]] \
        [split_even [scan_order $core_flops] [expr {$::scan_chain_count - 1}]]]

    set report {}
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set chain [fix_chain_tail [lindex $chains $index]]
        if {[llength $chain] == 0} {
            utl::error FLW 11 "Scan: chain $index is empty"
        }

        # head from scan_in, through a port buffer
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set in_net [$scan_in getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_in connect $in_net
        }
        set head [lindex $chain 0]
        set head_net [odb::dbNet_create $block "scan_chain_${index}_head"]
        add_scan_buffer "scan_in_buffer_$index" $in_net $head_net $head
        [$head findITerm SCD] connect $head_net

        # flop to flop
        for {set position 1} {$position < [llength $chain]} {incr position} {
            set previous [lindex $chain [expr {$position - 1}]]
            set net [net_of [$previous findITerm Q] "scan_chain_${index}_$position"]
            [[lindex $chain $position] findITerm SCD] connect $net
        }

        # tail to scan_out, which the RTL ties low
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set out_net [$scan_out getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set constant [$iterm getInst]
                $iterm disconnect
                remove_unloaded $constant
            }
        }
        set tail [lindex $chain end]
        set tail_net [net_of [$tail findITerm Q] "scan_chain_${index}_tail"]
        add_scan_buffer "scan_out_buffer_$index" $tail_net $out_net $tail

        lappend report [format "%2d  %-8s  %5d  %s  %s" $index \
            [expr {$index == 0 ? "clk_reg" : "clk_core"}] [llength $chain] \
            [[lindex $chain 0] getName] [$tail getName]]
    }
    return $report
}

# --------------------------------------------------------------------------
# Scan enable tree
# --------------------------------------------------------------------------

# Cuts a list of {x y item} entries in two at the median of its wider
# side, again and again, until no piece holds more than size entries.
proc split_by_place {entries size} {
    if {[llength $entries] <= $size} {
        return [list $entries]
    }
    set xs [lmap entry $entries {lindex $entry 0}]
    set ys [lmap entry $entries {lindex $entry 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $entries]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [split_by_place [lrange $sorted $half end] $size]]
}

# Takes the buffers and inverter pairs that timing-driven placement hung on
# a net back out, and joins their loads to the net itself. Every load of
# the scan enable sits behind an even number of inverters, which the
# count below confirms.
proc flatten_fanout_tree {net} {
    set block [ord::get_db_block]
    set removed {}
    set stack [list [list $net 0]]
    set loads {}
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] current inverted
        set stack [lrange $stack 0 end-1]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set parity [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
                lappend removed $inst
                lappend stack [list [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet] $parity]
            } else {
                if {$inverted} {
                    utl::error FLW 12 "Scan: [$inst getName] takes the scan enable inverted"
                }
                lappend loads $iterm
            }
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    foreach inst $removed {
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach output $outputs {
            if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
                odb::dbNet_destroy $output
            }
        }
    }
    return [llength $removed]
}

# The scan enable reaches every flop. Its net gets a tree of its own,
# built level by level from the flops up: each group of at most eight
# neighbouring loads gets a buffer at its centre, whose input is a load of
# the level above. The levels are even, so every flop sees about the same
# delay, and the hold repair can then add the delay that the ideal input
# edge asks for at the root alone.
proc build_enable_tree {net} {
    set block [ord::get_db_block]
    set cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
    }
    set level 0
    set count 0
    while {[llength $loads] > 8} {
        set master [[ord::get_db] findMaster [lindex $cells [expr {min($level, 2)}]]]
        set next {}
        foreach group [split_by_place $loads 8] {
            set name "scan_enable_tree_${level}_[incr count]"
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_net]
            set xs [lmap entry $group {lindex $entry 0}]
            set ys [lmap entry $group {lindex $entry 1}]
            set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
            set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
            foreach entry $group {
                set iterm [lindex $entry 2]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm X] connect $branch
            [$buffer findITerm A] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list $x $y [$buffer findITerm A]]
        }
        set loads $next
        incr level
    }
    utl::report "Scan enable tree: $count buffers in $level levels"
    return $count
}
