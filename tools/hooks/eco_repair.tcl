# ==========================================================================
# eco_repair.tcl
# Routed-database repair with the layout tool's own command
# ==========================================================================

# repair_routed_timing repairs on an extraction of its own, routes each
# round and extracts again. It extracts at nominal RC, while the flow
# times the slow corner with 11% more, which read 0.09 ns worse on the
# worst path of a trial, so its margins are wider than the flow's.
repair_routed_timing \
    -setup_margin [expr {$::setup_margin + 0.10}] \
    -hold_margin  [expr {$::hold_margin + 0.03}] \
    -extract_args [list -ext_model_file $::rcx_rules] \
    -route_args   [list -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $::reports/eco_drc.rpt]
return 1
