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
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -start_incremental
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

estimate_parasitics -global_routing
report_stage_timing route

write_db  $results/5_route.odb
write_def $results/5_route.def
