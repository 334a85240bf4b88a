# ==========================================================================
# check_timing_model.tcl
# Port timing of the routed block or its Liberty model
# ==========================================================================

set mode    $::env(TIMING_MODE)
set corner  $::env(TIMING_CORNER)
set layout  $::env(TIMING_LAYOUT)
set views   $::env(TIMING_VIEWS)
set cell    $::env(TIMING_CELL)
set figures $::env(TIMING_FIGURES)

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

set kit          $::env(KIT_LIB)
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set_thread_count $::env(THREADS)

# The flat session reads the final DEF with the corner's SPEF view, and the
# model session the corner's Liberty view behind a wrapper netlist. The
# libraries of each corner are those of the layout flow's setup.
if {$mode eq "flat"} {
    set sram_names {
        RM_IHPSG13_1P_256x16_c2_bm_bist
        RM_IHPSG13_1P_512x32_c2_bm_bist
        RM_IHPSG13_1P_512x64_c2_bm_bist
    }
    set corner_views {
        slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
        typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
        fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    }
    lassign [dict get $corner_views $corner] cell_view sram_view

    read_lef $platform_lef/sg13g2_tech.lef
    read_lef $platform_lef/sg13g2_stdcell.lef
    foreach sram $sram_names {
        read_lef $kit/sg13g2_sram/lef/$sram.lef
    }
    read_liberty $kit/sg13g2_stdcell/lib/$cell_view.lib
    foreach sram $sram_names {
        read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_view.lib
    }
    read_def $layout/6_final.def
    read_spef $views/${cell}_$corner.spef

    # A SPEF of another layout leaves nets without parasitics. Only the open
    # outputs of spare cells drive no net.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found 0 partially unannotated drivers.} $annotation]} {
        error "the SPEF does not cover the layout: $annotation"
    }
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name ne "" && ![string match Found* $name] && ![string match spare_* $name]} {
            error "the SPEF does not cover the layout: $name has no parasitics"
        }
    }
} elseif {$mode eq "model"} {
    read_lef $platform_lef/sg13g2_tech.lef
    read_lef $views/$cell.lef
    read_liberty $views/${cell}_$corner.lib
    read_verilog $::env(TIMING_WRAPPER)
    link_design ${cell}_wrapper
} else {
    error "TIMING_MODE is flat or model, not $mode"
}

# --------------------------------------------------------------------------
# Comparison constraints
# --------------------------------------------------------------------------

# Both clocks get one period and waveform, so that every launch and capture
# pair is exactly a period apart and scan_en, which both clocks capture,
# needs no clock of its own. The figures below do not depend on the period.
set period 20.0
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_reg  -period $period [get_ports clk_reg]
set_propagated_clock [all_clocks]

set clocks [list clk_core clk_reg]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} {
        lappend data_inputs $port
    }
}
foreach clock $clocks {
    set_input_delay  0.0 -clock $clock -add_delay $data_inputs
    set_output_delay 0.0 -clock $clock -add_delay [all_outputs]
}
set_load 0.020 [all_outputs]

# --------------------------------------------------------------------------
# Port figures
# --------------------------------------------------------------------------

# Worst slack over every path that starts or ends at the port, and over
# both clocks, from one timing update. A port that reaches no check has an
# infinite slack and no figure.
proc port_slack {port delay} {
    set slack [get_property $port slack_$delay]
    return [expr {abs($slack) < 1e6 ? $slack : ""}]
}

# One line a port and figure, in ns: setup and hold requirement at an
# input, latest and earliest clock-to-output at an output. The first line
# of a port tells whether its net reaches any instance but antenna diodes.
# An unconnected input reads as a zero-slack endpoint, so it gets no figure.
set block [ord::get_db_block]
set channel [open $figures w]
puts $channel "port\tfigure\tvalue"
foreach port [concat $data_inputs [all_outputs]] {
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    set connected 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
                set connected 1
            }
        }
    }
    puts $channel "$name\tconnected\t$connected"

    if {!$connected} {
        continue
    }
    set late  [port_slack $port max]
    set early [port_slack $port min]
    if {[get_property $port direction] eq "input"} {
        set figure_late  [list setup [expr {$late eq "" ? "" : $period - $late}]]
        set figure_early [list hold  [expr {$early eq "" ? "" : -$early}]]
    } else {
        set figure_late  [list output_max [expr {$late eq "" ? "" : $period - $late}]]
        set figure_early [list output_min $early]
    }
    foreach {figure value} [concat $figure_late $figure_early] {
        if {$value ne ""} {
            puts $channel [format "%s\t%s\t%.4f" $name $figure $value]
        }
    }
}
close $channel
