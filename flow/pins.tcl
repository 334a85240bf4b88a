# ==========================================================================
# pins.tcl
# Fixed pin positions of bonito
# ==========================================================================

# Every position follows from the macro rows and the die width, never from
# the height, so the reduced revision puts each pin where the base does.

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
set pin_pitch 4.2

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc macro_edges {master} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc snap {value pitch} {
    return [expr {$pitch * round($value / $pitch)}]
}

# --------------------------------------------------------------------------
# Landmarks
# --------------------------------------------------------------------------

# Row 4 is the row of macros on the south edge of the core.
set core_bottom [[$block getCoreArea] yMin]
set row4_top   0
set row4_right 0
foreach box [concat [macro_edges RM_IHPSG13_1P_512x32_c2_bm_bist] [macro_edges RM_IHPSG13_1P_256x16_c2_bm_bist] \
                    [macro_edges RM_IHPSG13_1P_512x64_c2_bm_bist]] {
    if {[lindex $box 1] != $core_bottom} {
        continue
    }
    set row4_top  [expr {max($row4_top, [lindex $box 3] / double($dbu))}]
    set row4_right [expr {max($row4_right, [lindex $box 2] / double($dbu))}]
}
set bank_bottoms {}
foreach box [macro_edges RM_IHPSG13_1P_512x64_c2_bm_bist] {
    if {[lindex $box 1] == $core_bottom} {
        continue
    }
    lappend bank_bottoms [expr {[lindex $box 1] / double($dbu)}]
}
set bank_bottoms [lsort -real -unique $bank_bottoms]
set row3_bottom [lindex $bank_bottoms 0]
set row2_bottom [lindex $bank_bottoms 1]

# --------------------------------------------------------------------------
# West: samples, south to north, centred on the main band
# --------------------------------------------------------------------------

set west_pins [concat [bus smp_data 24] smp_valid smp_pulse smp_frame]
set y [snap [expr {($row4_top + $row3_bottom) / 2 - $pin_pitch * ([llength $west_pins] - 1) / 2}] 0.42]
foreach pin $west_pins {
    place_pin -pin_name $pin -layer Metal3 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
}

# --------------------------------------------------------------------------
# East: map, south to north, centred between rows 2 and 3
# --------------------------------------------------------------------------

set east_pins [concat [bus map_data 32] [bus map_gate 6] [bus map_bin 5] map_valid map_ready]
set y [snap [expr {$row2_bottom - $pin_pitch * ([llength $east_pins] - 1) / 2}] 0.42]
foreach pin $east_pins {
    place_pin -pin_name $pin -layer Metal3 -location [list $die_right $y] -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
}

# --------------------------------------------------------------------------
# South: clocks, register port and scan, west to east, east of row 4
# --------------------------------------------------------------------------

set south_pins [concat \
    clk_core rst_core_n clk_reg rst_reg_n \
    reg_req reg_write [bus reg_addr 8] [bus reg_wdata 32] reg_ack [bus reg_rdata 32] \
    scan_en test_mode [bus scan_in 16] [bus scan_out 16]]
set south_first [expr {$row4_right + 40.0}]
set south_last  [expr {$die_right - 40.0}]
set south_pitch [expr {0.48 * floor(($south_last - $south_first) / ([llength $south_pins] - 1) / 0.48)}]
set south_pitch [expr {min($south_pitch, 9.6)}]
set x [snap $south_first 0.48]
foreach pin $south_pins {
    place_pin -pin_name $pin -layer Metal2 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $south_pitch}]
}

set placed [llength [concat $west_pins $east_pins $south_pins]]
if {$placed != [llength [$block getBTerms]]} {
    utl::error FLW 30 "Pins: $placed placed of [llength [$block getBTerms]] ports"
}
