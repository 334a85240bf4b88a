# ==========================================================================
# place.tcl
# Placement, scan stitching and design repair
# ==========================================================================

source flow/setup.tcl
source flow/scan.tcl

read_db $results/2_floorplan.odb
read_sdc $sdc_file

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# --------------------------------------------------------------------------
# Capture regions
# --------------------------------------------------------------------------

# The SRAM read leaves about 1.2 ns of the period, so each flop that
# captures a read bit stays in a strip along its macro's pin edge, just
# outside the halo. Without it the placer pulls these flops towards the
# bank mux and the FFT, and their reads cross the die.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]
set core_y     [[$block getCoreArea] yMin]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set captures {}
    set area 0
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [$flop findITerm SCD] ne "NULL" && $flop ni $captures} {
                lappend captures $flop
                incr area [expr {[[$flop getMaster] getWidth] * [[$flop getMaster] getHeight]}]
            }
        }
    }
    if {[llength $captures] == 0} {
        continue
    }
    set box   [$macro getBBox]
    set halo  [$macro getHalo]
    set rows  [expr {max(2, int(ceil(double($area) / (0.6 * [$box getDX]) / $row_height)))}]
    set depth [expr {$rows * $row_height}]
    if {[$macro getOrient] eq "MX"} {
        set edge [expr {[$box yMax] + [$halo yMax] - $core_y}]
        set y0 [expr {$core_y + $row_height * int(ceil(double($edge) / $row_height))}]
        set y1 [expr {$y0 + $depth}]
    } else {
        set edge [expr {[$box yMin] - [$halo yMin] - $core_y}]
        set y1 [expr {$core_y + $row_height * int(floor(double($edge) / $row_height))}]
        set y0 [expr {$y1 - $depth}]
    }
    set name "capture_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    set group [odb::dbGroup_create $region $name]
    foreach flop $captures {
        $group addInst $flop
    }
    utl::report "Capture region $name: [llength $captures] flops in $rows rows"
}

# The west end of channel A reaches the main band only round the west end
# of row 2. Left open, it drew the overflow of correlators from the band
# below, and their wires crowded the west margin. Global placement is
# therefore kept out of it between the capture strips of its two banks.
# The keep-out goes before repair, which puts the tie cells of the banks'
# unused test inputs there.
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

# The derotator's phasor table is a register file of flops, whose write
# enables and read multiplexers wire densely, and it overflowed global
# routing by a track. Its flops get a site of room on each side.
set table_flops {}
foreach inst [$block getInsts] {
    if {[string match {u_back.u_derot.phasor_q\\\[*} [$inst getName]]} {
        lappend table_flops [$inst getName]
    }
}
set_placement_padding -instances $table_flops -left 1 -right 1
utl::report "Phasor table: [llength $table_flops] flops padded"

# --------------------------------------------------------------------------
# First global placement
# --------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density 0.60
odb::dbBlockage_destroy $channel_keepout

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

set chains [stitch_scan_chains]
set report [open $reports/scan_chains.rpt w]
puts $report [format "%2s  %-8s  %5s  %s  %s" "" clock flops head tail]
foreach line $chains {
    puts $report $line
}
close $report

# --------------------------------------------------------------------------
# Scan enable tree
# --------------------------------------------------------------------------

# The port buffer of scan_en drives the enable net of every scan flop.
set port_buffer [[lindex [[[$block findBTerm $scan_enable_port] getNet] getITerms] 0] getInst]
set enable_net [[$port_buffer findITerm X] getNet]
utl::report "Scan enable: [flatten_fanout_tree $enable_net] placement buffers taken out"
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
# Timing
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing place

write_db  $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

# --------------------------------------------------------------------------
# Congestion probe
# --------------------------------------------------------------------------

# Metal2 is kept clear for pin access, Metal3 half clear. A probe without
# overflow writes no congestion report, so an old one goes.
file delete $reports/place_congestion.rpt
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $reports/place_congestion.rpt -allow_congestion -verbose

append_status place "placement estimate, ideal clocks; probe overflow [report_overflow $reports/place_congestion.rpt]"
