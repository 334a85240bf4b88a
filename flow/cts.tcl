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
# Scan enable delay
# --------------------------------------------------------------------------

# The scan enable's input delay counts from the mean clock arrival, so its
# tree holds on its own at the flops. Should the fast corner fall under
# the repair's margin, delay cells go in at the root of the tree, ahead of
# every branch, since the hold repair would pad the branches one by one.
set port_buffer [[lindex [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable_net  [[$port_buffer findITerm X] getNet]
proc enable_hold {} {
    return [get_property [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min -corner fast] 0] slack]
}
set enable_delays 0
while {[enable_hold] < 0.15 && $enable_delays < 8} {
    insert_buffer -net [$enable_net getName] -buffer_cell sg13g2_dlygate4sd3_1 \
        -buffer_name scan_enable_delay -net_name scan_enable_delayed
    incr enable_delays
    detailed_placement
    estimate_parasitics -placement
}
utl::report [format "Scan enable: %d delay cells at the root, hold %.3f ns at the fast corner" $enable_delays [enable_hold]]

# --------------------------------------------------------------------------
# Port nets
# --------------------------------------------------------------------------

# A repair that takes out a buffer hangs its loads on the buffer's input
# net, which at an input port leaves logic on the port with no buffer
# between. The signal ports' own nets therefore stay as they are during
# repair, and are freed after it for the router's antenna repair.
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni {clk_core clk_reg}} {
        lappend port_nets [[$bterm getNet] getName]
    }
}
set_dont_touch [get_nets $port_nets]
utl::report "Port nets held: [llength $port_nets]"

# --------------------------------------------------------------------------
# Repair at both corners
# --------------------------------------------------------------------------

# Hold into the SRAMs needs a margin beyond the 0.05 ns uncertainty, since
# their fast-corner hold checks move most between the estimate and the
# extracted wires. The reduced revision keeps the base's logic gate for
# gate (FROZEN_LOGIC), so its repair there sizes and buffers but swaps no
# pins and rebuilds no logic.
set setup_moves {}
if {[info exists ::env(FROZEN_LOGIC)]} {
    set setup_moves -skip_pin_swap
}
repair_timing -setup -setup_margin 0.05 {*}$setup_moves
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

unset_dont_touch [get_nets $port_nets]

# --------------------------------------------------------------------------
# Reports and save
# --------------------------------------------------------------------------

global_connect
estimate_parasitics -placement
report_stage_timing cts
report_clock_skew > $reports/cts_skew.rpt

set least_lead [report_sram_clocks $reports/cts_sram_clock.rpt]

write_db  $results/4_cts.odb
write_def $results/4_cts.def

append_status cts [format "placement estimate, propagated clocks; least SRAM clock lead %.3f ns" $least_lead]
