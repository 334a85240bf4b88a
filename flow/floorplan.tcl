# ==========================================================================
# floorplan.tcl
# Outline, macro rows and scan swap of bonito
# ==========================================================================

source flow/setup.tcl
source flow/scan.tcl

read_verilog $::env(NETLIST)
link_design bonito
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Measured areas
# --------------------------------------------------------------------------

# Flops count at their scan twin's area, since the swap below follows.
set macro_area 0.0
set cell_area  0.0
set cell_count 0
set logic_count 0
set channel_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne "NULL"} {
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {![regexp {^sg13g2_(buf|tie)} [$master getName]]} {
        incr logic_count
    }
    if {[string match *u_cturn* [$inst getName]]} {
        set channel_area [expr {$channel_area + $area}]
    }
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The core holds the macros and twice the scan-inserted cell area, for 50%
# utilization of the area that the macros leave. The outline is 1.6 times
# as wide as it is tall.
set site_width  0.48
set row_height  3.78
set margin_x    [expr {24 * $site_width}]
set margin_y    [expr {3 * $row_height}]
set core_area   [expr {$macro_area + 2.0 * $cell_area}]
set core_height [expr {$row_height * round(sqrt($core_area / 1.6) / $row_height)}]
set die_height  [expr {$core_height + 2 * $margin_y}]
set die_width   [expr {$site_width * round(1.6 * $die_height / $site_width)}]
set core_width  [expr {$die_width - 2 * $margin_x}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Routing tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# --------------------------------------------------------------------------
# Macro rows
# --------------------------------------------------------------------------

# Names keep the netlist's escapes (bank\[0\]), which are dropped before
# the match.
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 20 "Floorplan: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

# Corner-turn banks in index order, however many the netlist holds
proc bank_index {inst} {
    regexp {bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index
    return $index
}

set code_store   [find_macro RM_IHPSG13_1P_256x16_c2_bm_bist *u_code*u_macro]
set partial_sums [list \
    [find_macro RM_IHPSG13_1P_512x32_c2_bm_bist *u_psum*u_mem0*u_macro] \
    [find_macro RM_IHPSG13_1P_512x32_c2_bm_bist *u_psum*u_mem1*u_macro]]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        lappend banks [list [bank_index $inst] $inst]
    }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set bank_count [llength $banks]
if {$bank_count < 5 || $bank_count > 7} {
    utl::error FLW 22 "Floorplan: $bank_count corner-turn banks, rows are planned for 5 to 7"
}

# Rows 1 and 2 hold banks 0 to 3 and face channel A. Row 3 holds banks 4
# and 5. A seventh bank joins row 4, and the code store then moves up to
# the west end of the main band.
set row1_macros [lrange $banks 0 1]
set row2_macros [lrange $banks 2 3]
set row3_macros [lrange $banks 4 5]
set row4_macros [concat [lrange $banks 6 end] $partial_sums]
if {$bank_count < 7} {
    set row4_macros [concat $code_store $row4_macros]
}

# The router needs room to reach the SRAM pins along their long edge, so
# the long edges get the wide halo and the short ones a narrow one.
set pin_halo      11.34
set back_halo     3.78
set north_strip   [expr {0.05 * $die_height}]
set bank_width    [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height   [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]

# Macros of one row abut. Their pins are all on the long edge, so a gap
# between them would carry no pin and only draw wires into a slot that
# the rows beside it cannot feed. The SRAM layouts run Metal3 and the
# n-well to their own edge, so the gap is kept just wide enough for the
# spacing rules of those layers and closed to routing below Metal5.
set row_gap    1.92
set row_length [expr {2 * $bank_width + $row_gap}]

# Channel A carries the buses of the four banks that face it along its
# length to the east column. Each distinct signal net on their pins needs
# a horizontal track. Metal3 and Metal5 give 3.2 free tracks a micron
# after the router's adjustments, and a third of that is left to the
# channel's own cells, the capture flops and write registers of its banks.
set channel_nets [dict create]
foreach bank [concat $row1_macros $row2_macros] {
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} {
            continue
        }
        set tied 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            dict set channel_nets [$net getName] 1
        }
    }
}
set free_tracks   3.2
set channel_floor [expr {[dict size $channel_nets] / $free_tracks + 2 * $pin_halo}]
set channel_a     [expr {$row_height * ceil(([dict size $channel_nets] / (2.0 / 3.0 * $free_tracks) + 2 * $pin_halo) / $row_height)}]

# The main band holds all but the corner turn, the FFT and the map output:
# the correlators, the sample broadcast, the partial sums, the derotator
# and the register logic. Their cells are counted as their flops times
# the design's ratio of all cells to flops, and must fit at the target
# density into the band's free area: its box across the core from the
# south edge to row 2, less the macros and halos of rows 3 and 4.
set target_density 0.6
set flop_area 0.0
set band_flop_area 0.0
foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "NULL"} {
        continue
    }
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set flop_area [expr {$flop_area + $area}]
    if {![regexp {^u_back\.u_(cturn|fft|map)} [$inst getName]]} {
        set band_flop_area [expr {$band_flop_area + $area}]
    }
}
set band_cells [expr {$band_flop_area * $cell_area / $flop_area}]

# Lower left corners of a row's macros, west to east from the core edge or
# from a given start, each with its halo below and above
proc row_places {macros y gap below above {x ""}} {
    set places {}
    if {$x eq ""} {
        set x $::margin_x
    }
    foreach macro $macros {
        lappend places [list $macro $x $y $below $above]
        set x [expr {$x + [[$macro getMaster] getWidth] / double($::dbu) + $gap}]
        set x [expr {$::site_width * ceil($x / $::site_width)}]
    }
    return $places
}

# Area of a box less the halo boxes of the places in it
proc free_area {box places} {
    lassign $box bx0 by0 bx1 by1
    set free [expr {($bx1 - $bx0) * ($by1 - $by0)}]
    foreach place $places {
        lassign $place macro x y below above
        set master [$macro getMaster]
        set x0 [expr {max($bx0, $x - $::back_halo)}]
        set x1 [expr {min($bx1, $x + [$master getWidth] / double($::dbu) + $::back_halo)}]
        set y0 [expr {max($by0, $y - $below)}]
        set y1 [expr {min($by1, $y + [$master getHeight] / double($::dbu) + $above)}]
        if {$x1 > $x0 && $y1 > $y0} {
            set free [expr {$free - ($x1 - $x0) * ($y1 - $y0)}]
        }
    }
    return $free
}

# Rows are stacked from the north, under the northern strip. Rows 2 and 3
# stand back to back, and the main band takes the height left above row 4.
# Where the band lacks area, channel A gives up height down to the bare
# track count of its buses.
set row4_y   $margin_y
set row4_top [expr {$row4_y + $bank_height}]
set row1_top_limit [expr {$die_height - $north_strip - $pin_halo}]
set row1_y   [expr {$margin_y + $row_height * floor(($row1_top_limit - $bank_height - $margin_y) / $row_height)}]
set row4_places [row_places $row4_macros $row4_y [expr {2 * $back_halo}] $pin_halo $pin_halo]

# Rows 1 and 2 stand off the west edge by a routing channel. It carries the
# few buses between the west ends of channel A and the main band, which
# overflowed the bare core margin by a third of its tracks. The channel
# doubles the margin's vertical tracks and is kept free of cells.
set west_channel 9.6
set west_x [expr {$margin_x + $west_channel}]

# Six banks put two in row 3, whose west bank would reach channel A only
# round the west or east end of rows 2 and 3. Both rows are therefore split
# by a slot under the middle of channel A, free of cells and open to
# routing, through which the buses of banks 4 and 5 run north to the bank
# mux and the FFT's input stage at its mouth. The profile bus from the
# derotator in the main band to the corner-turn writer crosses it too.
# Like channel A, it leaves a third of its tracks spare.
proc signal_nets {macros} {
    set nets [dict create]
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial]} {
                continue
            }
            set tied 0
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {!$tied} {
                dict set nets [$net getName] 1
            }
        }
    }
    return $nets
}
set split_rows [expr {$bank_count == 6}]
set slot_width 0.0
set split_gap  $row_gap
if {$split_rows} {
    set slot_nets [signal_nets $row3_macros]
    foreach net [$block getNets] {
        set ends {}
        foreach iterm [$net getITerms] {
            regexp {^u_back\.u_(derot|cturn)\.} [[$iterm getInst] getName] -> unit
            if {[info exists unit]} {
                dict set ends $unit 1
                unset unit
            }
        }
        if {[dict size $ends] == 2} {
            dict set slot_nets [$net getName] 1
        }
    }
    set slot_width [expr {$site_width * ceil([dict size $slot_nets] / (2.0 / 3.0 * 2.5) / $site_width)}]
    set split_gap  $slot_width
}

# Row 3 ends flush with the east end of rows 1 and 2. With a single bank
# in it, that bank then sits beside the east column, and its read and
# write buses reach the bank mux in channel A through the column. Flush
# with the west edge, its buses ran up the west margin instead, the only
# short way past row 2, and overflowed it.
set row2_east [expr {[lindex [row_places $row2_macros 0 $split_gap 0 0 $west_x] end 1] + $bank_width}]
set row3_length [expr {[llength $row3_macros] * $bank_width + ([llength $row3_macros] - 1) * $row_gap}]
set row3_x [expr {$site_width * floor(($row2_east - $row3_length) / $site_width)}]
if {$split_rows} {
    set row3_x $west_x
}
while {1} {
    set row2_y [expr {$row1_y - $channel_a - $bank_height}]
    set row3_y [expr {$row2_y - 2 * $back_halo - $bank_height}]
    set row3_places [row_places $row3_macros $row3_y $split_gap $pin_halo $pin_halo $row3_x]
    set band_box  [list $margin_x $row4_y [expr {$margin_x + $core_width}] [expr {$row2_y - $back_halo}]]
    set band_area [free_area $band_box [concat $row3_places $row4_places]]
    if {$split_rows} {
        set band_area [expr {$band_area - $slot_width * ($row2_y - $back_halo - $row3_y)}]
    }
    if {$band_area * $target_density >= $band_cells || $channel_a - $row_height < $channel_floor} {
        break
    }
    set channel_a [expr {$channel_a - $row_height}]
}
set main_band [expr {$row3_y - $pin_halo - $row4_top - $pin_halo}]
if {$main_band < 4 * $pin_halo || $band_area * $target_density < $band_cells} {
    utl::error FLW 21 [format "Floorplan: main band %.1f um high, %.0f um2 free for %.0f um2 of cells" \
        $main_band $band_area $band_cells]
}

foreach place [concat [row_places $row1_macros $row1_y $row_gap $pin_halo $pin_halo $west_x] \
                      [row_places $row2_macros $row2_y $split_gap $pin_halo $pin_halo $west_x] \
                      $row3_places $row4_places] {
    lassign $place macro x y
    set orientation [expr {$macro in [concat $row2_macros $row4_macros] ? "MX" : "R0"}]
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation -exact
    $macro setPlacementStatus FIRM
}
if {$bank_count == 7} {
    place_macro -macro_name [$code_store getName] -location [list $margin_x [expr {$row4_top + 2 * $pin_halo}]] \
        -orientation MX -exact
    $code_store setPlacementStatus FIRM
}

# Halos as distances from the edges (left, bottom, right, top). Both long
# edges get the pin halo, since the row cutter read a halo that differed
# between them from the opposite edge.
set pin_dbu  [expr {round($pin_halo * $dbu)}]
set back_dbu [expr {round($back_halo * $dbu)}]
foreach inst [concat $code_store $partial_sums $banks] {
    odb::dbBox_create $inst $back_dbu $pin_dbu $back_dbu $pin_dbu
}
cut_rows -halo_width_x $back_halo -halo_width_y $pin_halo

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------

proc um_to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# The slot between two macros of a row is closed to routing on the layers
# that the macros block, so that no wire is led into it.
set closed_rows [list $row1_macros $row2_macros $row3_macros]
if {$split_rows} {
    set closed_rows [list $row1_macros]
}
foreach row $closed_rows {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        set x0 [[$left getBBox] xMax]
        set x1 [[$right getBBox] xMin]
        set y0 [[$left getBBox] yMin]
        set y1 [[$left getBBox] yMax]
        foreach layer {Metal1 Metal2 Metal3 Metal4} {
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
        }
    }
}

# West routing channel beside rows 1 and 2
set row2_bottom [tcl::mathfunc::min {*}[lmap inst $row2_macros {[$inst getBBox] yMin}]]
odb::dbBlockage_create $block [um_to_dbu $margin_x] $row2_bottom \
    [um_to_dbu $west_x] [um_to_dbu [expr {$margin_y + $core_height}]]

# The buses of row 3 run up the east column to the bank mux in channel A,
# beside the east ends of rows 2 and 3. A lane there is kept free of
# cells, wide enough for one vertical track a net: Metal2 and Metal4 give
# 2.5 free tracks a micron after the router's adjustments.
set lane_nets [dict create]
foreach bank $row3_macros {
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [dict exists $lane_nets [$net getName]]} {
            continue
        }
        set tied 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            dict set lane_nets [$net getName] 1
        }
    }
}
set lane_width  [expr {$site_width * ceil([dict size $lane_nets] / 2.5 / $site_width)}]
set row1_bottom [tcl::mathfunc::min {*}[lmap inst $row1_macros {[$inst getBBox] yMin}]]
set lane_x      [tcl::mathfunc::max {*}[lmap inst $row2_macros {[$inst getBBox] xMax}]]
set lane_bottom [tcl::mathfunc::min {*}[lmap inst $row3_macros {[$inst getBBox] yMin}]]
if {!$split_rows} {
    odb::dbBlockage_create $block $lane_x $lane_bottom [expr {$lane_x + [um_to_dbu $lane_width]}] $row1_bottom
}

# Split rows: the slot between the west and east pairs, from the foot of
# row 3 to the top of row 2
if {$split_rows} {
    set slot_x0 [[[lindex $row2_macros 0] getBBox] xMax]
    set slot_x1 [[[lindex $row2_macros 1] getBBox] xMin]
    set slot_y1 [[[lindex $row2_macros 0] getBBox] yMax]
    odb::dbBlockage_create $block $slot_x0 $lane_bottom $slot_x1 $slot_y1
}

# Buses also turn the corner at the east end of row 4, where a strip of
# two routing cells is kept free of cells.
set corner_room [expr {60 * $site_width}]
set corner_x [tcl::mathfunc::max {*}[lmap inst $row4_macros {[$inst getBBox] xMax}]]
set corner_y [tcl::mathfunc::max {*}[lmap inst $row4_macros {[$inst getBBox] yMax}]]
odb::dbBlockage_create $block $corner_x [um_to_dbu $margin_y] [expr {$corner_x + [um_to_dbu $corner_room]}] \
    [expr {$corner_y + [um_to_dbu $pin_halo]}]

# The northern strip above row 1 can reach the rest of the block only
# through the east column, so cells placed there would run their wires
# round the row's ends. It is kept free of logic and holds fill alone.
set row1_east [tcl::mathfunc::max {*}[lmap inst $row1_macros {[$inst getBBox] xMax}]]
set row1_top  [tcl::mathfunc::max {*}[lmap inst $row1_macros {[$inst getBBox] yMax}]]
odb::dbBlockage_create $block [um_to_dbu $margin_x] $row1_top [expr {$row1_east + [um_to_dbu $back_halo]}] \
    [um_to_dbu [expr {$margin_y + $core_height}]]

# --------------------------------------------------------------------------
# Scan swap, pins and grid
# --------------------------------------------------------------------------

swap_scan_flops

suppress_message PPL 70
source flow/pins.tcl
source flow/pdn.tcl

# --------------------------------------------------------------------------
# Report and save
# --------------------------------------------------------------------------

set report [open $reports/floorplan.rpt w]
puts $report [format "%-28s %12d" "cells" $cell_count]
puts $report [format "%-28s %12d" "cells, no buffers or ties" $logic_count]
puts $report [format "%-28s %12.0f" "cell area, scan (um2)" $cell_area]
puts $report [format "%-28s %12.0f" "corner-turn cell area (um2)" $channel_area]
puts $report [format "%-28s %12.0f" "macro area (um2)" $macro_area]
puts $report [format "%-28s %12.0f" "core area (um2)" [expr {$core_width * $core_height}]]
puts $report [format "%-28s %8.2f x %.2f" "core (um)" $core_width $core_height]
puts $report [format "%-28s %8.2f x %.2f" "die (um)" $die_width $die_height]
puts $report [format "%-28s %12d" "channel A buses (nets)" [dict size $channel_nets]]
puts $report [format "%-28s %12.2f" "channel A (um)" $channel_a]
puts $report [format "%-28s %12.2f" "channel A floor (um)" $channel_floor]
puts $report [format "%-28s %12.2f" "main band (um)" $main_band]
puts $report [format "%-28s %12.0f" "main band area (um2)" $band_area]
puts $report [format "%-28s %12.0f" "main band cells (um2)" $band_cells]
puts $report [format "%-28s %12d" "corner-turn banks" $bank_count]
puts $report [format "%-28s %12d" "east lane buses (nets)" [dict size $lane_nets]]
puts $report [format "%-28s %12.2f" "east lane (um)" [expr {$split_rows ? 0.0 : $lane_width}]]
if {$split_rows} {
    puts $report [format "%-28s %12d" "slot buses (nets)" [dict size $slot_nets]]
    puts $report [format "%-28s %12.2f" "slot (um)" $slot_width]
}
close $report

# TopMetal1 straps for the chip's grid above: net, centre and width, in um
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {[$box getDX] / double($dbu)}] $net_name \
                    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
}
set summary [open $::env(PDN_SUMMARY) w]
puts $summary [format "die %.2f x %.2f um, origin at the lower left corner" $die_width $die_height]
puts $summary [format "%d TopMetal1 straps, running north to south" [llength $straps]]
puts $summary ""
puts $summary [format "%-6s %12s %10s %12s %12s" net "x centre um" "width um" "y from um" "y to um"]
foreach strap [lsort -real -index 0 -unique $straps] {
    lassign $strap x width net y0 y1
    puts $summary [format "%-6s %12.3f %10.3f %12.3f %12.3f" $net $x $width $y0 $y1]
}
close $summary

append_status floorplan [format "die %.2f x %.2f um, channel A %.2f um, main band %.2f um, %d banks" \
    $die_width $die_height $channel_a $main_band $bank_count] 0

write_db  $results/2_floorplan.odb
write_def $results/2_floorplan.def
