# ==========================================================================
# reduced_eco.tcl
# Timing and limit repair on the reduced routed database
# ==========================================================================

source flow/setup.tcl

read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file

file mkdir $results/parasitics

# --------------------------------------------------------------------------
# Extracted timing of the route
# --------------------------------------------------------------------------

extract_corners $results/parasitics/5_route
report_stage_timing eco_start

proc worst_of_corners {} {
    set worst 1e9
    foreach corner $::corners {
        set worst [expr {min($worst, [worst_slack -max -corner $corner], [worst_slack -min -corner $corner])}]
    }
    return $worst
}

# The derivative's hold into its SRAM address pins came out of routing a
# few picoseconds above zero, so its build asks for repair below a floor
# (ECO_HOLD_FLOOR, ns) as well. Without it the floor is zero.
set hold_floor [expr {[info exists ::env(ECO_HOLD_FLOOR)] ? $::env(ECO_HOLD_FLOOR) : 0.0}]
proc worst_hold {} {
    set worst 1e9
    foreach corner $::corners {
        set worst [expr {min($worst, [worst_slack -min -corner $corner])}]
    }
    return $worst
}

# The reduced route left one net over the capacitance limit with timing
# met, so a route is also repaired for a slew or capacitance violation.
proc limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# The repair keeps a small margin, since the fill and the final extraction
# still move slack by a few picoseconds.
set setup_margin 0.02
set hold_margin  [expr {max(0.03, $hold_floor)}]
set repaired [expr {[worst_of_corners] < 0 || [worst_hold] < $hold_floor || [limit_violations] > 0}]
file delete $reports/eco_drc.rpt
if {$repaired} {
    if {![run_hook eco_repair]} {
        global_route -start_incremental
        estimate_parasitics -global_routing
        repair_design
        repair_timing -setup -setup_margin $setup_margin
        repair_timing -hold -hold_margin $hold_margin
        detailed_placement
        global_route -end_incremental
        detailed_route \
            -bottom_routing_layer Metal1 \
            -top_routing_layer Metal5 \
            -output_drc $reports/eco_drc.rpt \
            -verbose 1
    }
    global_connect
    check_placement -verbose
}

# --------------------------------------------------------------------------
# Save, then report on a fresh extraction
# --------------------------------------------------------------------------

# The database is written before extraction, which drops the router's
# patches.
write_db  $results/7_eco.odb
write_def $results/7_eco.def

extract_corners $results/parasitics/7_eco
report_stage_timing eco
check_antennas -report_file $reports/eco_antennas.rpt

set least_lead [report_sram_clocks $reports/eco_sram_clock.rpt]
append_status eco [format "extracted, RC +11%%/-11%%; %s; router violations %d; least SRAM clock lead %.3f ns" \
    [expr {$repaired ? "repaired" : "route unchanged"}] [report_markers $reports/eco_drc.rpt] $least_lead]
