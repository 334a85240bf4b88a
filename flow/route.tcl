# ==========================================================================
# route.tcl
# Global route, antenna repair and detailed route
# ==========================================================================

source flow/setup.tcl

read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# Metal2 is kept clear for pin access and Metal3 half clear, which halves
# the detailed route's time against a flat adjustment.
# A route without overflow writes no congestion report, so an old one goes.
file delete $reports/route_congestion.rpt $reports/route_congestion_repair.rpt $reports/route_drc.rpt
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# Hold repair on global routes, whose changes the incremental session
# routes. Setup is left to the repair on extracted parasitics after the
# detailed route: the global-route estimate read 2.8 ns worse than the
# extraction, and a repair on it added two thousand buffers for eleven
# endpoints and overflowed the routes it had.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

repair_antennas -ratio_margin 30
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

detailed_route \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    -output_drc $reports/route_drc.rpt \
    -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

# --------------------------------------------------------------------------
# Save, then report on extracted parasitics
# --------------------------------------------------------------------------

# The database is written before extraction, which drops the router's
# patches.
write_db  $results/5_route.odb
write_def $results/5_route.def

file mkdir $results/parasitics
extract_corners $results/parasitics/5_route
report_stage_timing route

append_status route [format "extracted, RC +11%%/-11%%; overflow %d, after repair %d; router violations %d" \
    [report_overflow $reports/route_congestion.rpt] [report_overflow $reports/route_congestion_repair.rpt] \
    [report_markers $reports/route_drc.rpt]]
