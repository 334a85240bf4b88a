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

set code_store   [find_macro RM_IHPSG13_1P_256x16_c2_bm_bist *u_code*u_macro]
set partial_sums [list \
    [find_macro RM_IHPSG13_1P_512x32_c2_bm_bist *u_psum*u_mem0*u_macro] \
    [find_macro RM_IHPSG13_1P_512x32_c2_bm_bist *u_psum*u_mem1*u_macro]]
set banks {}
for {set bank 0} {$bank < 6} {incr bank} {
    lappend banks [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist "*u_cturn*bank\\\[$bank\\\]*u_macro"]
}

# The router needs room to reach the SRAM pins along one long edge.
# cut_rows takes one value for both long edges, so both get the wide halo
# and the short edges a narrow one. Only row 1 loses rows by that, along
# the northern strip.
set pin_halo      11.34
set back_halo     3.78
set north_strip   [expr {0.05 * $die_height}]
set bank_width    [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height   [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set row_length    [expr {2 * $bank_width + 2 * $back_halo}]

# Channel A carries the buses of the four banks that face it along its
# length to the east column. Each distinct signal net on their pins needs
# a horizontal track. Metal3 and Metal5 give 3.2 free tracks a micron
# after the router's adjustments, and half of that is left to the
# channel's own cells. The cell area at the target density is the floor.
set channel_nets [dict create]
foreach bank [lrange $banks 0 3] {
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
set tracks_per_um 1.6
set channel_cells [expr {max([dict size $channel_nets] / $tracks_per_um, $channel_area / (0.5 * $row_length))}]
set channel_a     [expr {$row_height * ceil(($channel_cells + 2 * $pin_halo) / $row_height)}]

# Rows are stacked from the south edge. The main band between rows 3 and 4
# takes whatever height the northern strip and channel A leave.
set row4_y  $margin_y
set row1_top_limit [expr {$die_height - $north_strip - $pin_halo}]
set row1_y  [expr {$row_height * floor(($row1_top_limit - $bank_height) / $row_height)}]
set row2_y  [expr {$row1_y - $channel_a - $bank_height}]
set row3_y  [expr {$row2_y - 2 * $back_halo - $bank_height}]
set main_band [expr {$row3_y - $row4_y - $bank_height}]
if {$main_band < 4 * $pin_halo} {
    utl::error FLW 21 "Floorplan: the main band is only $main_band um high"
}

proc place_row {macros y orientation} {
    set x $::margin_x
    foreach macro $macros {
        place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation -exact
        $macro setPlacementStatus FIRM
        set x [expr {$x + [[$macro getMaster] getWidth] / double($::dbu) + 2 * $::back_halo}]
        set x [expr {$::site_width * ceil($x / $::site_width)}]
    }
}

place_row [lrange $banks 0 1] $row1_y R0
place_row [lrange $banks 2 3] $row2_y MX
place_row [lrange $banks 4 5] $row3_y R0
place_row [concat $code_store $partial_sums] $row4_y MX

# Halos as distances from the edges (left, bottom, right, top)
set pin_dbu  [expr {round($pin_halo * $dbu)}]
set back_dbu [expr {round($back_halo * $dbu)}]
foreach inst [concat $code_store $partial_sums $banks] {
    odb::dbBox_create $inst $back_dbu $pin_dbu $back_dbu $pin_dbu
}
cut_rows -halo_width_x $back_halo -halo_width_y $pin_halo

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
puts $report [format "%-28s %12.2f" "main band (um)" $main_band]
close $report

write_db  $results/2_floorplan.odb
write_def $results/2_floorplan.def
