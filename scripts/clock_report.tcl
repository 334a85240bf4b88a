# ==========================================================================
# clock_report.tcl
# Clock insertion delay and skew of a routed bonito
# ==========================================================================

# Run from the project root: openroad -exit scripts/clock_report.tcl, with
# CLOCK_DEF naming the routed DEF (build/bonito/base/6_final.def by default).
# It reports figures for the integration notes and judges nothing that the
# sign-off judges. It fails only when it cannot measure.

set kit       $::env(PDK_ROOT)/ihp-sg13g2
set def_file  [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "build/bonito/base/6_final.def"}]
set work      [expr {[info exists ::env(CLOCK_DIR)] ? $::env(CLOCK_DIR) : "build/clock_report"}]
set sram_names {
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
set failures  0

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]
file mkdir $work

proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

# --------------------------------------------------------------------------
# Libraries and corners
# --------------------------------------------------------------------------

# The technology and cell LEFs are the layout flow's copies, because the
# routed DEF names via rules that only those define.
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
foreach sram $sram_names {
    read_lef $kit/libs.ref/sg13g2_sram/lef/$sram.lef
}

define_corners slow fast
read_liberty -corner slow $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# The SRAMs are characterized at -55 C for the fast corner, the closest
# view to the cells' -40 C.
foreach sram $sram_names {
    read_liberty -corner slow $kit/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/libs.ref/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
}

# --------------------------------------------------------------------------
# Layout and parasitics
# --------------------------------------------------------------------------

if {![file exists $def_file]} {
    puts "CLOCK REPORT FAIL: no DEF $def_file"
    exit 1
}
read_def $def_file

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The kit gives one nominal rule set, so the slow corner takes it 11% high
# and the fast corner 11% low, the spread of the flow's own wire model.
# Each factor scales the extracted values, not the previous adjustment.
foreach {corner scale} {slow 1.11 fast 0.89} {
    adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
    write_spef $work/$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $work/$corner.spef
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# --------------------------------------------------------------------------
# Clock arrival at a register
# --------------------------------------------------------------------------

# Late arrival at the clock pin from the rising edge of the source, which
# is the pin's fall where the tree inverts.
proc clock_arrival {pin clock corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 4 $pin
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp "^\\s*\\($clock \\^\\)\\s+r\\s+(\\S+):(\\S+)\\s+f\\s+(\\S+):(\\S+)" $line -> rise_min rise_max fall_min fall_max]} {
            if {[string is double -strict $rise_max]} {
                return $rise_max
            }
            if {[string is double -strict $fall_max]} {
                return $fall_max
            }
        }
    }
    return ""
}

# --------------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------------

# The SRAMs' clock pins are sinks of the tree but stay out of the figures.
set register_clock_pin [dict create]
set register_clock [dict create]
set macros [dict create]
foreach clock {clk_core clk_reg} {
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set instance [get_full_name $cell]
        dict set register_clock_pin $instance $pin
        dict set register_clock $instance $clock
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            dict set macros $instance $clock
        }
    }
}

# --------------------------------------------------------------------------
# Insertion delay and skew
# --------------------------------------------------------------------------

set insertion_lines {}
foreach corner {slow fast} {
    set arrival [dict create]
    foreach clock {clk_core clk_reg} {
        set sum 0.0
        set count 0
        set low ""
        set high ""
        dict for {instance pin} $register_clock_pin {
            if {[dict get $register_clock $instance] ne $clock} {
                continue
            }
            set value [clock_arrival $pin $clock $corner]
            if {$value eq ""} {
                fail "$corner: no $clock arrival at [get_full_name $pin]"
                continue
            }
            dict set arrival $instance $value
            if {[dict exists $macros $instance]} {
                continue
            }
            set sum [expr {$sum + $value}]
            incr count
            if {$low eq "" || $value < $low} { set low $value }
            if {$high eq "" || $value > $high} { set high $value }
        }
        if {$count == 0} {
            fail "$corner: no registers on $clock"
            continue
        }
        set mean [expr {$sum / $count}]
        lappend insertion_lines [format "%-9s %-6s %9d %8.3f %8.3f %8.3f %8.3f" \
            $clock $corner $count $low $mean $high [expr {$high - $low}]]
    }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

puts ""
puts "Clock insertion delay over the registers, [dict size $macros] SRAMs aside (late arrival, ns)"
puts [format "%-9s %-6s %9s %8s %8s %8s %8s" clock corner registers min mean max spread]
foreach line $insertion_lines {
    puts $line
}

puts ""
if {$failures > 0} {
    puts "CLOCK REPORT FAIL: $failures faults"
    exit 1
}
puts "CLOCK REPORT DONE"
exit 0
