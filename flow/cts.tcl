# ==========================================================================
# cts.tcl
# Clock trees and post-tree repair
# ==========================================================================

source flow/setup.tcl

read_db $results/3_place.odb
read_sdc $sdc_file

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

# The kit's fanout limit of 8 binds clock nets too, so clusters stay at 8
# sinks. Without a skew bound the builder spends skew on data paths.
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 150 \
    -max_skew 0.15
detailed_placement

# --------------------------------------------------------------------------
# Constraints on the built tree
# --------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the
# constraints take from the propagated tree once it exists.
set ::clock_tree_built 1
read_sdc $sdc_file

# --------------------------------------------------------------------------
# Repair at both corners
# --------------------------------------------------------------------------

# Hold into the SRAMs needs a margin beyond the 0.05 ns uncertainty, since
# their fast-corner hold checks move most between the estimate and the
# extracted wires.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Reports and save
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing cts
report_clock_skew > $reports/cts_skew.rpt

# SRAM clock against its capture flops. The read leaves little time, so a
# macro clocked after the flops that capture its data eats into it.
set report [open $reports/cts_sram_clock.rpt w]
puts $report [format "%-44s %10s %10s %10s" macro "A_CLK ns" "flops ns" "early ns"]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_name [$inst getName]
    set macro_clock [get_property [get_pins $macro_name/A_CLK] arrival_max]
    set flop_clocks {}
    foreach pin [get_pins $macro_name/A_DOUT*] {
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set flop [get_cells -of_objects $load]
            set clock_pin [get_pins -quiet [get_full_name $flop]/CLK]
            if {[llength $clock_pin] > 0} {
                lappend flop_clocks [get_property $clock_pin arrival_max]
            }
        }
    }
    if {[llength $flop_clocks] == 0} {
        continue
    }
    set earliest [tcl::mathfunc::min {*}$flop_clocks]
    puts $report [format "%-44s %10.3f %10.3f %10.3f" $macro_name $macro_clock $earliest [expr {$earliest - $macro_clock}]]
}
close $report

write_db  $results/4_cts.odb
write_def $results/4_cts.def
