# ==========================================================================
# cts.tcl
# Clock trees, SRAM clock order and post-tree repair
# ==========================================================================

source flow/setup.tcl

read_db $results/3_place.odb
read_sdc $sdc_file

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

# The kit's fanout limit of 8 binds clock nets too, so clusters stay at 8
# sinks. Without a skew bound the builder spends skew on data paths. No
# buffer distance is given: a short one strings repeaters along the trunk
# and made a tree of 37 levels and 4.4 ns.
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 \
    -max_skew 0.15
detailed_placement

# --------------------------------------------------------------------------
# Constraints on the built tree
# --------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the
# constraints take from the propagated tree once it exists.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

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

# An SRAM clocked after a capture flop loses that time from its read,
# which leaves only about 1.2 ns. Each capture flop that is not at least
# the margin behind its macro at both corners gets a buffer in front of
# its clock pin, one leaf net at a time, and the check is made again.
set sram_lead_margin 0.02
proc order_sram_clocks {} {
    set added 0
    foreach lead [sram_clock_leads] {
        lassign $lead macro slow fast pins
        if {$slow >= $::sram_lead_margin && $fast >= $::sram_lead_margin} {
            continue
        }
        set macro_slow [get_property [get_pins $macro/A_CLK] arrival_max_rise]
        set macro_fast [get_property [get_pins $macro/A_CLK] arrival_min_rise]
        set early [dict create]
        foreach pin $pins {
            set object [get_pins $pin]
            if {[get_property $object arrival_max_rise] - $macro_slow < $::sram_lead_margin
                    || [get_property $object arrival_min_rise] - $macro_fast < $::sram_lead_margin} {
                dict lappend early [get_full_name [get_nets -of_objects $object]] $object
            }
        }
        dict for {net loads} $early {
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads \
                -buffer_name sram_order_buf -net_name sram_order_clk
            incr added
        }
    }
    return $added
}

for {set pass 0} {$pass < 4 && [order_sram_clocks] > 0} {incr pass} {
    detailed_placement
    estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Repair at both corners
# --------------------------------------------------------------------------

# Hold into the SRAMs needs a margin beyond the 0.05 ns uncertainty, since
# their fast-corner hold checks move most between the estimate and the
# extracted wires. The scan enable and the test-mode reset paths start at
# an ideal edge, so their hold is met by delay at the root of their
# fan-out trees, where it serves every flop at once.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
if {[order_sram_clocks] > 0} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -hold -hold_margin 0.1
    detailed_placement
}

# --------------------------------------------------------------------------
# Reports and save
# --------------------------------------------------------------------------

global_connect
estimate_parasitics -placement
report_stage_timing cts
report_clock_skew > $reports/cts_skew.rpt

set report [open $reports/cts_sram_clock.rpt w]
puts $report [format "%-44s %12s %12s" macro "lead slow ns" "lead fast ns"]
set least_lead 1e9
foreach lead [sram_clock_leads] {
    lassign $lead macro slow fast
    puts $report [format "%-44s %12.3f %12.3f" $macro $slow $fast]
    set least_lead [expr {min($least_lead, $slow, $fast)}]
}
close $report

write_db  $results/4_cts.odb
write_def $results/4_cts.def

append_status cts [format "placement estimate, propagated clocks; least SRAM clock lead %.3f ns" $least_lead]
