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

# A stage that opens a saved database already holds them. The technology
# and cell LEFs are the layout flow's copies in the platform folder, whose
# via rule names the sign-off reads back from the DEF.
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
if {[[ord::get_db] getTech] eq "NULL"} {
    read_lef $platform_lef/sg13g2_tech.lef
    read_lef $platform_lef/sg13g2_stdcell.lef
    foreach sram $sram_names {
        read_lef $kit/sg13g2_sram/lef/$sram.lef
    }
}

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

# Layout stages time the slow and the fast corner together. A hand-off view
# is written in a session of its own corner, typical included.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# The SRAMs are characterized at -55 C for the fast corner, the closest
# view to the cells' -40 C.
define_corners {*}$corners
foreach corner $corners {
    lassign [dict get $corner_views $corner] cell_view sram_view
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cell_view.lib
    foreach sram $sram_names {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_$sram_view.lib
    }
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
set rc_scale {slow 1.11 typ 1.0 fast 0.89}

foreach corner $corners {
    set scale [dict get $rc_scale $corner]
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
# Extraction
# --------------------------------------------------------------------------

# The kit's layout flow gives one set of extraction rules, the nominal one.
# Each corner reads the extracted parasitics scaled by its factor above.
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set rcx_rules $flow_home/platforms/ihp-sg13g2/rcx_patterns.rules

proc extract_corners {stem} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $stem.spef
    foreach corner $::corners {
        exec python3 flow/scale_spef.py $stem.spef $stem.$corner.spef [dict get $::rc_scale $corner]
        read_spef -corner $corner $stem.$corner.spef
    }
}

# --------------------------------------------------------------------------
# Tool hooks
# --------------------------------------------------------------------------

# A stage may hand a step to a script of the layout tool's own, named
# HOOKS/STEP.tcl, where the make include sets HOOKS. The hook returns 1
# when it has done the step.
proc run_hook {step} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return 0
    }
    set script $::env(FLOW_HOOKS)/$step.tcl
    if {![file exists $script]} {
        return 0
    }
    return [uplevel #0 [list source $script]]
}

# --------------------------------------------------------------------------
# Cell choice
# --------------------------------------------------------------------------

# Latches and clock gates appear only where the RTL instantiates them.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

# --------------------------------------------------------------------------
# Stage report
# --------------------------------------------------------------------------

# Setup and hold at each corner, the ten worst setup paths and the
# electrical limits, into reports/STAGE_timing.rpt.
# Worst setup slack between registers and SRAMs at the slow corner, which
# leaves out the port paths that ideal clocks misjudge before the tree
proc flop_setup_slack {} {
    set worst 1e9
    foreach path [find_timing_paths -from [all_registers] -to [all_registers] -path_delay max -corner slow \
                      -group_path_count 1 -sort_by_slack] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc report_stage_timing {stage} {
    set file $::reports/${stage}_timing.rpt
    set report [open $file w]
    foreach corner $::corners {
        puts $report [format "%-24s %10.3f ns" "setup WNS, $corner" [worst_slack -max -corner $corner]]
        puts $report [format "%-24s %10.3f ns" "setup TNS, $corner" [total_negative_slack -max -corner $corner]]
        puts $report [format "%-24s %10.3f ns" "hold WNS, $corner" [worst_slack -min -corner $corner]]
        puts $report [format "%-24s %10.3f ns" "hold TNS, $corner" [total_negative_slack -min -corner $corner]]
    }
    puts $report [format "%-24s %10.3f ns" "setup WNS, reg to reg" [flop_setup_slack]]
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
    report_checks -path_delay max -corner slow -group_path_count 1 -format end >> $file
    report_checks -path_delay max -corner slow -format full_clock_expanded >> $file
    report_checks -path_delay min -corner fast -format full_clock_expanded >> $file
    report_design_area >> $file
}

# --------------------------------------------------------------------------
# SRAM clock order
# --------------------------------------------------------------------------

# Flops whose D pin an SRAM output drives, with their clock pins
proc capture_clock_pins {macro} {
    set pins {}
    foreach dout [get_pins [get_full_name $macro]/A_DOUT*] {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $dout] -filter "direction == input"] {
            set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $load]]/CLK]
            if {[llength $clock_pin] > 0 && [get_full_name $clock_pin] ni $pins} {
                lappend pins [get_full_name $clock_pin]
            }
        }
    }
    return $pins
}

# Lead of each SRAM clock over its earliest capture flop, at the slow
# corner (latest edges) and the fast corner (earliest edges), one line a
# macro: name, slow lead, fast lead, capture clock pins
proc sram_clock_leads {} {
    set leads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set macro [get_cells [$inst getName]]
        set pins [capture_clock_pins $macro]
        if {[llength $pins] == 0} {
            continue
        }
        set clock_pin [get_pins [get_full_name $macro]/A_CLK]
        set slow [tcl::mathfunc::min {*}[lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
        set fast [tcl::mathfunc::min {*}[lmap pin $pins {get_property [get_pins $pin] arrival_min_rise}]]
        lappend leads [list [get_full_name $macro] \
            [expr {$slow - [get_property $clock_pin arrival_max_rise]}] \
            [expr {$fast - [get_property $clock_pin arrival_min_rise]}] $pins]
    }
    return $leads
}

# Writes the leads to a report and returns the least of them.
proc report_sram_clocks {file} {
    set report [open $file w]
    puts $report [format "%-44s %12s %12s" macro "lead slow ns" "lead fast ns"]
    set least 1e9
    foreach lead [sram_clock_leads] {
        lassign $lead macro slow fast
        puts $report [format "%-44s %12.3f %12.3f" $macro $slow $fast]
        set least [expr {min($least, $slow, $fast)}]
    }
    close $report
    return $least
}

# --------------------------------------------------------------------------
# Status line
# --------------------------------------------------------------------------

# Overflow is the sum of the congestion of the report's gcell edges, and
# router violations the count of markers in a router report.
proc report_overflow {file} {
    set overflow 0
    if {[file exists $file]} {
        set channel [open $file r]
        foreach {match value} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
            incr overflow $value
        }
        close $channel
    }
    return $overflow
}

proc report_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file r]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
    return $count
}

# One line for flow_status.txt: slack per corner, cell count and
# utilization (cells over the core less the macros), then the notes.
proc append_status {stage notes {timed 1}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set timing {}
    foreach corner [expr {$timed ? $::corners : {}}] {
        lappend timing [format "%s setup %.3f/%.1f hold %.3f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
    if {$timed} {
        lappend timing [format "reg to reg setup %.3f" [flop_setup_slack]]
    }
    lappend timing [format "%d cells, utilization %.1f%%" $cells [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
    set line [format "%s %s: %s" [clock format [clock seconds] -format %H:%M] $stage [join $timing "; "]]
    if {$notes ne ""} {
        append line "; $notes"
    }
    set channel [open $::env(STATUS_FILE) a]
    puts $channel $line
    close $channel
}
