# ==========================================================================
# eco2_join.tcl
# ECO 2 layout with its new wiring, checked and timed
# ==========================================================================

source flow/setup.tcl

read_def $results/eco2_routed.def
set ::clock_tree_built 1
read_sdc $sdc_file
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# DEF carries no dont_touch, so every spare cell and tie net gets it again
# from ECO 1's list. A used spare keeps it as well, and its new nets do not
# get it.
set eco_block [ord::get_db_block]
set stream [open $::env(ECO_SPARE_TCL) r]
set kept 0
foreach line [split [read $stream] "\n"] {
    if {[string match {*setDoNotTouch 1} $line]} {
        eval $line
        incr kept
    }
}
close $stream
puts "dont_touch set on $kept spare cells and tie nets"

check_placement -verbose
set stream [open $results/eco2_start_wiring.txt r]
set start_faults [string trim [read $stream]]
close $stream
set faults [check_wiring -verbose]
if {$faults > $start_faults} {
    error "the spliced wiring has $faults faults, the start $start_faults"
}

write_db  $results/7_eco.odb
write_def $results/7_eco.def

# --------------------------------------------------------------------------
# Checks and timing
# --------------------------------------------------------------------------

detailed_route -check_only -output_drc $reports/eco2_join_drc.rpt -verbose 0
check_antennas -report_file $reports/eco2_antennas.rpt

file mkdir $results/parasitics
extract_corners $results/parasitics/7_eco
report_stage_timing eco2
append_status eco2 [format "spliced and extracted, RC +11%%/-11%%; router violations %d" \
    [report_markers $reports/eco2_join_drc.rpt]]
