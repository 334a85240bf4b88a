# ==========================================================================
# check_floorplan.tcl
# Floorplan, pin and scan targets of a placed bonito
# ==========================================================================

# Run from the project root: openroad -exit scripts/check_floorplan.tcl,
# with CHECK_DEF naming the placed or routed DEF. For the reduced revision,
# CHECK_BASE_DEF also names the base's final DEF, and the layout is held to
# the base's outline less the northern strip, its macros and its pins.
# CHECK_USED_SPARES may name the list of used spares (instance, cell, pin
# and net, tab-separated, with a header; further columns are not read):
# each listed spare is held to its listed nets, and a listed spare flop
# without scan input is a chain stage through the listed spare mux2 on
# its D.

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def_file $::env(CHECK_DEF)
set failures 0

proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

proc pass {message} {
    puts "ok    $message"
}

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_top   [$die yMax]
set die_right [$die xMax]
set strip_bottom [expr {$die_top - 0.05 * ($die_top - [$die yMin])}]

proc um {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}

# The reduced revision's strip is the fewest whole rows of 3.78 um that
# reach 5% of the base's height: 17 rows (64.26 um) at 40 gates, 18 rows
# (68.04 um) at 48.
set reduced [info exists ::env(CHECK_BASE_DEF)]

# Base outline and macro placements, read from the base's DEF text
if {$reduced} {
    set base_def $::env(CHECK_BASE_DEF)
    if {![file exists $base_def]} {
        puts "check_floorplan: no base DEF $base_def"
        exit 1
    }
    set base_units ""
    set base_die {}
    set base_macros [dict create]
    set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
    set channel [open $base_def r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^UNITS DISTANCE MICRONS\s+(\d+)} $line -> value]} {
            set base_units $value
        } elseif {[regexp {^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
            set base_die [list $x0 $y0 $x1 $y1]
        } elseif {[regexp {^\s*-\s+(\S+)\s+(RM_IHPSG13_\S+)\s+\+\s*(?:FIXED|PLACED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $line -> name master x y orient]} {
            dict set base_macros $name [list $master $x $y [dict get $def_orients $orient]]
        }
    }
    close $channel
    if {$base_units ne $dbu || [llength $base_die] != 4 || [dict size $base_macros] == 0} {
        puts "check_floorplan: $base_def has no outline or macros in the units of $def_file"
        exit 1
    }
    set base_height [expr {([lindex $base_die 3] - [lindex $base_die 1]) / double($dbu)}]
    set strip_um [format %.2f [expr {3.78 * ceil(0.05 * $base_height / 3.78 - 1e-9)}]]
}

# --------------------------------------------------------------------------
# Macros, halos and the northern strip
# --------------------------------------------------------------------------

# Halos are read from the DEF text, since odb keeps a halo as a box and
# loses which side is which.
set halos [dict create]
set channel [open $def_file r]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*-\s+(\S+)\s.*\+\s*HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)} $line -> name left bottom right top]} {
        dict set halos $name [list $left $bottom $right $top]
    }
}
close $channel

set macros {}
set halo_boxes {}
set strip_faults 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {![dict exists $halos [$inst getName]]} {
        fail "[$inst getName] has no halo"
        set halo {0 0 0 0}
    } else {
        set halo [dict get $halos [$inst getName]]
    }
    lassign $halo left bottom right top
    set halo_box [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
                       [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
    lappend halo_boxes $halo_box
    if {!$reduced && [lindex $halo_box 3] > $strip_bottom} {
        fail "[$inst getName] or its halo reaches into the northern 5% (top at [um [lindex $halo_box 3]], strip from [um $strip_bottom])"
        incr strip_faults
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        fail "[$inst getName] is not placed"
        incr strip_faults
    }
}
# One corner-turn bank for each eight gates, with the code store and the
# two partial-sum banks
set bank_count 0
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        incr bank_count
    }
}
set macro_count [expr {$bank_count + 3}]
if {$bank_count < 5 || $bank_count > 7} {
    fail "$bank_count corner-turn banks, 5 to 7 expected"
} elseif {$strip_faults == 0 && !$reduced} {
    pass "$macro_count macros, none with its halo in the northern 5% of the outline"
}

# The reduced revision keeps every macro where the base has it
if {$reduced} {
    set moved 0
    dict for {name placement} $base_macros {
        lassign $placement master x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "$name of the base is missing"
            incr moved
            continue
        }
        lassign [$inst getLocation] here_x here_y
        if {[[$inst getMaster] getName] ne $master || $here_x != $x || $here_y != $y || [$inst getOrient] ne $orient} {
            fail "$name is [[$inst getMaster] getName] at ([um $here_x], [um $here_y]) [$inst getOrient], the base has $master at ([um $x], [um $y]) $orient"
            incr moved
        }
    }
    if {[llength $macros] != [dict size $base_macros]} {
        fail "[llength $macros] macros, the base has [dict size $base_macros]"
        incr moved
    }
    if {$moved == 0} {
        pass "$macro_count macros at the base's places and orientations"
    }
}

# Rows of section 9: banks 0 and 1 in row 1, 2 and 3 in row 2, 4 and 5 in
# row 3, then the code store and partial sums along the south edge, each
# row with its pins facing logic. A seventh bank joins row 4, and the code
# store then moves up into the main band.
proc macro_named {pattern} {
    foreach inst $::macros {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            return $inst
        }
    }
    return NULL
}
set expected {}
for {set bank 0} {$bank < $bank_count} {incr bank} {
    set row [expr {min(4, $bank / 2 + 1)}]
    lappend expected [list "*u_cturn*bank?$bank?*u_macro" [lindex {R0 R0 MX R0 MX} $row] $row]
}
lappend expected [list *u_psum*u_mem0*u_macro MX 4] [list *u_psum*u_mem1*u_macro MX 4]
if {$bank_count < 7} {
    lappend expected [list *u_code*u_macro MX 4]
}
set row_top {}
set row_faults 0
foreach entry $expected {
    lassign $entry pattern orientation row
    set inst [macro_named $pattern]
    if {$inst eq "NULL"} {
        fail "no macro matches $pattern"
        incr row_faults
        continue
    }
    if {[$inst getOrient] ne $orientation} {
        fail "[$inst getName] is [$inst getOrient], its row $row needs $orientation"
        incr row_faults
    }
    dict lappend row_top $row [[$inst getBBox] yMax]
}
set previous_bottom $die_top
foreach row {1 2 3 4} {
    if {![dict exists $row_top $row]} {
        continue
    }
    set tops [dict get $row_top $row]
    if {[tcl::mathfunc::max {*}$tops] > $previous_bottom} {
        fail "macro row $row is not below row [expr {$row - 1}]"
        incr row_faults
    }
    set previous_bottom [tcl::mathfunc::min {*}$tops]
}
foreach entry $expected {
    lassign $entry pattern orientation row
    if {$row != 4} {
        continue
    }
    set inst [macro_named $pattern]
    if {$inst ne "NULL" && [[$inst getBBox] yMin] != [$core yMin]} {
        fail "[$inst getName] is not on the south edge of the core"
        incr row_faults
    }
}
if {$row_faults == 0} {
    pass "macro rows and orientations as planned"
}

# --------------------------------------------------------------------------
# Utilization and keep-outs
# --------------------------------------------------------------------------

set cell_area 0.0
set misplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        incr misplaced
        continue
    }
    set box [$inst getBBox]
    foreach halo_box $halo_boxes {
        lassign $halo_box x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr misplaced
            break
        }
    }
}
if {$misplaced > 0} {
    fail "$misplaced cells unplaced or inside a macro halo"
} else {
    pass "every cell placed and outside the macro halos"
}

set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set aspect [expr {double([$die dx]) / [$die dy]}]
set least_utilization 45.0
set most_utilization  56.0
if {$reduced} {
    puts [format "NOTE  utilization %.1f%%: cell area %.0f um2 over a core of %.0f um2 less %.0f um2 of macros" \
        $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]
} elseif {$utilization < $least_utilization || $utilization > $most_utilization} {
    fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" $utilization $least_utilization $most_utilization]
} else {
    pass [format "utilization %.1f%% (cells over core less macros, halos free)" $utilization]
}

# The base's outline follows the sizing rule of specification section 6.1
# from the areas that the floorplan stage measured: a core of the macro
# area plus twice the scan-inserted cell area, 1.6 times as wide as tall,
# which starts at 50% utilization less the rounding to whole rows and
# sites. A looser outline passes the band above after repair, so the start
# is held to 49 to 51%.
if {!$reduced && [info exists ::env(CHECK_FLOORPLAN_REPORT)]} {
    set measured [dict create]
    set channel [open $::env(CHECK_FLOORPLAN_REPORT) r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(cell area, scan|macro area) \(um2\)\s+([0-9.]+)$} $line -> name value]} {
            dict set measured $name $value
        }
    }
    close $channel
    if {[dict size $measured] != 2} {
        fail "$::env(CHECK_FLOORPLAN_REPORT) gives no cell and macro areas"
    } else {
        set start_cells [dict get $measured "cell area, scan"]
        set start_macros [dict get $measured "macro area"]
        set core_um2 [expr {$core_area / $dbu / $dbu}]
        set start [expr {100.0 * $start_cells / ($core_um2 - $start_macros)}]
        set rule_height [expr {3.78 * round(sqrt(($start_macros + 2.0 * $start_cells) / 1.6) / 3.78)}]
        if {abs([$core dy] / double($dbu) - $rule_height) > 0.005 || $start < 49.0 || $start > 51.0} {
            fail [format "start utilization %.1f%% on a core %s um high, the rule gives %.2f um and 49 to 51%%" \
                $start [um [$core dy]] $rule_height]
        } else {
            pass [format "start utilization %.1f%% (%.0f um2 of scan-inserted cells), core height %.2f um by the rule" \
                $start $start_cells $rule_height]
        }
    }
}

# The base has the planned aspect. The reduced revision has the base's width
# and the base's height less the strip, on the same origin.
if {$reduced} {
    lassign $base_die base_x0 base_y0 base_x1 base_y1
    set strip [expr {round($strip_um * $dbu)}]
    if {[$die xMin] != $base_x0 || [$die yMin] != $base_y0 || [$die xMax] != $base_x1 || [$die yMax] != $base_y1 - $strip} {
        fail "outline ([um [$die xMin]] [um [$die yMin]]) ([um [$die xMax]] [um [$die yMax]]), the base's less $strip_um um is ([um $base_x0] [um $base_y0]) ([um $base_x1] [um [expr {$base_y1 - $strip}]])"
    } elseif {$strip < 0.05 * ($base_y1 - $base_y0)} {
        fail "the strip of $strip_um um is less than 5% of the base's height"
    } else {
        pass [format "outline %s x %s um, the base's less %s um (%.2f%%) on the north" [um [$die dx]] [um [$die dy]] \
            $strip_um [expr {100.0 * $strip / ($base_y1 - $base_y0)}]]
    }
} elseif {abs($aspect - 1.6) > 0.03} {
    fail [format "outline aspect %.3f, 1.6 planned" $aspect]
} else {
    pass [format "outline %s x %s um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set pin_faults 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
        continue
    }
    switch -glob -- $name {
        smp_*   { set side west }
        map_*   { set side east }
        default { set side south }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "$name has no pin"
        incr pin_faults
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            switch -- $side {
                west  { set on_side [expr {[$box xMin] == [$die xMin]}] }
                east  { set on_side [expr {[$box xMax] == $die_right}] }
                south { set on_side [expr {[$box yMin] == [$die yMin]}] }
            }
            if {!$on_side} {
                fail "$name at ([um $x], [um $y]) is not on the $side edge"
                incr pin_faults
            }
            if {[$box yMax] > $strip_bottom} {
                fail "$name at ([um $x], [um $y]) lies in the northern 5%"
                incr pin_faults
            }
            if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
                fail "$name is on $layer"
                incr pin_faults
            }
        }
    }
}
if {$pin_faults == 0} {
    pass "smp_* west, map_* east, all other pins south, none in the northern 5%"
}

# Every pin of the reduced revision keeps the base's layer, place and order
if {$reduced} {
    if {[catch {exec python3 scripts/compare_pins.py $base_def $def_file} result]} {
        puts $result
        fail "pins differ from the base"
    } else {
        pass [lindex [split $result \n] end]
    }
}

# --------------------------------------------------------------------------
# Supply pins and layers
# --------------------------------------------------------------------------

set supply_faults 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial]} {
        fail "no special net $net_name"
        incr supply_faults
        continue
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    if {[llength $pin_layers] == 0 || [lsort -unique $pin_layers] ne "TopMetal1"} {
        fail "$net_name pins are on [lsort -unique $pin_layers], TopMetal1 expected"
        incr supply_faults
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                fail "$net_name has grid on TopMetal2"
                incr supply_faults
                break
            }
        }
    }
}

# Signal routes are read from the DEF's NETS section, one statement a net,
# since the wire API here gives no shapes. A routed segment names its layer
# after ROUTED, FIXED or NEW.
set signal_faults 0
set channel [open $def_file r]
set def_text [read $channel]
close $channel
set nets_start [string first "\nNETS " $def_text]
set nets_end   [string first "\nEND NETS" $def_text]
if {$nets_start >= 0 && $nets_end > $nets_start} {
    foreach statement [split [string range $def_text $nets_start $nets_end] ";"] {
        if {[regexp {(?:ROUTED|FIXED|NEW)\s+(TopMetal\d)} $statement]} {
            incr signal_faults
        }
    }
}
if {$signal_faults > 0} {
    fail "$signal_faults signal nets route above Metal5"
    incr supply_faults
}

# The flow's own layer settings
foreach script [glob flow/*.tcl] {
    set channel [open $script r]
    set text [read $channel]
    close $channel
    foreach {line top} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+\S+-(\S+)} $text] {
        if {$top ni {Metal2 Metal3 Metal4 Metal5}} {
            fail "$script routes signals up to $top"
            incr supply_faults
        }
    }
    if {[regexp {add_pdn_stripe[^\n]*TopMetal2} $text]} {
        fail "$script puts grid on TopMetal2"
        incr supply_faults
    }
}
if {$supply_faults == 0} {
    pass "supply pins on TopMetal1, nothing on TopMetal2, signals on Metal1 to Metal5"
}

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# A spare tie net is driven by one spare tie-low cell alone and reaches
# spare cell inputs alone.
proc spare_tie_net {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match spare_* [$inst getName]]} {
            return 0
        }
        if {[$iterm isOutputSignal]} {
            if {[[$inst getMaster] getName] ne "sg13g2_tielo"} {
                return 0
            }
            incr drivers
        } elseif {![$iterm isInputSignal]} {
            return 0
        }
    }
    return [expr {$drivers == 1}]
}

proc spare_faults {inst} {
    set faults {}
    set tie [expr {[[$inst getMaster] getName] eq "sg13g2_tielo"}]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ![spare_tie_net $net]} {
            set where [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            lappend faults "[$inst getName] $pin is on $where, not a spare tie net"
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && !($tie && [spare_tie_net $net])} {
            lappend faults "[$inst getName] $pin drives [$net getName]"
        }
    }
    return $faults
}

# Names compare without the escapes of DEF and Verilog.
proc plain {name} {
    return [string map {\\ ""} $name]
}

# The used-spare list: used_cell holds each listed spare's cell and
# used_pins its pins, each with its net.
set used_cell [dict create]
set used_pins [dict create]
set using [expr {[info exists ::env(CHECK_USED_SPARES)] && $::env(CHECK_USED_SPARES) ne ""}]
if {$using} {
    set used_file $::env(CHECK_USED_SPARES)
    if {[catch {open $used_file r} channel]} {
        fail "used list $used_file cannot be read"
    } else {
        set header {}
        set number 0
        foreach line [split [read $channel] \n] {
            incr number
            if {[string trim $line] eq "" || [string match "#*" [string trimleft $line]]} {
                continue
            }
            set fields {}
            foreach field [split $line \t] {
                lappend fields [plain [string trim $field]]
            }
            if {[llength $header] == 0} {
                set header $fields
                if {[lrange $fields 0 3] ne {instance cell pin net}} {
                    fail "used list $used_file: line $number is not the header instance cell pin net"
                }
                continue
            }
            if {[llength $fields] < 4 || "" in [lrange $fields 0 3]} {
                fail "used list $used_file: line $number has not the four fields instance, cell, pin, net"
                continue
            }
            lassign [lrange $fields 0 3] name cell pin net
            if {[dict exists $used_cell $name] && [dict get $used_cell $name] ne $cell} {
                fail "used list $used_file: line $number lists $name as $cell, before as [dict get $used_cell $name]"
            } elseif {[dict exists $used_pins $name $pin]} {
                fail "used list $used_file: line $number lists $name $pin a second time"
            } else {
                dict set used_cell $name $cell
                dict set used_pins $name $pin $net
            }
        }
        close $channel
        if {[llength $header] == 0} {
            fail "used list $used_file holds no header and no spare"
        }
    }
}

# A used spare is on exactly its listed nets: a listed pin on another net
# or none, or a connected pin that the list does not give, is a fault.
proc used_faults {inst} {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $::used_cell $name]} {
        return [list "used spare $name is $master, listed as [dict get $::used_cell $name]"]
    }
    set listed [dict get $::used_pins $name]
    set faults {}
    set seen {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set here [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
        if {[dict exists $listed $pin]} {
            lappend seen $pin
            set wanted [dict get $listed $pin]
            if {$here eq ""} {
                lappend faults "used spare $name: $pin is unconnected, listed on $wanted"
            } elseif {$here ne $wanted} {
                lappend faults "used spare $name: $pin is on $here, listed on $wanted"
            }
        } elseif {$here ne ""} {
            lappend faults "used spare $name: $pin is on $here, which the used list does not give"
        }
    }
    foreach pin [dict keys $listed] {
        if {$pin ni $seen} {
            lappend faults "used spare $name: listed pin $pin is not a pin of $master"
        }
    }
    return $faults
}

# Spare cells stay off the chains and clocks only when their inputs are
# tied off by spare tie cells and their outputs are open; used spares
# are held to their listed nets instead.
set spare_count 0
set spare_flops [dict create]
set spare_fault_count 0
set used_insts [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    incr spare_count
    if {[dict exists $used_cell [plain [$inst getName]]]} {
        dict set used_insts [plain [$inst getName]] $inst
        set faults [used_faults $inst]
        foreach fault $faults {
            fail $fault
        }
        incr spare_fault_count [llength $faults]
        continue
    }
    set faults [spare_faults $inst]
    foreach fault $faults {
        fail "spare $fault"
    }
    incr spare_fault_count [llength $faults]
    if {[llength $faults] == 0 && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        dict set spare_flops [$inst getName] 1
    }
}
foreach name [dict keys $used_cell] {
    if {![string match spare_* $name]} {
        fail "$name of the used list is not a spare cell"
        incr spare_fault_count
    } elseif {![dict exists $used_insts $name]} {
        fail "used spare $name is not in the layout"
        incr spare_fault_count
    }
}
if {$spare_count > 0 && $spare_fault_count == 0 && $using} {
    pass "$spare_count spare cells: [expr {$spare_count - [dict size $used_insts]}] free with inputs on spare tie nets and outputs open, [dict size $used_insts] used on their listed nets"
} elseif {$spare_count > 0 && $spare_fault_count == 0} {
    pass "$spare_count spare cells, inputs on spare tie nets, outputs open"
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Cells that pass the scan data on: buffers and delay cells, and the
# inverters of the pairs that repair inserts. Returns 0 for none, 1 for a
# buffer and -1 for an inverter.
proc pass_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        return 1
    }
    if {[regexp {^sg13g2_inv_} $master]} {
        return -1
    }
    return 0
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Scan data inputs reached from a net through buffers and inverters, each
# with the number of inversions on the way modulo two
proc scan_loads {net {inverted 0}} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        set kind [pass_kind $inst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend loads [list $inst $inverted]
        } elseif {[dict exists $::stage_mux [$inst getName]] && [[$iterm getMTerm] getName] eq "A1"} {
            lappend loads [list [dict get $::stage_mux [$inst getName]] $inverted]
        } elseif {$kind != 0} {
            lappend loads {*}[scan_loads [output_net $inst] [expr {$kind < 0 ? !$inverted : $inverted}]]
        }
    }
    return $loads
}

# Output ports reached from a net through buffers and inverters, with the
# inversions as above
proc ports_reached {net {inverted 0}} {
    set ports {}
    if {$net eq "NULL"} {
        return $ports
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ports [list [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set kind [pass_kind $inst]
        if {![$iterm isOutputSignal] && $kind != 0} {
            lappend ports {*}[ports_reached [output_net $inst] [expr {$kind < 0 ? !$inverted : $inverted}]]
        }
    }
    return $ports
}

# Input port reached back from a net through buffers and inverters, with
# the inversions on the way modulo two; the name of the cell reached
# otherwise
proc source_port {net} {
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inverted]
            }
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1} {
            return [list net [$net getName] $inverted]
        }
        set inst [[lindex $drivers 0] getInst]
        set kind [pass_kind $inst]
        if {$kind == 0 || [$inst findITerm A] eq "NULL"} {
            return [list cell [$inst getName] $inverted]
        }
        if {$kind < 0} {
            set inverted [expr {!$inverted}]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list net "" $inverted]
}

proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach pin {CLK A} {
                    set input [[$iterm getInst] findITerm $pin]
                    if {$input ne "NULL"} {
                        set next [$input getNet]
                        break
                    }
                }
                break
            }
        }
        set net $next
    }
    return ""
}

# A used spare flop without scan input is a chain stage when the one
# driver of its D is a used spare mux2 whose S is on the scan_en tree: the
# chain reaches the flop at that mux's A1 and goes on from its Q.
set stage_mux [dict create]
set stage_flops [dict create]
dict for {name inst} $used_insts {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [$inst findITerm SCD] ne "NULL"} {
        continue
    }
    set d_net [[$inst findITerm D] getNet]
    set drivers {}
    if {$d_net ne "NULL"} {
        foreach iterm [$d_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
    }
    set mux NULL
    if {[llength $drivers] == 1} {
        set mux [[lindex $drivers 0] getInst]
        foreach pin {A0 A1 S} {
            if {[$mux findITerm $pin] eq "NULL"} {
                set mux NULL
            }
        }
        if {$mux ne "NULL" && ![dict exists $used_insts [plain [$mux getName]]]} {
            set mux NULL
        }
    }
    if {$mux eq "NULL"} {
        set what [lmap iterm $drivers {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        set where [expr {$d_net eq "NULL" ? "no net" : [$d_net getName]}]
        fail "used spare flop $name: D is on $where, driven by [expr {[llength $what] ? [join $what {, }] : {nothing}}], not by a used spare mux2"
        continue
    }
    lassign [source_port [[$mux findITerm S] getNet]] kind reached inverted
    if {$kind ne "port" || $reached ne "scan_en" || $inverted} {
        fail "used spare mux [$mux getName]: S reaches $kind $reached[expr {$inverted ? { inverted} : {}}], not scan_en"
        continue
    }
    if {[dict exists $stage_mux [$mux getName]]} {
        fail "used spare mux [$mux getName] drives the D of more than one used spare flop"
        continue
    }
    dict set stage_mux [$mux getName] $inst
    dict set stage_flops [$inst getName] [$mux getName]
}

set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $spare_flops [$inst getName]]} {
        continue
    }
    if {[regexp {^sg13g2_s?df} [$master getName]]} {
        lappend flops $inst
        if {[$inst findITerm SCD] eq "NULL" && ![dict exists $stage_flops [$inst getName]]} {
            fail "[$inst getName] is not a scan flop"
        }
    }
}

set chained [dict create]
set lengths {}
set chain_faults 0
for {set index 0} {$index < 16} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL"} {
        fail "no port scan_in\[$index\]"
        incr chain_faults
        continue
    }
    set heads [scan_loads [$scan_in getNet]]
    if {[llength $heads] != 1} {
        fail "scan_in\[$index\] reaches [llength $heads] scan inputs"
        incr chain_faults
        continue
    }
    lassign [lindex $heads 0] flop inverted
    set length 0
    set clocks {}
    set end ""
    while {1} {
        if {$inverted} {
            fail "chain $index reaches [$flop getName] inverted"
            incr chain_faults
        }
        if {[dict exists $chained [$flop getName]]} {
            fail "chain $index runs into [$flop getName] a second time"
            incr chain_faults
            break
        }
        dict set chained [$flop getName] $index
        incr length
        lappend clocks [clock_port [[$flop findITerm CLK] getNet]]
        set q_net [[$flop findITerm Q] getNet]
        set next [scan_loads $q_net]
        if {[llength $next] == 0} {
            set end [ports_reached $q_net]
            break
        }
        if {[llength $next] > 1} {
            fail "chain $index forks after [$flop getName]"
            incr chain_faults
            break
        }
        lassign [lindex $next 0] flop inverted
    }
    if {[list "scan_out\[$index\]" 0] ni $end} {
        fail "chain $index from scan_in\[$index\] ends at '$end' after [$flop getName]"
        incr chain_faults
    }
    if {[string match *stage0_q* [$flop getName]]} {
        fail "chain $index ends on the synchronizer stage [$flop getName]"
        incr chain_faults
    }
    set clock_set [lsort -unique $clocks]
    set wanted [expr {$index == 0 ? "clk_reg" : "clk_core"}]
    if {$clock_set ne $wanted} {
        fail "chain $index holds flops of [join $clock_set {, }], only $wanted expected"
        incr chain_faults
    }
    lappend lengths $length
}

set unchained [expr {[llength $flops] - [dict size $chained]}]
if {$unchained != 0} {
    fail "$unchained flops are on no chain"
    incr chain_faults
}
set core_lengths [lrange $lengths 1 end]
if {[llength $core_lengths] == 15 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail "clk_core chains are not balanced: $core_lengths"
    incr chain_faults
}
if {$chain_faults == 0 && [dict size $stage_flops] > 0} {
    set staged [lmap {flop mux} $stage_flops {format "%s through %s on chain %d" $flop $mux [dict get $chained $flop]}]
    pass "16 chains from scan_in to scan_out, lengths $lengths, every flop on one but [dict size $spare_flops] tied-off spares; used spare flops [join $staged {, }]"
} elseif {$chain_faults == 0 && [dict size $spare_flops] > 0} {
    pass "16 chains from scan_in to scan_out, lengths $lengths, every flop on one but [dict size $spare_flops] tied-off spares"
} elseif {$chain_faults == 0} {
    pass "16 chains from scan_in to scan_out, lengths $lengths, every flop on one"
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {$failures > 0} {
    puts "check_floorplan: $failures failures in $def_file"
    exit 1
}
puts "check_floorplan: all targets met in $def_file"
exit 0
