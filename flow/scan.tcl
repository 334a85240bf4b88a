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
