# ==========================================================================
# reduce.tcl
# Reduced outline and fresh cell placement of bonito
# ==========================================================================

source flow/setup.tcl
source flow/scan.tcl

read_db $::env(BASE_PLACE)
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# New outline
# --------------------------------------------------------------------------

# The north edge gives up 5% of the base height, rounded up to whole rows
# so that the strip handed over is never short of 5%.
set row_height  [expr {round(3.78 * $dbu)}]
set die         [$block getDieArea]
set core        [$block getCoreArea]
set base_height [$die dy]
set strip       [expr {$row_height * int(ceil(0.05 * $base_height / $row_height))}]
set die_top     [expr {[$die yMax] - $strip}]
set core_top    [expr {[$core yMax] - $strip}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > $core_top} {
        utl::error FLW 50 "Reduce: [$inst getName] reaches above the new core top"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] > $die_top - 0.05 * ($die_top - [$die yMin])} {
                utl::error FLW 51 "Reduce: pin [$bterm getName] lies in the northern 5% of the new outline"
            }
        }
    }
}

$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] $die_top]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] $core_top]

# --------------------------------------------------------------------------
# Rows, tracks and keep-outs
# --------------------------------------------------------------------------

set removed_rows 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $core_top} {
        odb::dbRow_destroy $row
        incr removed_rows
    }
}

# The east lane beside rows 2 and 3 holds no cells, and the buses of row
# 3 turn into it at the row's east end. Global routing overflowed the lane
# and that corner by a few tracks in every trial placement, so the rows
# are taken out of the lane and its foot, down to the bottom of the row's
# capture strips. No rail, and no via stack from the grid to the rails,
# then takes tracks there.
set row3_bottom [$core yMax]
foreach macro [$block getInsts] {
    set box [$macro getBBox]
    if {[[$macro getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [$box yMin] > [$core yMin]} {
        set row3_bottom [expr {min($row3_bottom, [$box yMin])}]
    }
}
set lane_foot [$core yMax]
foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock] && [[$macro getBBox] yMin] == $row3_bottom} {
        set name "capture_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"
        set lane_foot [expr {min($lane_foot, [[lindex [[$block findRegion $name] getBoundaries] 0] yMin])}]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] == $row3_bottom} {
        set lane [list [$box xMin] $lane_foot [$box xMax] [$box yMax]]
    }
}
if {![info exists lane]} {
    utl::error FLW 52 "Reduce: no east lane keep-out beside row 3"
}

lassign $lane lane_x0 lane_y0 lane_x1 lane_y1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $lane_y0 || [$box yMax] > $lane_y1 || [$box xMax] <= $lane_x0 || [$box xMin] >= $lane_x1} {
        continue
    }
    set site  [$row getSite]
    set pitch [$row getSpacing]
    set name  [$row getName]
    set orientation [$row getOrient]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y  [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($lane_x0 - $x0) / $pitch}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $x0 $y $orientation HORIZONTAL $west_sites $pitch
    }
    set east_x [expr {$x0 + $pitch * int(ceil(double($lane_x1 - $x0) / $pitch))}]
    set east_sites [expr {($x1 - $east_x) / $pitch}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $y $orientation HORIZONTAL $east_sites $pitch
    }
}

foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# The west routing channel and the strip above row 1 ran to the old core
# top. Each is cut back to the new one, and the strip, which then lies
# inside the halo of row 1, goes.
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] <= $core_top} {
        continue
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax]] x0 y0 x1
    odb::dbBlockage_destroy $blockage
    if {$core_top - $y0 >= $row_height} {
        odb::dbBlockage_create $block $x0 $y0 $x1 $core_top
    }
}

# --------------------------------------------------------------------------
# Standard cells off
# --------------------------------------------------------------------------

# Macros stay FIRM where the base put them, and signal pins keep their
# shapes.
set unplaced 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus NONE
        incr unplaced
    }
}
utl::report "Reduce: $unplaced cells unplaced, $removed_rows rows removed"

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

# The grid and its TopMetal1 pins are laid again for the shorter core from
# the base's own grid definition.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
$block clearGlobalConnect
source flow/pdn.tcl

# --------------------------------------------------------------------------
# Placement keep-outs
# --------------------------------------------------------------------------

# Global placement is kept out of the west end of channel A between the
# capture strips of its two banks, as in the base, so that the correlators
# do not spill into it and crowd the west margin.
set west_banks {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        lappend west_banks [list [[$macro getBBox] xMin] [[$macro getBBox] yMin] $macro]
    }
}
set west_x [lindex [lsort -integer -index 0 $west_banks] 0 0]
set west_banks [lsearch -all -inline -index 0 -integer $west_banks $west_x]
set west_banks [lrange [lsort -integer -index 1 $west_banks] end-1 end]
set strips {}
foreach entry $west_banks {
    set name "capture_[regsub -all {[^A-Za-z0-9]+} [[lindex $entry 2] getName] _]"
    lappend strips [lindex [[$block findRegion $name] getBoundaries] 0]
}
lassign $strips lower upper
set channel_keepout [odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]

set table_flops {}
foreach inst [$block getInsts] {
    if {[string match {u_back.u_derot.phasor_q\\\[*} [$inst getName]]} {
        lappend table_flops [$inst getName]
    }
}
set_placement_padding -instances $table_flops -left 1 -right 1

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

# The placer needs a density of at least 0.65 in the smaller core, against
# 0.63 in the base. Of the targets tried from there up to 0.74, 0.68 left
# the fewest overflowing edges in the congestion probe.
global_placement -timing_driven -routability_driven -density 0.68
odb::dbBlockage_destroy $channel_keepout

# --------------------------------------------------------------------------
# Scan enable tree
# --------------------------------------------------------------------------

# The chains come unchanged with the netlist. Only the enable tree, whose
# groups follow the placement, is built again.
set port_buffer [[lindex [[[$block findBTerm $scan_enable_port] getNet] getITerms] 0] getInst]
set enable_net [[$port_buffer findITerm X] getNet]
utl::report "Scan enable: [flatten_fanout_tree $enable_net] buffers taken out"
build_enable_tree $enable_net
global_connect

# --------------------------------------------------------------------------
# Repair and legalize
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# --------------------------------------------------------------------------
# Timing and save
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing place

write_db  $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

set report [open $reports/reduce.rpt w]
puts $report [format "%-28s %8.2f x %.2f" "die (um)" [expr {[$die dx] / double($dbu)}] [expr {($die_top - [$die yMin]) / double($dbu)}]]
puts $report [format "%-28s %8.2f x %.2f" "core (um)" [expr {[$core dx] / double($dbu)}] [expr {($core_top - [$core yMin]) / double($dbu)}]]
puts $report [format "%-28s %12.2f" "strip given up (um)" [expr {$strip / double($dbu)}]]
puts $report [format "%-28s %12.2f" "5% of base height (um)" [expr {0.05 * $base_height / double($dbu)}]]
puts $report [format "%-28s %12d" "rows removed" $removed_rows]
puts $report [format "%-28s %12d" "cells placed afresh" $unplaced]
close $report

# --------------------------------------------------------------------------
# Congestion probe
# --------------------------------------------------------------------------

file delete $reports/place_congestion.rpt
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $reports/place_congestion.rpt -allow_congestion -verbose

append_status place [format "reduced outline, north edge %.2f um lower; placement estimate, ideal clocks; probe overflow %d" \
    [expr {$strip / double($dbu)}] [report_overflow $reports/place_congestion.rpt]]
