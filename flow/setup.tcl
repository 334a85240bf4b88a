# ==========================================================================
# setup.tcl
# Libraries, corners and wire parasitics
# ==========================================================================

set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set results    $::env(RESULTS_DIR)
set reports    $::env(REPORTS_DIR)
set sdc_file   $::env(SDC_FILE)
set sram_names {
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}

set_thread_count $::env(THREADS)
file mkdir $results $reports

# --------------------------------------------------------------------------
# Physical views
# --------------------------------------------------------------------------

# A stage that opens a saved database already holds them.
if {[[ord::get_db] getTech] eq "NULL"} {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach sram $sram_names {
        read_lef $kit/sg13g2_sram/lef/$sram.lef
    }
}

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

define_corners slow fast

read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# The SRAMs are characterized at -55 C for the fast corner, the closest
# view to the cells' -40 C.
foreach sram $sram_names {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
}

# --------------------------------------------------------------------------
# Wire parasitics
# --------------------------------------------------------------------------

# Per-micron values of the kit's layout flow, in kohm and pF. The slow
# corner takes them 11% high and the fast corner 11% low, the spread of
# the maximum and minimum extraction.
set layer_rc {
    Metal1  8.54576e-03  1.0e-10
    Metal2  2.53519e-03  1.69121e-04
    Metal3  1.54329e-03  1.82832e-04
    Metal4  6.31424e-04  1.66454e-04
    Metal5  6.84051e-04  8.57431e-05
}
set via_resistance {
    Via1     2.0e-3
    Via2     2.0e-3
    Via3     2.0e-3
    Via4     2.0e-3
    TopVia1  0.4e-3
}
set rc_scale {slow 1.11 fast 0.89}

dict for {corner scale} $rc_scale {
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -corner $corner -layer $layer \
            -resistance [expr {$resistance * $scale}] \
            -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} $via_resistance {
        set_layer_rc -corner $corner -via $via -resistance [expr {$resistance * $scale}]
    }
    set_wire_rc -corner $corner -signal -layers {Metal2 Metal3}
    set_wire_rc -corner $corner -clock  -layers {Metal4 Metal5}
}

# --------------------------------------------------------------------------
# Cell choice
# --------------------------------------------------------------------------

# Latches and clock gates appear only where the RTL instantiates them.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

# --------------------------------------------------------------------------
# Stage report
# --------------------------------------------------------------------------

# Setup at the slow corner, hold at both, the ten worst setup paths and
# the electrical limits, into reports/STAGE_timing.rpt.
proc report_stage_timing {stage} {
    set file $::reports/${stage}_timing.rpt
    set report [open $file w]
    puts $report [format "%-24s %10.3f ns" "setup WNS, slow" [worst_slack -max -corner slow]]
    puts $report [format "%-24s %10.3f ns" "setup TNS, slow" [total_negative_slack -max -corner slow]]
    puts $report [format "%-24s %10.3f ns" "hold WNS, slow" [worst_slack -min -corner slow]]
    puts $report [format "%-24s %10.3f ns" "hold WNS, fast" [worst_slack -min -corner fast]]
    puts $report ""

    set paths {}
    foreach path [find_timing_paths -path_delay max -group_path_count 10 -corner slow] {
        lappend paths [list [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    puts $report [format "%-60s %-60s %8s" startpoint endpoint slack]
    foreach path [lrange [lsort -real -index 0 $paths] 0 9] {
        lassign $path slack startpoint endpoint
        puts $report [format "%-60s %-60s %8.3f" $startpoint $endpoint $slack]
    }
    puts $report ""
    close $report

    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_checks -path_delay max -corner slow -format full_clock_expanded >> $file
    report_checks -path_delay min -corner fast -format full_clock_expanded >> $file
    report_design_area >> $file
}
